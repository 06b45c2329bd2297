Pakse-FLE release 1.1
=====================

Release 1.1 is an area and power release on the frozen RTL (commit ecf7741): it halves the
block's hold cells against release 1.0 with two changes to the slice's flow, and keeps the
testbench, constraints, port budgets, derates, uncertainty and limits of release 1.0.1. It
is the slice ``fle_slice`` of run R7 and the block ``fle`` of run T8 on it, both built from
an empty build folder at commit 485e9b6 and equal byte for byte to the layouts of runs H5
and H9. Its commit is the one that carries this note.

What changed
------------

- The slice's hold repair after the clock tree uses the kit's delay cells (HB1 to HB4), as
  the top's already did; the repairs on global routes and the routed ECO keep the shared
  don't-use list, whose entries each carry their reason (``flow/dont_use.mk``).
- Once the slice's tree is built, its nine chains are stitched again along the tree's
  leaves: each chain takes every flop of one leaf before it moves on, so that it changes
  branch 285 times in 7,683 flops instead of at almost every step. The chains keep their
  lengths (853 to 854 flops in the slice, 961 to 963 in the block's 72 chains), each still
  ends in its lockup latch, and the chain definitions and the gate-level shift runs follow.
- Both changes are switches in ``flow/fle_slice/hold.mk``, on; with both off the flow
  rebuilds release 1.0.1's slice byte for byte. A third switch, leaf sharing for registers
  joined by a direct path, is off (run H11).
- Sign-off's configurations carry the power target as a goal at each level: not above
  release 1.0's 402.6 mW for the block and 47.75 mW for the slice. The hold-cell target,
  at most 42,000 in the block, is the project's own check (``hold_cells/block``), since
  sign-off reports no hold-cell figure.
- ``make signoff`` runs every gate-level run even when one fails.

Figures
-------

Hold cells are counted by the project's own check; power is at TT over the workload's
window, an estimate resting on the macros' abstract views.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.0.1
     - release 1.1
   * - hold cells, block (slice, top)
     - 82,972 (8,553, 14,548)
     - 74,310 (7,353, 15,486)
     - 37,539 (3,001, 13,531)
   * - cells in the final layout, block (slice, top)
     - 316,611 (34,156, 43,363)
     - 310,261 (33,217, 44,525)
     - 272,953 (28,828, 42,329)
   * - power at TT, workload, block (slice)
     - 402.6 mW (47.75)
     - 400.0 mW (47.42)
     - 392.5 mW (46.56)
   * - setup at SS, slice and top
     - +88.0 and +22.1 ps
     - +45.4 and +3.5 ps
     - +67.4 and +50.6 ps
   * - hold at FF, slice and top
     - +14.0 and +10.1 ps
     - +10.7 and +13.0 ps
     - +12.3 and +12.6 ps
   * - flat clock skew over the block at SS (the project's own check)
     - 77.1 ps
     - 102.6 ps
     - 83.8 ps
   * - cell area, slice and top
     - 5,219.5 and 5,747.7 um2
     - 5,159.3 and 5,860.4 um2
     - 4,760.3 and 5,669.4 um2

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - slice layout (R7), 162.864 x 173.610 um
     - whole sign-off run SIGNOFF PASS, 28 checks, begun at commit 485e9b6; release run
       SIGNOFF PASS, 29 checks, its 20 recorded figures equal to runs/signoff.csv
   * - block layout (T8), 1,349.136 x 192.510 um, 7.01:1
     - whole sign-off run SIGNOFF PASS, 29 checks, begun at commit 485e9b6; release run
       SIGNOFF PASS, 30 checks, its 20 recorded figures equal to runs/signoff.csv
   * - gate-level runs (G6)
     - BIST through the TAP in 7,090 cycles on 0, 1 and 80 failing macros: pass. Scan:
       every chain traces and shifts at 100 MHz; the capture of the locked bench reads
       192 unknown bits in the slice's run and 1,408 in the block's: fail, a listed miss
   * - project's own checks (L6)
     - every item passes at both levels: hold cells 37,539 of at most 42,000, flat skew
       83.8 ps at SS of at most 100
   * - hand-off views
     - written and read back by ``make handoff`` on the rebuilt layouts

Rebuilding it
-------------

From a clean checkout, with the installed tools that the README names::

    make signoff SIGNOFF_FLAGS=--release   # both levels to GDS, the hand-off views, the
                                            # release run of each level, the project's own
                                            # checks and the gate-level runs
    make pictures

``make signoff`` ends with a failure while the gate-level scan capture fails (run G6); the own checks pass.

What stays open
---------------

Each item below has a row in signoff/pending, keyed ``own:`` since sign-off judges none of
them.

- The locked scan bench's capture reads unknown bits from the macros' read-data registers
  on release 1.1's chain order; a probe shows the same on release 1.0.1's order after a
  load of ones (runs G6 and the fill probe).
- Item 3 of the hold-cell work, sink clustering for registers joined by a direct path: the
  attempt H11 gained 128 hold cells a slice at global routing and was not carried into this
  release; three in four of the registers that it could have moved hang below another
  clock gate.
- Item 4, the top's key inputs: analysed, not changed; the delay cells already carry the
  hold that the port budgets ask for.
- The flow's timer and sign-off disagree on the top's port paths, so the top's ECO keeps
  10 ps of setup in hand by its own timer, as in release 1.0.1.
- The equivalent mutant survivor at the reset synchronizer's test-mode inverter, the 80
  macros against the specification's estimate of 64, and the LEF abstracts without
  antenna values (the kit has no antenna rules) stay as in release 1.0.
