# The place-and-route program's tree builder spends skew on timing unless a limit bounds
# it. The slice's leaves aim at 50 ps of clock-pin slew at the slow corner, under the kit's
# typical limit of 60 ps.
FLE_SLICE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 -max_slew 50

# $(call fle_overflow,global routing log,stage folder): the overflow lines in overflow.txt. The
# stage passes with an empty congestion report, or where the router's last word on the edges
# over their adjusted capacity (GRT-9010) is that all have free tracks and its last count
# (GRT-9038) has no edge short of tracks; those edges are listed as such.
define fle_overflow
grep -h "Overflow\|GRT-9010\|GRT-0752\|GRT-9011" $(1) > $(2)/overflow.txt || true; \
if [ ! -s $(2)/congestion.rpt ]; then \
  echo "global routing: no overflow"; \
elif grep "GRT-9010" $(1) | tail -n 1 | grep -q "all have free tracks" && \
     grep "GRT-9038" $(1) | tail -n 1 | grep -q " 0 edges short of tracks"; then \
  echo "global routing: $$(grep -c 'violation type' $(2)/congestion.rpt) edges over their adjusted capacity, all with free tracks"; \
else \
  echo "FAIL overflow after global routing, see $(2)/congestion.rpt"; exit 1; \
fi
endef
