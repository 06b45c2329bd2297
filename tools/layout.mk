# The place-and-route program's tree builder spends skew on timing unless a limit bounds
# it. The slice's leaves aim at 50 ps of clock-pin slew at the slow corner, under the kit's
# typical limit of 60 ps.
FLE_SLICE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 -max_slew 50
