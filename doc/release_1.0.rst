Pakse-FLE release 1.0
=====================

Release 1.0 is the block ``fle`` and its slice ``fle_slice`` laid out on the 7:1
floorplan: the slice of run R5 and the block of run T5, with the RTL frozen at commit
ecf7741. Its commit is the one that carries this note. The layouts were built by the flow
of commit 29966de, whose layout stages later commits leave unchanged, from the committed
files alone, and both levels' release runs (``signoff run --release``) ended in SIGNOFF
PASS, the slice's begun at commit a9ee0ca and the block's at 19c2b77. Commits after 19c2b77 change
records and documents only; the block's run compared its figures with runs/signoff.csv as
run T5b recorded it (commit d4b4059), which was committed while it ran.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - State
   * - RTL, testbench, reference model
     - ``rtl/``, ``tb/``, ``model/``
     - the bench's twelve runs pass at both levels, with every macro access counted
       (run V3)
   * - constraints
     - ``constraints/``
     - func, shift, capture, mbist and tap
   * - slice layout (R5)
     - ``build/fle_slice/final``, 162.864 x 173.610 um
     - whole sign-off run and release run SIGNOFF PASS, 28 and 29 checks (R5)
   * - block layout (T5)
     - ``build/fle/final``, 1,349.136 x 192.510 um, 7.01:1
     - whole sign-off run passed 28 checks and failed levels (no finished slice run to take); power, IR and levels pass with the slice's run named (T5b); release run SIGNOFF PASS, 30 checks (85 minutes, begun at commit 19c2b77)
   * - project's own checks
     - ``make own-checks-slice``, ``make own-checks-top``
     - pass at both levels, flat skew 77.1 ps at SS (run L4)
   * - gate-level runs
     - ``make gatesim``
     - shift of all 72 chains at 100 MHz and BIST through the TAP on all 80 macros in
       7,090 cycles pass on the final netlists (run G4)
   * - hand-off views
     - ``make handoff``, into ``build/handoff/fle_slice`` and ``build/handoff/fle``
     - written and read back from R5 and T5 (run H2)
   * - documents
     - ``doc/``
     - specification, interface with the TAP and BIST register map, integration notes,
       design review

Rebuilding it
-------------

From a clean checkout, with the installed tools that the README names::

    make signoff                 # both levels to GDS, hand-off views, sign-off of each,
                                 # the project's own checks and the gate-level runs
    signoff run signoff/fle_slice.toml --release
    signoff run signoff/fle.toml --release
    make pictures

``make signoff`` should take three and a half to five hours on 15 cores, judged from the
runs of this release (layouts about 40 minutes, the slice's sign-off 50 to 80, the
block's 85 to 155, the own checks 45), most of it the block's
sign-off run. Release 1.0 itself was not rebuilt from a clean checkout: its layouts are
those that the committed flow built in the project's build folder, stage by stage, and
the sign-off, own-check and gate-level runs above were made on them. CI (run C5) rebuilds
the slice through placement from a clean clone.

What stays open
---------------

- The release was made from the layouts in the build folder, not rebuilt from a clean
  checkout, for lack of time in this pass (``make signoff`` takes three and a half to five
  hours).
- The top keeps 14,548 hold cells of its own, set by the derates on the clock path that
  one budget reference does not share with a far slice's capture registers (run T6).
- The flow reads the top's input paths about 21 ps worse than sign-off, since the
  place-and-route timer cannot credit the shared clock path (tools/README.rst).
- One slice mutant, at the reset synchronizer's test-mode inverter, survives and is
  equivalent (run V2).
- The GDS shapes reach 23 nm past the south and north die edges, and the LEF abstracts
  carry no antenna values (runs H1 and H2).
- Power and IR figures are estimates: they rest on the macros' abstract views and on
  3 mW taken for each 256x128 macro.
