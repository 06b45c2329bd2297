Run T5: the block on the 7:1 floorplan, routed and signed off
=============================================================

T5 took the top of floorplan P6, with the eight slices of run R5, from synthesis to GDS
with the flow of commit 29966de (``make top-final FLE_CORES=8``, about 25 minutes), then
through one whole sign-off run with ``--record`` (``-j 8``). Two changes came with it,
both in the ECO stage on the routed wires.

Tap balancing. The delay lines ahead of the taps are sized in the tree's step on
estimated wires. In T4 the north strip's registers came 23.5 to 46.2 ps ahead of the
slices' registers once routed, and flat skew read 106.0 ps at SS (run L3). The ECO stage
now measures each branch on the extracted wires and adds delay buffers ahead of a tap that
comes early, or takes them out where it comes late (``flow/fle/tap_balance.tcl``); the
router takes the changed nets (``follow_edits -detailed``) before the timing repair. The
first try stopped on ODB-0370, since the tree's buffers are marked dont-touch; the script
now lifts and restores the marks around its edits.

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers added
     - Offset at SS, FF before (ps)
     - After (ps)
   * - slice 5's tap
     - 1
     - -6.1, -11.9
     - +11.5, -2.1
   * - north_0
     - 1
     - -14.7, +2.2
     - +3.5, +12.3
   * - north_1
     - 2
     - -37.0, -14.5
     - -1.7, +5.1
   * - north_2
     - 2
     - -39.6, -13.7
     - -4.5, +5.8
   * - north_3
     - 1
     - -28.4, -5.3
     - -10.8, +4.5

The seven buffers routed with no overflow and zero violations. The other seven branches
were within 8 ps and kept their lines.

Input budgets. The ECO grows each late input delay by the part of the reference
register's late-early gap that the reference does not share with the port's capture
registers (``flow/fle/eco.tcl``): 10.0 to 52.1 ps on the key and result ports, against
70.6 ps at the reference. After the repair the flow read +1.4 ps on those paths at SS, and
sign-off +22.1 ps on the worst of them (``key_header[834]`` into slice 3's key skid
register); in T4 the flow had read -56.3 ps against sign-off's +4.7 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - after the tree
     - -89.4
     - +15.0
     - ports on the flow's budgets; 52 trunk buffers, 71 delay-line buffers
   * - global routing
     - -101.6
     - +11.9
     - 3 edges over their adjusted capacity with free tracks, none short
   * - detailed routing
     - -5.6
     - +2.6
     - zero router violations
   * - ECO, before (as sign-off launches inputs)
     - -49.1
     - +2.6
     -
   * - ECO, after the tap edits
     - -37.3
     - +0.7
     -
   * - ECO, after the repair
     - +1.4
     - +6.4
     -
   * - sign-off
     - +22.1 (func, capture, mbist, tap), +437.3 (shift)
     - +10.1
     - every mode and corner

The whole run (2 hours 34 minutes beside the slice's run and the own checks) passed 28
checks, drc (540 of 2,700 windows, as before), lvs, routing, crossings, clocks, electrical
and every timing check among them, and ended in SIGNOFF FAIL on ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fle_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL fle (not signed off): 28 passed; failed: levels; ...

The top takes each slice's verdict and power from the slice's own run under the build's
sign-off folder. The slice's run R5 was still going when the top's began, and a second
slice run (the release run) was going when it ended, so the top found no finished run of
the slice: ``levels`` failed, and power and IR counted the slices at nothing (20.6 mW for
the block, IR 0.42% and 0.35%), figures that stand for the top's own cells alone. The
configuration now names R5's report for the slice (commit 19c2b77); with
it ``levels`` passes alone. Power, IR and levels were run again with ``--record`` (run
T5b, below), and the release run of the block repeats every check. The top has 43,363 cells of its own, of
which 14,548 are hold cells (T4: 48,847 and 19,164; run T6 has the comparison). Flat
skew over the block is 77.1 ps at SS (run L4).

T5b: power, IR and levels again
-------------------------------

``signoff run signoff/fle.toml --only power,ir,levels --record`` on T5's layout at commit
19c2b77, 17 minutes::

    PASS  power        4 of 4 items passed, 372 s
            note: each fle_slice counts with the 47.75 mW of its own run
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=402.61

The block takes 402.6 mW at TT over the workload's window, 382.0 mW of it in the eight
slices (estimate). The static drop is 0.95% on VDD (6.65 mV) and 0.85% on VSS (5.93 mV)
at the bump points, with four rows of bumps (T3: 1.16% and 1.08% with three). Its power
figure replaces the whole run's 20.6 mW in runs/signoff.csv.

Release runs
------------

``signoff run --release`` on both levels, begun at commits a9ee0ca (slice, 4 jobs, beside
the top's runs) and 19c2b77 (block, 12 jobs), compared every recorded figure with
runs/signoff.csv; the block's compared with T5b's figures, committed while it ran
(d4b4059)::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 5104 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's release run took 85 minutes; its figures equal T5's and T5b's (setup +22.1 ps,
hold +10.1 ps, 402.6 mW, drop 0.95%, no drc violation on the 540 windows drawn).

