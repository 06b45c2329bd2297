Run R5: the slice on the 7:1 floorplan, routed and signed off
=============================================================

R5 took the slice of floorplan P6 through its clock tree, routing, the timing ECO and GDS
with the flow of commit 0ff05d3 (``make slice-abstract FLE_CORES=8``, about six minutes
from the floorplan to the views), then through one whole sign-off run with
``--record`` at commit 29966de (``-j 4``, 79 minutes beside the top's run). Two changes
came with the floorplan. The macro clock buffers now aim at 0 to 45 ps ahead of the
latest register that feeds each macro, where R4 aimed at 0 to 50 ps ahead of their mean
and read 61.9 ps once routed. The 256x128 macro is taken at 3 mW in sign-off's power
(0.150 mW an instance over its Liberty view's figure).

Sign-off ends in SIGNOFF PASS, 28 checks passed::

    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=28275 ... cell_area_um2=5219.5 wire_length_um=3.2513e+05
             power_mw=47.753 period_ns=1 setup_slack_ns=0.088039 hold_slack_ns=0.014026 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (8.61:1)
     - R5 (7:1)
   * - setup at SS, func
     - +64.4 ps
     - +88.0 ps
   * - setup at SS, shift
     - +294.2 ps
     - +309.6 ps
   * - hold at FF
     - +12.6 ps
     - +14.0 ps
   * - clock skew, port register skew
     - 45.9, 19.9 ps
     - 50.8, 33.5 ps
   * - IR drop
     - 0.30%
     - 0.35% (2.47 mV)
   * - power at TT, workload
     - 46.8 mW
     - 47.75 mW, 29.11 mW of it in the macros (estimate)
   * - die area (goal 28,400 um2)
     - 28,119.6 um2
     - 28,274.8 um2
   * - wire length
     - 339,129 um
     - 325,128 um
   * - cells (hold cells)
     - 34,253 (8,512)
     - 34,156 (8,553)
   * - drc
     - clean
     - clean (36,452 stock-rule markers not judged, as before)

In the flow, setup was +45.3 ps after the tree, +44.4 ps at global routing with no edge
short of tracks, +82.2 ps after detailed routing with zero router violations, and the
ECO mended hold from +10.3 to +13.6 ps at FF on the routed wires. Power grows by the
0.75 mW added to the macros and the rest of the change comes from the wires. The
mutation run catches everything but the equivalent survivor of the reset synchronizer,
with the bench's new access count (run V3).
