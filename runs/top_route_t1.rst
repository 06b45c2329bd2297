Top routing and first sign-off, run T1
======================================

T1 took the top from its synthesis to GDS with the views of the slice's routed layout of
run R3, with the stages of commit 75f1339 and the tool layer of commit e304aec (``make
top-final``, eight threads, 7 minutes from the placed database and 10 from synthesis),
and then ran the top's whole sign-off once, ``signoff run signoff/fle.toml --record``.

Clock tree
----------

``clk`` enters at the middle of the west edge. A trunk of 53 placed buffers runs in the
south strip to the root at x = 752.5 um and splits into equal branches of 371.5, 185.8 and
92.9 um to the eight slice clock pins. Four more taps serve the north strip. The tree
builder then builds the leaves under the twelve taps, after the 209 gated nets and
``tck``. Delay lines of 33 buffers hold each branch's top registers at the slices' own
register arrival, which the slice's views give (306 ps at SS inside the slice). Where a
chain leaves its slice onto another branch, or passes between top flops on different
branches, a lockup latch stands (45 added; 44 chains leave their slice through the
slice's own latch).

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice clock pins (ps)
     - Slice registers (ps)
     - Top registers, branch means (ps)
   * - SS
     - 578 to 606
     - 771 to 800
     - 755 to 794
   * - FF
     - 387 to 405
     - 489 to 507
     - 491 to 513

These are the flow's figures on extracted wires, one corner a session. The insertion
delay from the ``clk`` port to the core registers is about 790 ps at SS and 500 ps at FF,
against the estimate of 590 ps at SS in the specification, and is handed over as it stands.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS func (ps)
     - Setup SS shift (ps)
     - Hold FF func / shift (ps)
   * - clock tree
     - -94.2
     -
     - +15.0
   * - detailed route, extracted
     - -83.4
     - +477.2
     - +11.4 / +8.0

Global routing left three edges over their adjusted capacity, each with free tracks, and
detailed routing left no violation. The top has 45,926 cells of its own (6,059.9 um2
without taps and fill), 3.8% of them SLVT.

The setup misses are on one kind of path: ``key_ready`` of a slice into the enable of the
key skid registers' clock gates beside it (``g_slice[k].u_key_skid.u_skid_gate`` and
``u_main_gate``). The slice drives ``key_ready`` from a register at the slices' register
arrival, while the clock gate's clock pin sits one branch of the tree ahead of the
registers that it gates, about 170 ps earlier at SS. The flow's repair cloned the gates
(``u_icg_copy_*``), which did not close the path.

Sign-off
--------

The whole run started at commit 75f1339 with ten cores. These checks had ended when this
record was written, 48 minutes in::

    PASS  lock, size, structure, design, rtl, bench (16 of 16), equiv, placement, coverage
    PASS  gatesim      24 of 24 items passed
    PASS  grid, macros, power (4 of 4), parasitics, corners (20 of 20), mutants, lvs
    FAIL  crossings    16 of 17 items passed
          synchroniser/u_tap.mbist_start*: stage 1 of 2 (u_bist_scheduler.u_start_sync.stage[0])
          must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_17_3
    FAIL  electrical   30 of 31 items passed
          port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[7], scan_in[8]
    FAIL  slack        101 of 105 items passed
          setup/func/SS: -0.083684 ns, g_slice[7].u_slice/key_ready to
          g_slice[7].u_key_skid.u_skid_gate.u_icg/ENA; 259 of 19550 endpoints miss, by 3.953 ns in all
    FAIL  ir           0 of 2 items passed
          drop/VDD: 8.4167 % (at most 2), 58.9 mV at
          clkbuf_0_g_slice_6__u_key_skid_u_main_gate_u_icg_copy_8_gated (1223.05, 8.37)
          drop/VSS: 2.7899 % (at most 2), 19.5 mV at _25967_ (18.954, 7.56)

Hold passes at every corner and in every mode, and so do the gate-level runs of the bench
on the top's final netlist. Each failure stands in signoff/pending with its cause.

The worst drop sits under a key skid clock buffer in the south strip. The strips and the
west column keep single M1 rails and M5 straps at 5.4 um, the grid that failed in the
slice's run R1, which is the probable cause; it was not verified in this pass, and a
development layout of the same flow, built outside the project's build folder, read
1.52% on VDD. The lockup latch after
the synchronizer's first stage comes from the lockup step after the tree, which should
leave a synchronizer's two stages adjacent on their chain. Neither was mended in this
pass.

The deck of drc runs on 540 windows of the top, and had finished 46 of them in the ten
minutes after lvs, which puts the whole check at about two hours at ten cores. The run
was stopped there, so it wrote no report and no record. Its remaining checks (clocks,
routing, levels, goals, sdc, constrained and exceptions) were run again on the same layout
with ``--only`` and their own output folder (build/so_top/rest).

Of those, routing passed (6 of 6 items, zero router violations in sign-off's own check);
clocks, levels, goals, sdc, constrained and exceptions were still running in their
single-threaded timing sessions when this pass ended, so they have no outcome yet.

Weaknesses found
----------------

These came from reading the layouts and reports of this pass and are not yet mended:

- The slice's abstract covers its own signal pins with the obstructions that
  ``write_abstract_lef -bloat_occupied_layers`` writes, so the router found no access
  point on its 4,560 pins. ``flow/fle/slice_lef.py`` opens the obstructions around the
  pins, and ``flow/fle/slice_abstract.tcl`` puts the slices on that copy before global
  and detailed routing. The abstract step itself should write the opened LEF.
- The TAP's registers, which the specification keeps in the west column, were placed along
  the north strip up to x = 1,265 um, so ``tck`` runs far beyond the west column.
- Hold repair added 16,651 buffers at the top (11,960 after the tree, 4,691 at global
  routing): every port path pays
  the derates on about 800 ps of insertion delay against a minimum outside delay of 0.
- ``flow/report_layout.tcl`` reads one SPEF for both corners; the flow's figures at FF
  can therefore differ from sign-off's by a few picoseconds.
