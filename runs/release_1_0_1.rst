Runs P7, R6, T7, H3, L5, G5 and the clean rebuild: release 1.0.1
=================================================================

Release 1.0 drew shapes past the south and north die edges at both levels. These runs lay
both levels out again with the rows set back from those edges, sign them off, and rebuild
the release from a clean checkout.

What release 1.0 drew past its edges
------------------------------------

``scripts/check_gds_lef.py`` on release 1.0's hand-off (the GDS and LEF of R5 and T5), the
check's first run on a bad input: it fails at both levels. Slice, south and north edges
alike:

.. list-table::
   :header-rows: 1

   * - Layer
     - Past the edge
     - Drawn by
   * - M5 (50/0)
     - 23 nm
     - the M5 straps, ending past the via to the rail on the die edge
   * - GCut (10/0)
     - 22 nm
     - the cells of the edge rows
   * - M3 (30/0)
     - 17 nm
     - the rail via stack
   * - M4, V3, V4
     - 12 nm
     - the rail via stack
   * - M1, M2, V0, V1, V2 and their pin layers, LIG
     - 8 to 9 nm
     - the rails and the cells' rail shapes
   * - Gate (7/0)
     - 5 nm
     - the cells of the edge rows

The top showed the same layers and its M9 straps (90/0 and 90/251) 9 nm past; the west
and east edges were clean. Every layer of both LEF abstracts reached 23 nm past the south
and north edges, since the abstract's obstructions cover all that is drawn.

P7: the floorplan
-----------------

