Pakse-FLE release 1.2
=====================

Release 1.2 is release 1.1 with one engineering change, ECO 1: each SRAM wrapper reads a
bypass word of its macro's own inputs in scan test, so that a scan capture reads no
unknown bit and the CRC, row and data logic in front of the 80 macros reaches the chains.
It is the slice ``fle_slice`` of run K5, made by the ECO stage on release 1.1's routed
slice (run R7), and the block ``fle`` of run T9: release 1.1's top layout (run T8) as it
stands, with the changed slice in its eight places. The RTL stays frozen at commit
ecf7741, and make still rebuilds release 1.1's layouts byte for byte. Its commit is the
one that carries this note.

What changed
------------

- The SRAM wrappers get a bypass select. With it high, ``read_data`` is the write data with
  the row address, the enable and the write folded into way 0's result bits 9:0 and the
  range base bits 9:0 (the interface, section Read-data bypass). The select is
  ``test_mode`` and a shift flag, one register a slice, set by ``scan_en`` and cleared by
  the core reset (design review, E1). The change is ``eco/rtl.patch``.
- The bench's ``resets`` run gains a phase that checks lookups under the bypass at the
  ports (``eco/tb.patch``), and the reference model the bypass words. The ECO levels'
  design descriptions name the patched copy, so the patched bench is their own bench and
  counts at release (E3).
- The ECO stage (``flow/eco1/``, ``tools/eco_change.tcl``) copies the changed fan-in cones
  of the patched netlist into R7's routed slice, holds every start cell in place, buffers
  the signals that it takes from in front of the macros and from the ports, routes only the
  nets that changed, gives 350 CRC cells on the fold's capture paths the SLVT flavour of the
  same cell, and repairs setup and hold with every mode's constraints at SS and FF (E2, E4).
- Two sign-off configurations, ``fle_slice_eco1`` and ``fle_eco1``, carry the change: the
  locked limits, ``[frozen]`` on R7's and T8's final layouts, and the change's own goals
  (cells added from the patch, none moved or removed).
- ``make signoff`` builds every level, the ECO included, and runs the gate-level runs on
  release 1.2's netlists; the project's own bypass capture check compares the captured
  read-data bits with the bypass words (run G7).

Figures
-------

Sign-off's figures at SS for setup and FF for hold; hold cells and skew are the project's
own checks (run L7); power is at TT over the workload's window, an estimate resting on the
macros' abstract views.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (R7, T8)
     - release 1.2 (K5, T9)
   * - unknown bits in the locked scan bench's capture, slice and block
     - 192 and 1,408
     - 0 and 0 (run G7)
   * - setup, slice: func and mbist / capture / shift
     - +67.4 / +67.4 / +354.5 ps
     - +60.8 / +45.2 / +330.9 ps
   * - setup, top, every mode
     - +50.6 ps
     - +49.5 ps
   * - hold, slice and top
     - +12.3 and +12.6 ps
     - +12.4 and +12.6 ps
   * - hold cells, block (slice, top)
     - 37,539 (3,001, 13,531)
     - 39,451 (3,240, 13,531), at most 42,000
   * - cells in the final layout, block (slice, top)
     - 272,953 (28,828, 42,329)
     - 289,201 (30,859, 42,329)
   * - power, block (slice)
     - 392.5 mW (46.56)
     - 397.0 mW (47.13)
   * - flat clock skew over the block at SS
     - 83.8 ps
     - 88.9 ps
   * - macro clock lead, flat, at SS
     - 40.8 ps
     - 42.3 ps
   * - static IR drop, slice and top (VDD, VSS)
     - 0.29%; 0.92% and 0.85%
     - 0.27%; 0.93% and 0.86%
   * - chains, utilization at the floorplan, aspect
     - 72 of 961 to 963 flops, 52.8%, 7.01:1
     - the same


Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - slice layout (K5), 162.864 x 173.610 um, R7 with ECO 1
     - whole sign-off run SIGNOFF PASS, 29 checks, begun at commit 420d87a; release run
       SIGNOFF PASS, 30 checks, its 20 recorded figures equal to runs/signoff.csv
   * - block layout (T9), T8's with K5's slice
     - whole sign-off run SIGNOFF PASS, 30 checks, begun at commit 64bbfea, its ``frozen``
       from T8's netlist and the goals of no cell added or removed; release run SIGNOFF PASS, 31 checks, its 20 recorded figures equal to runs/signoff.csv
   * - release 1.1's levels (R7, T8), rebuilt from a clean clone
     - both final DEFs equal R7's and T8's byte for byte in a clean clone; the slice's release
       run passed there (29 checks); the block's release run there was stopped to free memory
       for T9's runs, and T8 is unchanged since its release run of release 1.1
   * - gate-level runs (G7)
     - the locked scan bench captures no unknown bit at either level; the fill check and the
       bypass capture check pass; BIST through the TAP in 7,090 cycles on 0, 1 and 80
       failing macros
   * - project's own checks (L7)
     - every item passes at both levels (22 minutes): hold cells 39,451 of at most 42,000,
       flat skew 88.9 ps at SS of at most 100, the block's DEF equal to T8's
   * - hand-off views
     - written again from the ECO's databases and read back by ``make handoff-eco1``


Rebuilding it
-------------

From a clean checkout, with the installed tools that the README names::

    make signoff                    # every level to GDS, ECO 1 included, the hand-off views
                                    # of both releases, sign-off of the four levels, the
                                    # project's own checks and the gate-level runs
    make pictures

What stays open
---------------

The open items stand in the README's section What is open and in signoff/pending. ``make
signoff`` has not been seen to pass in full from a clean clone: the clone rebuilt every
level's DEF byte for byte and passed both slices' release runs, but its block runs were
lost, first to a configuration fault of ``fle_eco1`` (mended at commit 64bbfea) and then to
memory (runs/release_1_2.rst). Those that release 1.2 added besides: read-backs under the bypass are not checked by the bench (run V5),
and the block's ``[frozen]`` in sign-off starts from T8's netlist, since its layout is T8's
byte for byte and sign-off takes no start equal to the final layout; the project's own
check holds the DEF to T8's (run L7). Release 1.1's gate-level scan runs (``make gatesim``)
still read unknown bits, since that release has no bypass.

