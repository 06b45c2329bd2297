Release 1.2: runs K5, T9, L7, G7 and the clean rebuild
=======================================================

Release 1.2 adds ECO 1, the read-data bypass in scan test, to release 1.1: the slice of run
K5 is R7's routed slice with the change (runs K1 to K5 in eco1_k1_k5.rst), and the block of
run T9 is T8's top layout, unchanged, with K5's slice in its eight places. The RTL and the
testbench stay as frozen; the patched copy is the ECO levels' own RTL and bench.

The rebuild
-----------

This session's build folder held release 1.1's layouts from earlier sessions. Over the
fresh checkout, ``make top-final`` rebuilt both levels from the slice's clock tree on
(7 minutes 33 seconds), and both final DEFs came out byte for byte those of R7 and T8::

    3d276687ddbf86953a44ddae769f754a  build/fle_slice/final/fle_slice.def   (R7)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle/final/fle.def               (T8)

A clean clone of commit faf7a82 (no build folder) ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=6 FLE_CORES=10`` from 05:34. It built every level,
the ECO included, by 05:48 (both final GDS files written), and gave R7's and T8's DEFs and
the ECO's own, byte for byte, as in this build folder::

    5b99c75e915e7383e9490b72fc8eae9c  build/fle_slice_eco1/final/fle_slice.def   (K5)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle_eco1/final/fle.def               (T9, T8's)

The GDS files carry the time they were written and were not compared. In that clone both
slices' release runs ended in SIGNOFF PASS, their recorded figures equal to
runs/signoff.csv (``fle_slice`` 29 checks at 06:23, ``fle_slice_eco1`` 30 checks at 06:27)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fle_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone's two block runs did not finish. ``fle_eco1``'s configuration then started its
``[frozen]`` from T8's final DEF, which sign-off refuses as equal to the final layout (the
block's first recording run showed it, below); it was stopped, the configuration mended at
commit 64bbfea and pulled into the clone, and its release run started again at 06:31. With
that run, the clone's ``fle`` release run and this folder's recording run of ``fle_eco1``,
three block runs of about 11 GB each shared the machine's 47 GB, and the kernel stopped
the clone's ``fle_eco1`` run for memory at 06:40 (its log ends after the placement check).
The clone's ``fle`` run was then stopped by hand, to give this folder's block runs the
memory, and the clone's ``make signoff`` with it, before its own checks and gate-level
runs. So ``make signoff`` has not been seen to pass from a clean clone in full; every
level's layout was rebuilt there byte for byte, and both slices passed their release runs
there.

K5: the slice
-------------

Whole sign-off run with ``--record`` (``-j 7``, 24 minutes, begun at commit 420d87a with
the flow of d0cca75): SIGNOFF PASS, 29 checks, among them the ECO's own ``frozen`` and
goals::

    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS fle_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=23222 die_area_um2=28275 core_area_um2=28099 cell_area_um2=4961.2
             wire_length_um=3.8292e+05 power_mw=47.126 period_ns=1 setup_slack_ns=0.045162
             hold_slack_ns=0.012403 ...

The release run (``signoff run signoff/fle_slice_eco1.toml --release``, ``-j 5``, its own
``--out``, begun at 05:02 beside T9's recording run and ended at 05:38) ends in SIGNOFF PASS,
mutants included, its record check comparing the 20 recorded figures with
runs/signoff.csv::

    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fle_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.1)
     - K5 (release 1.2)
   * - setup at SS, func and mbist / capture / shift
     - +67.4 / +67.4 / +354.5 ps
     - +60.8 / +45.2 / +330.9 ps
   * - hold at FF, every mode
     - +12.3 ps
     - +12.4 ps
   * - cells in the final layout
     - 28,828
     - 30,859 (2,031 added, none moved or removed, 350 in SLVT in place)
   * - hold cells
     - 3,001
     - 3,240
   * - cell area
     - 4,760.3 um2
     - 4,961.2 um2
   * - power at TT, workload (estimate)
     - 46.56 mW
     - 47.13 mW
   * - static IR drop
     - 0.29%
     - 0.27%
   * - mutants caught (all / control)
     - 96.7% / 100%
     - 96.7% / 100%
   * - sign-off's clock skew figure
     - 57.1 ps
     - 61.8 ps
   * - nets rerouted
     -
     - 4,881

The 2,031 added cells are the 1,080 copied cells and the flag, 642 buffers at the taps and
ports, 239 hold cells and 69 buffers of the repair (``hold<N>``, ``load_slew<N>``,
``rebuffer<N>``), within the goal of 1,723 to 2,380. Func setup loses 6.6 ps against R7 on
the write-data and row paths into the macros, which now feed one more pin each; capture's
worst path is the select's, from the flag through its buffer tree. The slice's own clock
spread (sign-off's ``clock_skew_ns``) reads 61.8 ps against R7's 57.1: the flag is a new
sink, and the repair's cells load some leaves.

T9: the block
-------------

The block's first whole run with ``--record`` (``-j 8``, begun at 05:01 at commit 93834f4)
passed every check but two that its configuration set wrong::

    ERROR frozen       0 of 1 items passed, 23 s
            error run: frozen.start is the final layout itself
    ERROR goals        3 of 6 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL fle_eco1 (not signed off): 28 passed; failed: frozen, goals; ...

The block's final DEF is T8's byte for byte, since the ECO leaves the top's own layout as
it is, and sign-off compares the start with the final layout by content: an identical copy
of the DEF as start gave the same error. Commit 64bbfea starts the block's ``[frozen]`` from
T8's final netlist instead, which sign-off takes for ports, netlist, clock tree and logic,
drops the goal on moved cells that only a layout start measures, and has the project's own
checks of the ECO (``make own-checks-eco1``) hold the block's DEF to T8's; a DEF with one
line added fails that check (``FAIL  frozen/top: the block's final DEF differs from release
1.1's``). The run recorded its 18 figures anyway; they are those of the run below.

The whole run again with ``--record`` (``-j 6``, begun at 06:31 at commit 64bbfea, ended at
08:10 beside the block's release run and, until 07:13, the clean clone's block runs):
SIGNOFF PASS, 30 checks::

    PASS  frozen       4 of 4 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  drc          3 of 3 items passed, 5650 s
    SIGNOFF PASS fle_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=19366 die_area_um2=2.5972e+05 core_area_um2=2.5827e+05
             cell_area_um2=5669.4 wire_length_um=5.4928e+05 power_mw=396.98 period_ns=1
             setup_slack_ns=0.049484 hold_slack_ns=0.012644 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (release 1.1)
     - T9 (release 1.2)
   * - setup at SS, every mode but shift / shift
     - +50.6 / +427.3 ps
     - +49.5 / +426.9 ps
   * - hold at FF
     - +12.6 ps
     - +12.6 ps
   * - cells added and removed in the top
     -
     - 0 and 0
   * - power at TT, workload (estimate)
     - 392.46 mW
     - 396.98 mW
   * - static IR drop, VDD and VSS
     - 0.92% and 0.85%
     - 0.93% and 0.86%
   * - sign-off's clock skew and port skew figures
     - 94.5 and 56.0 ps
     - 94.5 and 56.0 ps

The top's timing moves only where it meets the slice's views: the slices' ``test_mode`` pin
reads 15.4 fF against 14.8 (a buffer beside its first load, K5), and its Liberty arcs move
with K5's extracted wires.

The block's release run (``signoff run signoff/fle_eco1.toml --release``, ``-j 6``, its own
``--out``, begun at 07:13 at commit 64bbfea, beside the recording run above, ended at 08:38,
85 minutes) ends in SIGNOFF PASS, mutants included, its record check comparing the 20
recorded figures with runs/signoff.csv::

    PASS  mutants      2 of 2 items passed, 3198 s
    PASS  drc          3 of 3 items passed, 5088 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fle_eco1: 31 passed; not applicable: antenna, rebuilt, faults

L7: the project's own checks
----------------------------

``make own-checks-eco1`` on the sign-off output of K5 and T9 (the whole runs with
``--record``), 22 minutes beside T9's release run: every item passes at both levels
(``slice: 0 items failed``, ``top: 0 items failed``), and the block's DEF is T8's::

    PASS  frozen/top: the block's final DEF is release 1.1's byte for byte
    PASS  hold_cells/block: 39,451 hold cells (8 x 3,240 in the slices, 13,531 in the top); most 42,000

.. list-table::
   :header-rows: 1

   * - Item
     - L6 (release 1.1)
     - L7 (release 1.2)
   * - hold_cells/block (at most 42,000)
     - 37,539 (8 x 3,001 in the slices, 13,531 in the top)
     - 39,451 (8 x 3,240 in the slices, 13,531 in the top)
   * - skew, flat over the block, SS / TT / FF (at most 100 ps)
     - 83.8 / 63.1 / 53.5 ps
     - 88.9 / 65.1 / 54.7 ps
   * - skew, slice alone, SS
     - 57.1 ps
     - 61.8 ps
   * - macro clock lead, flat, SS / TT / FF (at most 60 ps)
     - 40.8 / 30.2 / 25.0 ps
     - 42.3 / 31.3 / 25.5 ps
   * - SLVT share of cell area, slice / top / block
     - 0.8% / 4.3% / 1.2%
     - 2.0% / 4.3% / 2.3%
   * - channels, west / south / north / between slices
     - 11.664 / 10.8 / 8.1 / 4.32 um
     - the same
   * - chains of the block
     - 72 of 961 to 963 flops, 0.12% from the mean at most
     - the same
   * - slice utilization at the floorplan (after routing)
     - 52.8% (54.8%)
     - 52.8% (55.6%: +0.7 points of the ECO's cells, +0.8 of hold cells in all)
   * - aspect
     - 7.01:1
     - 7.01:1

Timing of both levels agrees with sign-off's within 0.53 ps (the calibration items).

G7: the gate-level runs
-----------------------

``make gatesim-eco1`` on the final netlists of K5 and T9 (18 seconds, at 4 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 (G6)
     - Release 1.2 (G7)
   * - locked scan bench, slice: chains, capture
     - 9 chains of 853 to 854 flops; 192 bits unknown
     - the same chains; 7,683 flops captured, 0 unknown, 0 misses
   * - locked scan bench, block
     - 72 chains of 961 to 963 flops; 1,408 bits unknown
     - 69,255 flops captured, 0 unknown, 0 misses
   * - fill check (ones loaded before the capture), slice
     - 0 unknown (320 on release 1.0.1)
     - 0 unknown
   * - bypass capture check, slice: 18 loads
     - fails: 11,840 bits compared, 4,751 differ, 1,216 unknown
     - passes: 124 registers and 11,840 bits compared, 0 differ, 0 unknown
   * - BIST through the TAP: 0, 1 and 80 failing macros
     - done 7,090 cycles after the start bit's update; each fail map as planted
     - the same

The bypass check's failure on release 1.1 is its negative run (``make
gatesim-bypass-negative``), which passes only when the check fails there by a compare.