Commit 8bb8252. The floorplan generator keeps P6's die sizes and arrangement and takes the
core, where the rows lie, 0.54 um inside the south and north edges (the specification,
section Die edges). Slice: die 162.864 x 173.610 um (28,274.8 um2), core in rows
162.864 x 172.530 um (28,098.9 um2), planned utilization 53.0%, measured by the flow's
floorplan check at 52.8% (26,068 cells with taps, 4,307.0 um2, and the macros' 10,533.6 um2).
Block: die 1,349.136 x 192.510 um, 7.01:1; 19,366 top cells after the scan swap take 12.0%
of the rows outside the slices.

The first try placed the released pins at the floorplan. With every pin placed, the stock
flow skips its global placement without pins, after which the slice's chains are stitched,
so they were stitched on unplaced cells: that slice came out with 4,121 hold cells, its
chains in no placement order. The pins now go in just before the pin placer, and both
levels' stitch scripts stop on unplaced cells; loading the floorplan database and running
the slice's stitch shows the stop ("22130 cells are not placed").

R6: the slice
-------------

The flow of commit 8bb8252 (``make slice-abstract FLE_CORES=8``, 5 minutes from synthesis
to the views): 7,354 hold cells, 33,217 cells, zero router violations, setup +37.1 ps and
hold +11.7 ps by the flow's final timing. Every signal pin sits where R5 had it (the pin
placement written from R6's final DEF equals the committed one).

Whole sign-off run with ``--record`` (``-j 6``, 42 minutes beside the top's layout): SIGNOFF
PASS, 28 checks::

    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=28275 core_area_um2=28099 cell_area_um2=5159.3 wire_length_um=3.2834e+05
             power_mw=47.418 period_ns=1 setup_slack_ns=0.045434 hold_slack_ns=0.010679 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (release 1.0)
     - R6 (release 1.0.1)
   * - setup at SS
     - +88.0 ps
     - +45.4 ps
   * - hold at FF
     - +14.0 ps
     - +10.7 ps
   * - power at TT, workload (estimate)
     - 47.75 mW
     - 47.42 mW
   * - cell area
     - 5,219.5 um2
     - 5,159.3 um2
   * - wire length
     - 325,128 um
     - 328,339 um
   * - cells (hold cells)
     - 34,156 (8,553)
     - 33,217 (7,354)

T7: the block
-------------

The top was laid out with the flow of commit 8bb8252 on R6 (``make top-final
FLE_CORES=8``, 14 minutes). Its first whole sign-off run failed setup by 5.0 ps at SS on
four of slice 4's key skid registers (key_valid[4] to ``skid_valid``, and three
``skid_data`` bits of key_header), paths that the ECO's timer had left at +0.8 ps: the
hold repair after the tree had put two HB4 delay cells on ``skid_valid``'s input. The run
was stopped after that check, with no verdict. The top's ECO now keeps 10 ps of setup in
hand (commit 8393d2c) and may route every round that gains (commit 54f591f); it stopped
at +2.1 ps by its own timer either way, its third round undone for too little gain. Only
the ECO and the final stage were built again (the slice's stages, whose ECO takes neither
setting, were kept). Sign-off's slack check alone then read +3.5 ps setup and +13.0 ps
hold.

T7's final layout: 44,525 cells, 15,486 hold cells, zero router violations; the flow's
final timing +13.0 ps setup at SS and +5.8 ps hold at FF. Every signal pin sits where T5
had it; the pin orders of the hand-off equal release 1.0's after their first line.

Whole sign-off run with ``--record`` (``-j 8``, 133 minutes beside the clean rebuild and
other runs, begun at commit 54f591f): SIGNOFF PASS, 29 checks::

    SIGNOFF PASS fle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=19366 die_area_um2=2.5972e+05 core_area_um2=2.5827e+05
             cell_area_um2=5860.4 wire_length_um=5.6043e+05 power_mw=400.01 period_ns=1
             setup_slack_ns=0.003544 hold_slack_ns=0.012998 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - T5 (release 1.0)
     - T7 (release 1.0.1)
   * - setup at SS, every mode but shift
     - +22.1 ps
     - +3.5 ps (key_valid[4] into slice 4's key skid register)
   * - setup at SS, shift
     - +437.3 ps
     - +363.8 ps
   * - hold at FF
     - +10.1 ps
     - +13.0 ps
   * - power at TT, workload (estimate)
     - 402.6 mW
     - 400.0 mW
   * - IR drop, VDD and VSS
     - 0.95% and 0.85%
     - 0.96% and 0.86%
   * - cell area (top)
     - 5,747.7 um2
     - 5,860.4 um2
   * - wire length
     - 551,868 um
     - 560,431 um
   * - top cells (hold cells)
     - 43,363 (14,548)
     - 44,525 (15,486)
   * - core in rows
     - 259,722 um2
     - 258,265 um2

H3: hand-off views
------------------

``make handoff`` in the clean rebuild below (the same layouts, byte for byte): the GDS
read-back passes at both levels, with 36 layers and 3,482 LEF rectangles of the slice and
48 layers and 12,499 of the block within the outline; the timing views, SPEF and pin orders
read back as before. ``make handoff-negative`` on the hand-off of this build (before the
top's ECO change) shows every read-back failing on its damaged view, the new one included:
"layer M5 drawing (50/0) reaches 23 nm past the south edge". Clock insertion at the block's
port registers: 814.5 ps at SS, 629.0 at TT, 524.1 at FF; the slice's 255.6, 181.5 and
140.0 ps. The pin orders of the south, north and west edges equal release 1.0's line for
line after their first line.

G5: gate-level runs
-------------------

``make gatesim`` on the final netlists of R6 and T7 (after the top's ECO change): all 9
slice chains and all 72 block chains shift at 100 MHz with every captured bit known (1,809
and 2,027 cycles, no miss); BIST through the TAP reports done 7,090 cycles after the start
bit's update with 0, 1 and 80 of 80 macros failing as planted.

L5: the project's own checks
----------------------------

``make own-checks`` on R6 and T7 with their whole sign-off runs: one item fails. The flat skew over the
whole block (69,449 registers and 80 macros) is 102.6 ps at SS, over the 100 ps target
(slice 7's ``u_command.g_entry[0].data[18]`` at 825.2 ps against slice 0's
``g_stage[2]...out_result[6]`` at 927.8 ps), 79.5 ps at TT and 68.5 ps at FF; release 1.0's
L4 read 77.1, 59.1 and 56.4 ps. Every other item passes: timing of both levels within
0.18 ps of sign-off's, the slice alone 56.9 ps of skew at SS, macro clock lead at most
39.9 ps at SS, utilization 52.8% of the core in rows at the floorplan (4,192.2 um2 of
cells, 114.8 of taps, 10,533.6 of macros over 28,098.9 um2), channels at most 11.664 um,
aspect 7.01:1, SLVT 0.5%, 4.4% and 0.9% of cell area (slice, top, block), 72 chains of 961
to 963 flops. The run took 41 minutes beside the clean rebuild.

The clean rebuild
-----------------

A fresh clone of commit 8ee9bee in a folder beside the project (so that sign-off's lock
check finds the locked files), with no ``build/`` and an empty HOME, ran
``make signoff SIGNOFF_FLAGS=--release`` on 15 cores at ``FLE_CORES=8``, begun at 20:28,
beside T7's whole sign-off run and other runs. Its layouts equal those of R6 and T7: both
final DEFs are the same files byte for byte (MD5 6821283b0d3b... for the slice,
6db8501d690f... for the block, the T7 of the ECO with the 10 ps margin, which 8ee9bee's flow
builds). While it ran, runs/signoff.csv was brought to T7's figures: the clone was moved on
by fast-forward to commit 0b4364b, which changes the run records and nothing else, before
its block's release run ended, since a release run compares its figures with that file at
its end.

Both release runs end in SIGNOFF PASS, each with its record check comparing the 20
recorded figures with runs/signoff.csv::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's release run ended 3 hours 12 minutes after the rebuild began (about 25 minutes
of layouts and views, about 35 of the slice's release run, about 2 hours 10 minutes of the
block's, whose DRC shared the machine with T7's). The rebuild's own checks and gate-level
runs were still running when this record was written; they run on the same layouts as L5
and G5 above, so its own checks are expected to fail the same skew item and ``make
signoff`` to end with a failure.
