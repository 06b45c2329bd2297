# The place-and-route program's tree builder works under the top's own trunk, on the taps
# that flow/fle/cts_trunk.tcl adds to these options. Leaves aim at 50 ps of clock-pin slew
# at the slow corner, as in the slice.
FLE_TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 -max_slew 50

# layers of the trunk and branches, sourced by flow/fle/cts_trunk.tcl
FLE_TOP_TRUNK_TCL = $(FLE_ROOT)/tools/top_trunk.tcl
