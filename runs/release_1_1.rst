Release 1.1: runs R7, T8, L6, G6, the fill probe and H11
=========================================================

Release 1.1 takes the hold cells of release 1.0.1 down with the slice's two changes of runs
H1 to H5 (the kit's delay cells for the hold repair after the tree, and the chains stitched
again along the tree's leaves), on the frozen RTL (commit ecf7741), with the testbench,
constraints, port budgets, derates, uncertainty and limits unchanged. Its layouts are those
of runs H5 (slice) and H9 (top), built again here from the committed flow as R7 and T8.

The rebuild
-----------

The build folder was empty at the start of this pass. ``make slice-abstract top-final
handoff`` at commit 485e9b6, whose flow is that of f6fb01d (both slice changes on in
``flow/fle_slice/hold.mk``), took both levels from synthesis to GDS and wrote the hand-off
views between 00:18 and 00:28. Both final DEFs are byte for byte those of H5 and H9::

    3d276687ddbf86953a44ddae769f754a  build/fle_slice/final/fle_slice.def   (H5, now R7)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle/final/fle.def               (H9, now T8)

The same commit with both slice changes turned off on make's command line
(``FLE_SLICE_SCAN_LEAVES=0 FLE_SLICE_HOLD_DELAY_CELLS=0``, in a build folder of its own)
rebuilt R6's final DEF of release 1.0.1 byte for byte (6821283b0d3b...).

Commit bf6082b, which adds the leaf-sharing step of run H11 to the slice's flow, off,
rebuilt both final DEFs byte for byte again (``make slice-final top-final`` in a build
folder of its own, at 3 threads): the step changes nothing while it is off.

R7: the slice
-------------

Whole sign-off run with ``--record`` (``-j 6``, 22 minutes, begun at commit 485e9b6 beside
the top's flow): SIGNOFF PASS, 28 checks, among them the new goal on the slice's power::

    SIGNOFF PASS fle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=22128 die_area_um2=28275 core_area_um2=28099 cell_area_um2=4760.3
             wire_length_um=3.3177e+05 power_mw=46.561 period_ns=1 setup_slack_ns=0.067443
             hold_slack_ns=0.012272 ...

Hold cells are the project's own count (the own check's ``hold_cells/block`` item: cells
named ``hold<N>`` of the kit's buffers and delay cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (release 1.0)
     - R6 (release 1.0.1)
     - R7 (release 1.1)
   * - hold cells
     - 8,553
     - 7,353
     - 3,001
   * - cells in the final layout
     - 34,156
     - 33,217
     - 28,828
   * - cell area
     - 5,219.5 um2
     - 5,159.3 um2
     - 4,760.3 um2
   * - power at TT, workload (estimate)
     - 47.75 mW
     - 47.42 mW
     - 46.56 mW
   * - setup at SS
     - +88.0 ps
     - +45.4 ps
     - +67.4 ps
   * - hold at FF
     - +14.0 ps
     - +10.7 ps
     - +12.3 ps
   * - clock skew at SS, slice alone (own checks L5, L6)
     -
     - 56.9 ps
     - 57.1 ps
   * - clock insertion at SS, mean (hand-off's table)
     - 271.1 ps
     - 255.6 ps
     - 254.9 ps
   * - wire length
     - 325,128 um
     - 328,339 um
     - 331,773 um
   * - IR drop
     -
     - 0.29%
     - 0.29%

The release run (``signoff run signoff/fle_slice.toml --release``, ``-j 4``, its own
``--out``, 33 minutes, begun after the recorded figures were written) ends in SIGNOFF PASS,
its record check comparing the 20 recorded figures with runs/signoff.csv::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

T8: the block
-------------

Whole sign-off run with ``--record`` (``-j 6``, 85 minutes, begun at commit 485e9b6 once
R7's run had written its figures, beside the slice's and the block's release runs): SIGNOFF PASS, 29
checks, among them the levels check on R7's report and the new goal on the block's power::

    SIGNOFF PASS fle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=19366 die_area_um2=2.5972e+05 core_area_um2=2.5827e+05
             cell_area_um2=5669.4 wire_length_um=5.4928e+05 power_mw=392.46 period_ns=1
             setup_slack_ns=0.050645 hold_slack_ns=0.012644 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - T5 (release 1.0)
     - T7 (release 1.0.1)
     - T8 (release 1.1)
   * - setup at SS, every mode but shift
     - +22.1 ps
     - +3.5 ps
     - +50.6 ps
   * - setup at SS, shift
     - +437.3 ps
     - +363.8 ps
     - +427.3 ps
   * - hold at FF
     - +10.1 ps
     - +13.0 ps
     - +12.6 ps
   * - power at TT, workload (estimate)
     - 402.6 mW
     - 400.0 mW
     - 392.5 mW (goal: at most 402.6)
   * - IR drop, VDD and VSS
     - 0.95% and 0.85%
     - 0.96% and 0.86%
     - 0.92% and 0.85%
   * - cell area (top)
     - 5,747.7 um2
     - 5,860.4 um2
     - 5,669.4 um2
   * - wire length
     - 551,868 um
     - 560,431 um
     - 549,277 um
   * - top cells (hold cells)
     - 43,363 (14,548)
     - 44,525 (15,486)
     - 42,329 (13,531)
   * - drc
     - passes
     - passes
     - passes (540 of 2,700 windows drawn, no violation)

The top's flow is release 1.0.1's; its cells change with the slice's timing views. The
flow's own final timing reads setup -4.7 ps at SS, from slice 3's reset synchronizer to the
output ``res_valid[3]``, where sign-off's worst over the block is +50.6 ps: the flow's timer
takes an output delay's reference pin differently from sign-off (the own checks' notes in
``flow/checks.mk``), so sign-off's figure stands; the path was not traced further.

The block's release run (``-j 5``, its own ``--out``, begun at 01:04, 14 minutes after the
recording run, so that it would end after the recorded figures were written)::

    PASS  drc          3 of 3 items passed, 5973 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It ended at 02:43, 100 minutes after it began and 28 minutes after the recorded figures
were written.

Hold cells and cells of the block
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (R5, T5)
     - release 1.0.1 (R6, T7)
     - release 1.1 (R7, T8)
   * - hold cells in the block
     - 82,972 (8 x 8,553 + 14,548)
     - 74,310 (8 x 7,353 + 15,486)
     - 37,539 (8 x 3,001 + 13,531)
   * - cells in the block's final layout
     - 316,611 (8 x 34,156 + 43,363)
     - 310,261 (8 x 33,217 + 44,525)
     - 272,953 (8 x 28,828 + 42,329)
   * - power at TT, workload (estimate)
     - 402.6 mW (47.75 mW a slice)
     - 400.0 mW (47.42 mW a slice)
     - 392.5 mW (46.56 mW a slice)
   * - setup at SS, slice and top
     - +88.0 and +22.1 ps
     - +45.4 and +3.5 ps
     - +67.4 and +50.6 ps
   * - hold at FF, slice and top
     - +14.0 and +10.1 ps
     - +10.7 and +13.0 ps
     - +12.3 and +12.6 ps

The target, at most 42,000 hold cells in the block (half of release 1.0's), is met with
37,539 (45% of release 1.0's); the own check's ``hold_cells/block`` item judges it (run L6).

L6: the project's own checks
----------------------------

``make own-checks`` on the sign-off output of R7 and T8 (the whole runs with
``--record``), 18 minutes: every item passes at both levels (``slice: 0 items failed``,
``top: 0 items failed``). Timing of both levels agrees with sign-off's within 0.94 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - L5 (release 1.0.1)
     - L6 (release 1.1)
   * - hold_cells/block (at most 42,000)
     - 74,310 (fails)
     - 37,539 (8 x 3,001 in the slices, 13,531 in the top)
   * - skew, flat over the block, SS / TT / FF (at most 100 ps)
     - 102.6 (fails) / 79.5 / 68.5 ps
     - 83.8 / 63.1 / 53.5 ps
   * - skew, slice alone, SS
     - 56.9 ps
     - 57.1 ps
   * - macro clock lead, flat, SS / TT / FF (at most 60 ps)
     - 39.9 / 29.9 / 24.7 ps
     - 40.8 / 30.2 / 25.0 ps
   * - SLVT share of cell area, slice / top / block
     - 0.5% / 4.4% / 0.9%
     - 0.8% / 4.3% / 1.2%
   * - channels, west / south / north / between slices
     - 11.664 / 10.8 / 8.1 / 4.32 um
     - the same
   * - chains of the block
     - 72 of 961 to 963 flops
     - 72 of 961 to 963 flops, 0.12% from the mean at most
   * - slice utilization at the floorplan
     - 52.8%
     - 52.8% (54.8% after routing)

The flat skew now runs from a key skid register of slice 4 at 815.9 ps to a register of
slice 1 at 899.7 ps (SS). The slices' clock pins spread over 25 ps at SS on T8's branches
(550.3 to 575.5 ps in the flow's report ``clock_branches.txt``) against about 41 ps on T7's
(549 to 590 ps); why the top's tree came out more even on R7's views was not traced. The
flat skew was not a goal of this work; it passes, with 16.2 ps to spare.

G6: gate-level runs, and the fill probe
---------------------------------------

``make gatesim`` on the final netlists of R7 and T8 (the slice's scan run first, then the
block's scan and BIST runs with ``make -k``, since the first stopped ``make`` before the
others; ``make signoff`` now runs them with ``-k``):

- The chains trace as the chain definitions say (slice: 9 chains of 853 to 854 flops;
  block: 72 of 961 to 963 flops through 5,145 buffers and 1,702 inverters) and shift
  through at 100 MHz.
- The scan capture fails, as in runs H5 and H9: the slice's run reads 192 captured bits as
  unknown on chains 1 and 6 (2 misses), the block's 1,408 on 15 chains (15 misses). Every
  miss is a capture with unknown bits; no shifted bit is wrong.
- BIST through the TAP: done 7,090 cycles after the start bit's update, with 0, 1 (slice 3,
  macro 8) and 80 macros failing as planted: pass.

The locked scan bench fills the chains with zeros before its capture. A probe beside it
(``make gatesim-probe-fill``, ``tools/gatesim.mk``) runs a copy of the bench, written into
the build folder at run time, that differs in that one line, and reports the unknown
captured bits; it is no check, and with a fill of 0 its one-line guard fails, since that
copy would be the locked bench itself. Both slices' final netlists, each with its own
chain definitions:

.. list-table::
   :header-rows: 1

   * - Slice
     - Chain order
     - Zeros loaded (the locked bench)
     - Ones loaded (the probe)
   * - R6 (release 1.0.1), rebuilt at 485e9b6 with both changes off
     - placement's
     - 0 unknown
     - 320 unknown, on chains 0 to 5
   * - R7 (release 1.1)
     - along the tree's leaves
     - 192 unknown, on chains 1 and 6
     - 0 unknown

So the unknown capture is in both releases' slices, and which load shows it depends on
the bits that the chains put into the clock gates' enable registers, not on one chain
order. The first unknown bits sit in the macros' read-data registers, whose read data the
macro model leaves unknown until a written word is read, and no scan pattern writes the
macros. This was read from the RTL, the model and the probe's counts; the simulation was
not traced cycle by cycle. It stays a listed miss of the locked bench (signoff/pending,
``own:gatesim:scan_capture``); neither the chain order nor the bench was changed to pass
it. A capture that holds the macros' read-data registers or masks them would judge both
orders.

H11: leaf sharing (item 3)
--------------------------

``flow/fle_slice/leaf_share.tcl``, sourced after the tree, the port register buffers and
the leaf stitch, and before the hold repair: a register whose D or SI pin is driven by
another register through inverters and buffers alone, and misses hold by the repair's
15 ps margin, moves onto the launching register's leaf where both leaves hang below the
same clock gate, it lies within 10 um of that leaf's driver, the leaf takes at most four
more registers, the worst hold slack over its inputs and the inputs it feeds improves,
their setup stays above 20 ps or above where it was, and the leaf's clock slew stays
within 65 ps. Port registers, macros' feeding registers and latches stay where the earlier
steps put them. Run at commit bf6082b with ``FLE_SLICE_LEAF_SHARE=1`` on make's command
line (3 threads), to global routing; a first copy of the script that took only misses
below zero found 9 inputs and moved 2.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - H5 / R7
     - H11
   * - register inputs within 15 ps of a hold miss from another leaf
     - 
     - 210: 160 fed from a register under another clock gate, 18 beyond reach, 24 that a
       move made worse, 8 moved
   * - hold cells after the tree
     - 2,043
     - 2,037
   * - hold cells added on global routes
     - 958
     - 836
   * - hold cells at global routing
     - 3,001
     - 2,873
   * - cells, cell area at global routing
     - 28,828, 4,760.3 um2
     - 28,645, 4,752.5 um2
   * - setup at SS, global routing (flow)
     - +34.3 ps
     - +100.0 ps
   * - SLVT share of cells
     - 1.1%
     - 3.2%

The gain is 128 hold cells a slice, 1,024 in the block (2.7% of release 1.1's count). It is
small because three in four of the registers that miss hold from a register on another
leaf hang below another clock gate, where a leaf can't be shared without moving the
gating; which pipelines these are was not traced. The step judges the placement's
estimates only; global routing then adds cells where the routed wires take a path below
the margin again. H11 was not routed or signed off,
since release 1.1's layouts were in sign-off when it ran; the change stays in the flow,
off (``flow/fle_slice/hold.mk``). The setup figure at global routing rose by 66 ps against
R7's with three times the SLVT cells; the cause was not traced.

Item 4: the top's key inputs
----------------------------

Analysed in run H8 and not changed: with the port budgets as they are (a minimum input
delay of zero, counted from the mean clock arrival over the port registers), a far slice's
key skid registers take the clock up to 76 ps after that mean at FF, so each such bit
needs about 85 ps of delay, which the delay cells already give (HB1 to HB4, freed for the
top's hold repair since release 1.0). By reasoning, not by a run: moving those registers' clocks earlier would move the same
hold need onto their paths into the slice, whose input budget counts from the slice's own,
later clock. No run tried it (signoff/pending, ``own:hold_cells:top_key_inputs``).
