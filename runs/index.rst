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

   * - R2
     - 782dcb2
     - slice
     - routed, sign-off
     - +54.7
     - 0
     - +3.8
     - 0, 2 edges listed
     - 0
     - 28,120 core
   * - R3
     - 937a713
     - slice
     - routed, sign-off PASS
     - +88.6
     - 0
     - +5.3
     - 0, 1 edge listed
     - 0
     - 28,120 core
   * - T1
     - 75f1339
     - top
     - routed, sign-off
     - -83.4 (flow)
     - -4,174 (flow)
     - +8.0 (flow)
     - 0, 3 edges listed
     - see record
     - 260,428 core
   * - R4
     - 2ef3214
     - slice
     - routed, ECO, sign-off PASS
     - +64.4
     - 0
     - +12.6
     - 0, 2 edges listed
     - 0
     - 28,120 core
   * - T2
     - ed5a020
     - top
     - routed, ECO, sign-off of slack, electrical, crossings, ir
     - -29.1
     - -11,050
     - +13.3
     - 0, 3 edges listed
     -
     - 260,428 core
   * - T3
     - 15e99e5
     - top
     - routed, ECO, sign-off
     - +12.6
     - 0
     - +13.3
     - 0, 3 edges listed
     - see record
     - 260,428 core
   * - T4
     - 63c6b43
     - top
     - routed, ECO (scratch build, no sign-off)
     - -56.3 (flow, as sign-off launches inputs)
     - -71,357 (flow)
     - +7.6 (flow)
     - 0, 2 edges listed
     -
     - 260,428 core
   * - P6
     - ee7d101
     - slice
     - detailed placement, 7:1 floorplan
     - +93.9
     - 0
     - -45.9
     -
     -
     - 28,275 core
   * - P6
     - ee7d101
     - top
     - detailed placement, 7:1 floorplan
     - +23.6
     - 0
     - +5.0
     -
     -
     - 259,722 core
   * - R5
     - 0ff05d3
     - slice
     - routed, ECO, sign-off (SIGNOFF PASS)
     - +88.0
     - 0
     - +14.0
     - 0, 1 edge listed
     - 0
     - 28,275 core
   * - T5
     - 29966de
     - top
     - routed, tap balancing and ECO, sign-off
     - +22.1
     - 0
     - +10.1
     - 0, 1 edge listed
     - see record
     - 259,722 core
   * - T6
     - 29966de
     - top
     - routed, ECO, 186 um trunk segments (scratch build, no sign-off)
     - +0.6 (flow, as sign-off launches inputs)
     - 0 (flow)
     - +11.0 (flow)
     - 0
     -
     - 259,722 core

   * - R6
     - 8bb8252
     - slice
     - routed, ECO, sign-off (SIGNOFF PASS), rows set back from the edges (P7)
     - +45.4
     - 0
     - +10.7
     -
     - 0
     - 28,099 core in rows
   * - T7
     - 54f591f
     - top
     - routed, tap balancing and ECO with 10 ps of setup in hand, sign-off (SIGNOFF PASS)
     - +3.5
     - 0
     - +13.0
     -
     - 0 (drc passes)
     - 258,265 core in rows
   * - R7
     - 485e9b6
     - slice
     - routed, ECO, sign-off (SIGNOFF PASS), chains along the tree's leaves and delay cells
       for hold (H5's layout)
     - +67.4
     - 0
     - +12.3
     -
     - 0
     - 28,099 core in rows
   * - T8
     - 485e9b6
     - top
     - routed, tap balancing and ECO with 10 ps of setup in hand, sign-off (SIGNOFF PASS), on R7
       (H9's layout)
     - +50.6
     - 0
     - +12.6
     -
     - 0 (drc passes)
     - 258,265 core in rows
   * - H11
     - bf6082b
     - slice
     - global routing, leaf sharing on (flow's figures, not routed)
     - +100.0 (flow)
     - 0 (flow)
     - +15.7 (flow)
     - 1 edge listed
     -
     - 28,099 core in rows
   * - K1
     - before d0cca75
     - slice
     - ECO 1 on R7, global routing: the cones on the macro pin nets (flow's figures)
     - -959.1 (flow, capture)
     -
     - -78.6 (flow, shift)
     - 298 edges listed
     -
     - 28,099 core in rows
   * - K2
     - before d0cca75
     - slice
     - ECO 1 routed and repaired: taps ahead of the hold cells (flow's figures)
     - -115.8 (flow, capture)
     -
     - +13.3 (flow)
     - 163 edges listed
     - 0
     - 28,099 core in rows
   * - K3
     - before d0cca75
     - slice
     - ECO 1 routed and repaired: a buffer at each tap, the new nets buffered first (flow's
       figures)
     - -180.1 (flow, capture)
     -
     - +13.4 (flow)
     -
     - 0
     - 28,099 core in rows
   * - K4
     - before d0cca75
     - slice
     - ECO 1: the fold's registers on a later leaf; rejected, clock spread 104 ps (flow's
       figures)
     - +16.3 (flow, capture)
     -
     - +13.4 (flow)
     -
     - 0
     - 28,099 core in rows
   * - K5
     - d0cca75
     - slice
     - ECO 1 on R7: the CRC's SLVT flavour on the fold's paths, a buffer at each port read;
       final, sign-off (SIGNOFF PASS)
     - +45.2 (capture; func +60.8)
     - 0
     - +12.4
     - 15 edges listed
     - 0
     - 28,099 core in rows
   * - T9
     - 64bbfea
     - top
     - T8's layout with K5's slice in it, sign-off (SIGNOFF PASS)
     - +49.5
     - 0
     - +12.6
     -
     - 0 (drc passes)
     - 258,265 core in rows
   * - M4
     - 78fd166
     - all four
     - ``make signoff`` from a clean clone: R7, T8, K5 and T9 rebuilt byte for byte, release
       runs SIGNOFF PASS at all four levels, own checks and gate-level runs pass
     - +49.5 (top), +45.2 (slice)
     - 0
     - +12.4
     -
     - 0 (drc passes)
     -
   * - M5
     - f3b1429
     - all four
     - ``make signoff`` from a clean clone with the timed shift runs: R7, T8, K5 and T9
       rebuilt byte for byte, release runs SIGNOFF PASS at all four levels, timed shift
       runs and both releases' own checks pass
     - +49.5 (top), +45.2 (slice)
     - 0
     - +12.4
     -
     - 0 (drc passes)
     -

An edge listed at global routing is over its adjusted capacity with free tracks, as the
router reports it; no edge was short of tracks.

Records: release_1_2_2.rst (M5, make signoff with the timed shift runs), window_w1_w2.rst (W1 and W2, the configuration window on the RTL, and core resets against it), gatesim_timed_g8.rst
(G8, the scan shift with sign-off's delays), release_1_2_1.rst (M1
to M4: release 1.2.1, make signoff from a clean clone),
verification_v6.rst (V6, read-backs under the bypass), port_timing_x1.rst (X1, the flow's
timer on port paths), skew_f1.rst (F1, the flat skew sink by sink), release_1_2.rst (K5, T9, L7, G7 and the clean rebuild: release 1.2), eco1_k1_k5.rst (K1 to K5, the ECO stage), verification_v4.rst (V4 and V5, the bench of release 1.2), release_1_1.rst (R7, T8, L6, G6, the fill probe and H11: release 1.1), first_synthesis.rst (S1), placement_p1_p2.rst (P1 and P2), placement_p3_p4.rst
(P3 and P4), placement_p5.rst (P5), verification_v1.rst (V1, the bench and mutants), slice_route_r1.rst (R1 and G1), slice_route_r2_r3.rst (R2 and R3), top_route_t1.rst (T1), slice_route_r4.rst (R4),
top_route_t2_t3.rst (T2, T3 and T4), floorplan_p6.rst (P6, the 7:1 floorplan),
release_1_0_1.rst (P7, R6, T7, H3, L5, G5 and the clean rebuild of release 1.0.1),
hold_cells_h1_h9.rst (H1 to H9, the hold cells of both levels for release 1.1),
slice_route_r5.rst (R5), top_route_t5.rst (T5), top_tree_t6.rst (T6, a shorter trunk
against the hold buffering at the ports), mutants_enables.rst (V3, the bench's macro
access count), handoff_views.rst (H1 on T3, H2 on T5), gatesim_own.rst (G4 on the final
netlists of R5 and T5), own_checks_layout.rst (L4 on R5 and T5),
verification_v2.rst (V2, the bench's scan step and the mutants it kills), gatesim_own.rst
(the gate-level scan and BIST runs, G1 of the placed top, G2 and G3 of the final
netlists), own_checks_layout.rst (L1, the layout checks of the project, on R3's slice and
on a development layout of the top; L2 on R4's slice and T2's top; L3 on T4's top), own_checks.rst (each project
check seen to fail). Shift mode is left out of this table's WNS; the records give it.

Release 1.1: commit 485e9b6 built both levels from an empty build folder, equal byte for
byte to H5 and H9 (R7 and T8); the whole runs with ``--record`` and the release runs end
in SIGNOFF PASS at both levels (whole: slice 28 checks, block 29; release: slice 29,
block 30), the own checks of run L6 pass every item (hold cells 37,539, flat skew 83.8 ps
at SS), and the gate-level runs G6 pass BIST and fail the locked scan bench's capture, a
listed miss. Leaf sharing (H11) was judged at global routing and left off.
release_1_1.rst has the lines.

Release 1.2 (ECO 1): runs K1 to K5 (eco1_k1_k5.rst) built the ECO stage on R7's routed
slice; K5 is the release's slice, and T9 is T8's top layout with K5's slice in it.
V4 and V5 (verification_v4.rst) are the released bench on the patched RTL and the patched
bench with its mutants. release_1_2.rst has the sign-off lines of K5 and T9, the own checks
of run L7, the gate-level runs of G7 and the clean rebuild.

Release 1.2.1 changes no layout. M1 measured the sign-off runs' peak memory, and M2 to M4
are ``make signoff`` from a clean clone, scheduled by memory (release_1_2_1.rst). V6
(verification_v6.rst) checks read-backs under the bypass in the bench of release 1.2. X1
(port_timing_x1.rst) sets the flow's timer beside sign-off on port paths and gives the
flow sign-off's port reference as a setting. F1 (skew_f1.rst) names the sinks at both ends
of the flat skew and what moved them. M2 ran the blocks at ``-j 3`` and was stopped when
their drc showed it would run past the session. M3 failed release 1.2's block in the
three checks that read the slice's report, since the slice ran beside it, and was stopped.
M4, on a clean clone of commit 78fd166 with each block after its slice, passed in full in
203.0 minutes: all four DEFs byte for byte, SIGNOFF PASS at every level (release runs), the
own checks and gate-level runs passing, at most 30.0 GiB (64%) of the machine in use.

Release 1.2.2 changes no layout. W1 (window_w1_w2.rst) measured on the RTL when every write
of every configuration packet lands, and sets the configuration window of the interface;
W2 drove 4,000 core resets against it and found every row whose window had ended kept in
every slice. G8 (gatesim_timed_g8.rst) shifts and captures every chain of release 1.2's
final netlists at 100 MHz with sign-off's delays at SS and FF: the timed scan bench passes
at both levels and corners; the locked bench, which drives its inputs later than their
budget, misses in the block's capture at SS. M5 (release_1_2_2.rst) is ``make signoff`` on
a clean clone of commit f3b1429, with the timed shift runs scheduled after release 1.2's
levels. It rebuilt every layout byte for byte, and every sign-off run (release runs), both
releases' own checks, the gate-level runs and the timed shift runs passed, in 4 h 39 min.

CI, run C14: ``.ci/run`` on a clean clone of commit 2a02365 (the window rule counted from
the last core reset, and the subject of the bypass paragraph's sentence) with an empty HOME
passed in 9 minutes 57 seconds, alone on the machine.

CI, run C13: ``.ci/run`` on a clean clone of commit ff5281c with an empty HOME passed in
10 minutes 13 seconds, beside run M5's release 1.2 block. The commits after it change
documents and records only.

CI, run C11: ``.ci/run`` on a clean clone of commit b518104 with an empty HOME passed in
8 minutes 30 seconds, alone on the machine; it runs the ECO levels' bench with the
read-back check of V6. The next commit changes only the slices' cores in ``make signoff``'s
schedule and its records, which CI does not reach.

CI, run C12: ``.ci/run`` on a clean clone of commit c4461f0 (the records of run M4) with an
empty HOME passed in 6 minutes 35 seconds, alone on the machine, after run M4 had ended.

CI, run C10: ``.ci/run`` on a clean clone of commit eb4b177 with an empty HOME passed in
9 minutes 4 seconds, beside the block's ECO release run and the own checks L7.

CI, run C9: ``.ci/run`` on a clean clone of commit 93834f4 with an empty HOME passed in
8 minutes 27 seconds, beside the slice's ECO recording run; it now runs the ECO levels'
lock, design and bench checks too.

CI, run C8: ``.ci/run`` on a clean clone of commit 9f69b58 with an empty HOME passed in
7 minutes 40 seconds, beside both levels' release runs and the block's recording run.

Release 1.0.1: a clean clone of commit 8ee9bee ran ``make signoff SIGNOFF_FLAGS=--release``;
both final DEFs equal R6's and T7's byte for byte, and both release runs ended in SIGNOFF
PASS (slice 29 checks, block 30). The own checks of run L5 fail the flat skew at SS
(102.6 ps against 100); the gate-level runs G5 pass. release_1_0_1.rst has the lines.

CI, run C7: ``.ci/run`` on a clean clone of the hold-cell work at commit 476c96a, whose
flow and checks are release 1.0.1's with the slice's two hold changes off, passed in
15 minutes 4 seconds, beside the clean rebuild.

Release runs: ``signoff run --release`` ended in SIGNOFF PASS on the slice of R5 (29
checks, begun at commit a9ee0ca) and on the block of T5 (30 checks, 85 minutes, begun at
commit 19c2b77); top_route_t5.rst has the lines.

CI, run C6: ``.ci/run`` on a clean clone of commit d7ffe8e with an empty HOME passed in
10 minutes 13 seconds, beside the block's release run. It covers the top's configuration
with the slice's report named and the bump feed points of T5.

CI, run C5: ``.ci/run`` on a clean clone of commit 3a1c073 with an empty HOME passed in
15 minutes 27 seconds, beside both levels' sign-off runs of R5 and T5. The later commits
change records, documents, the project's own layout check and the release notes, none of
which CI runs.

CI, run C4: ``.ci/run`` on a clean clone of commit 8224ef7 with an empty HOME passed in
14 minutes 28 seconds, beside T4's sign-off run.

CI, run C3: ``.ci/run`` on a clean clone of commit 63c6b43 with an empty HOME passed in
13 minutes 47 seconds, beside the top's sign-off run of T3. The later commits move the
ECO script into the tool layer and change documents and records; CI reaches neither the
ECO stage nor the top's layout.

CI, run C2: ``.ci/run`` on a clean clone of commit 86bf865 with an empty HOME passed in
16 minutes 13 seconds, beside the top's sign-off run, with coverage now in both function
lanes. The clone had no lock to compare, so that check was N/A there.

CI, run C1: ``.ci/run`` on a clean clone of commit 4bd06ea with an empty HOME passed in
9 minutes 31 seconds (model self-test, lock, design, bench and mutants at both levels, the
slice flow through placement with its stage checks and the equivalence of its netlist,
the early sign-off runs of both levels, the target check).

RTL freeze
----------

The RTL is frozen at commit ecf7741, its last change (the TAP's update on the falling
edge of tck). The layouts of R3 and T1 and the bench of V2 were made from it. From here on
an RTL change needs a reason from a report, a review finding or a failing test, named in
its commit. T1's setup miss into the key skid clock gates, the first candidate, closed
without one: the slice's constraints now give key_ready and res_valid the budget that
the top's clock gates need (R4, T3). No RTL changed in R4 to T4.
