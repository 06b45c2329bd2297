Runs
====

Each run that decided something has a record beside this table. Timing is at SS
(0.63 V, 100 C) with 5% derates, 10% on the macros and 30 ps setup uncertainty; hold is at
FF with 8 ps. Before the clock tree, clocks are ideal and hold is not yet repaired.
Overflow is the placer's final overflow. DRC counts are empty until a routed run exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - f72df50
     - both
     - synthesis
     - see record
     -
     -
     -
     -
     - slice 13,914 (five stages)
   * - P1
     - 5829568
     - slice
     - detailed placement
     - -70.9
     - -3,044.8
     - -47.9
     - 0.098
     -
     - 28,120 core
   * - P1
     - 5829568
     - top
     - detailed placement
     - -975.8
     - -82,246
     - +5.5
     - 0.099
     -
     - 260,428 core
   * - P2
     - 6e68054
     - slice
     - detailed placement
     - +34.1
     - 0
     - -44.5
     - 0.098
     -
     - 28,120 core
   * - P2
     - 6e68054
     - top
     - detailed placement
     - -976.1
     - -10,669.8
     - +5.7
     - 0.099
     -
     - 260,428 core

   * - P3
     - 71a0397
     - top
     - detailed placement
     - +60.2
     - 0
     - +5.8
     - 0.099
     -
     - 260,428 core
   * - P4
     - 71a0397
     - slice
     - detailed placement
     - +30.2
     - 0
     - -43.3
     - 0.098
     -
     - 28,120 core
   * - P4
     - 71a0397
     - top
     - detailed placement
     - -9.7
     - -9.7
     - +5.6
     - 0.099
     -
     - 260,428 core

   * - P5
     - 9e92162
     - slice
     - detailed placement
     - +46.5
     - 0
     - -38.4
     - 0.097
     -
     - 28,120 core
   * - P5
     - 9e92162
     - top
     - detailed placement
     - +63.9
     - 0
     - +5.6
     - 0.098
     -
     - 260,428 core

   * - R1
     - f6bb30a
     - slice
     - routed, sign-off
     - +107.3
     - 0
     - +0.6
     - 0
     - 53
     - 28,120 core

Records: first_synthesis.rst (S1), placement_p1_p2.rst (P1 and P2), placement_p3_p4.rst
(P3 and P4), placement_p5.rst (P5), verification_v1.rst (V1, the bench and mutants), slice_route_r1.rst (R1 and G1), own_checks.rst (each project check seen to fail). Shift mode is left out of this table's WNS; the records give it.

CI, run C1: ``.ci/run`` on a clean clone of commit 4bd06ea with an empty HOME passed in
9 minutes 31 seconds (model self-test, lock, design, bench and mutants at both levels, the
slice flow through placement with its stage checks and the equivalence of its netlist,
the early sign-off runs of both levels, the target check).
