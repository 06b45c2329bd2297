Pakse-FLE release 1.0.1
=======================

Release 1.0.1 corrects one defect of release 1.0 that chip integration would reject: the
GDS of both levels carried shapes past the south and north die edges, inside the outlines
of the parser and the action stage that abut the block there. It is the block ``fle`` and
its slice ``fle_slice`` of runs R6 and T7 on floorplan P7, with the RTL frozen at commit
ecf7741 and the testbench unchanged. Its commit is the one that carries this note.

What changed
------------

- Rows start 0.54 um inside the south and north die edges at both levels (the
  specification, section Die edges): the largest overhang measured on release 1.0, the M5
  straps' 23 nm, rounded up to the rails' pitch of two rows. The die areas (28,274.8 and
  259,722.2 um2) and the 7:1 aspect stay; the slice's utilization at the floorplan is
  52.8% of the 28,098.9 um2 core in rows (the flow's floorplan check; run L5 gives the
  project's own figure).
- Every signal pin of release 1.0 is placed again where it was (``pin_places.tcl`` of each
  level, from the final DEFs of R5 and T5), before the pin placer, which leaves it. The
  pin orders handed over are the same files line for line after their first line.
- The GDS read-back (``scripts/check_gds_lef.py``) fails on any layer that reaches past
  any edge of the die, by layer and distance, and on any LEF pin or obstruction past the
  macro's size. On release 1.0's hand-off it fails at both levels (M5 23 nm, GCut 22 nm,
  M3 17 nm, and more; every LEF layer 23 nm); ``make handoff-negative`` also shows it
  failing on a copy with one M5 box 23 nm past the south edge.
- The top's routed ECO keeps 10 ps of setup in hand, since T7's first sign-off run failed
  setup by 5.0 ps on four of slice 4's key skid registers, which the ECO's timer had read
  at +0.8 ps.
- The scan stitch of both levels stops on unplaced cells: a first try of the frozen pins
  skipped the stock flow's global placement without pins, after which the chains are
  stitched.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - slice layout (R6), 162.864 x 173.610 um
     - whole sign-off run SIGNOFF PASS, 28 checks, begun at commit 8bb8252: setup +45.4 ps
       at SS, hold +10.7 ps at FF, 47.42 mW at TT (estimate)
   * - block layout (T7), 1,349.136 x 192.510 um, 7.01:1
     - whole sign-off run SIGNOFF PASS, 29 checks, begun at commit 54f591f: setup +3.5 ps at
       SS, hold +13.0 ps at FF, 400.0 mW at TT (estimate)
   * - clean rebuild
     - ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 8ee9bee: both
       final DEFs byte for byte as R6's and T7's; release runs SIGNOFF PASS, slice 29
       checks, block 30, each with its 20 recorded figures equal to runs/signoff.csv
   * - gate-level runs
     - scan shift and capture of all chains at 100 MHz, BIST through the TAP in 7,090
       cycles on 0, 1 and 80 failing macros: pass on the final netlists (run G5)
   * - project's own checks
     - fail one item: the flat skew over the block, 102.6 ps at SS against 100 (run L5);
       every other item passes
   * - hand-off views
     - GDS read-back with no layer past any edge at both levels (run H3)

Rebuilding it
-------------

From a clean checkout (a fresh clone, no ``build/``), with the installed tools that the
README names::

    make signoff SIGNOFF_FLAGS=--release   # both levels to GDS, the hand-off views, the
                                            # release run of each level, the project's own
                                            # checks and the gate-level runs
    make pictures

The clean rebuild of this release ran 3 hours 12 minutes from its start to the end of the
block's release run, on 15 cores beside T7's whole sign-off run and other runs (about 25
minutes of layouts and views, about 35 of the slice's release run and about 2 hours 10
minutes of the block's, whose DRC shared the machine with T7's); its own checks, which take about 40 minutes, were still running when this
release was written up, and are those of run L5 on the same layouts. ``make signoff``
ends with a failure while the flat skew item of the own checks fails.

What stays open
---------------

- The flat clock skew over the block is 102.6 ps at SS against the specification's 100 ps
  (run L5); sign-off's own skew checks of each level pass. Not traced in this pass.
- The top meets setup by 3.5 ps at SS, on key_valid[4] into slice 4's key skid register;
  the flow's ECO and sign-off disagree on the top's key input paths by several picoseconds
  either way, so the ECO keeps 10 ps in hand by its own timer.
- 74,310 hold cells in the block (8 x 7,353 and 15,486); release 1.1 aims at half of
  release 1.0's.
- The equivalent mutant survivor at the reset synchronizer's test-mode inverter, the 80
  macros against the specification's estimate of 64, and the LEF abstracts without
  antenna values (the kit has no antenna rules) stay as in release 1.0.
