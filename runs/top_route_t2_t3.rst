Top runs T2 and T3
==================

T2 and T3 took the top from its floorplan to GDS again with the slice of run R4 in it,
with the changes that T1's sign-off called for, and with a timing ECO stage on the routed
layout (``make top-final``, eight threads). T2's layout had a sign-off run of its slack,
electrical, crossings and ir checks (``signoff run signoff/fle.toml --only
slack,electrical,crossings,ir``, build/so_top/t2q); T3 differs from T2 only in its ECO
stage, and had the whole sign-off run (``signoff run signoff/fle.toml -j 10 --record``).

Changes from T1
---------------

- The slice's ``key_ready`` and ``res_valid`` budgets (run R4), behind T1's 259 setup
  misses into the key skid clock gates.
- The grid of the strips and the west column as in the slice (paired M1 and M2 rails, M5
  straps at 2.7 um), and M8 and M9 straps of 1.8 um every 6 and 12.5 um in place of
  1.6 um every 25 um (commit 02f0001). The bump feed points follow the new M9 straps.
- The TAP, the BIST scheduler, the west reset synchronizer and a new buffer on each scan
  input fixed in the west column after the first global placement (264 cells in its 582
  rows), and the lockup step leaving a synchronizer's first stage alone (commit 925dd4d,
  first run here).
- The slice's abstract opened at its pins read from the floorplan on, and the timing ECO
  stage (commits 2ef3214, ed5a020).

Tries that stopped
------------------

T2 took four starts, each stopped by a check of the flow:

1. With the configuration decoder's registers in the west column too, global routing
   stopped (GRT-0232): 1,037 nets had to cross the edge of the column's lowest 49 um,
   against 918 tracks. The decoder takes the 256-bit key header from the south strip and
   sends its command bus along it, and a 12 um column can't carry both. It stays beside
   slice 0 in the south strip, as in T1; the plan puts it in the column, and this is
   listed as open in the README.
2. The lockup step after the tree named a new latch as placement had named another
   (``scan_lockup_<chain>_<position>``) and stopped; it now adds a suffix.
3. The ECO stage left 2,276 open nets: its repairs put the slices back on the blocked
   abstract that the floorplan had read, and its detailed routing then found no way into
   their pins. The top now reads the opened abstract from the floorplan on.
4. T2 ran through. The flow's figures after the ECO were setup +5.4 ps at SS and hold
   +2.6 ps at FF in every mode.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (T2, T3 alike up to routing)
     - Setup SS func (ps)
     - Hold FF func (ps)
   * - clock tree
     - -78.8
     - +15.0
   * - global routing
     - -16.1
     - +14.5
   * - detailed routing, extracted
     - -7.7
     - -11.9
   * - ECO of T2
     - +5.4
     - +2.6
   * - ECO of T3 (late input budgets as sign-off reads them)
     - +0.5 (+2.2 without that correction)
     - +2.9

Global routing left 3 edges over their adjusted capacity, each with free tracks; the
detailed router and each ECO round left no violation. The top has 50,200 cells of its own
(6,345.0 um2 without taps and fill), 11.4% of them SLVT, 20,868 of them hold buffers. The
clock tree: 53 trunk buffers, 12 taps, delay lines of 26 buffers, 55 lockup latches added
after the tree and none behind a synchronizer's first stage; the top's registers per branch
came 4 to 20 ps ahead of the slices' registers at SS, and the north strip's up to 27 ps
behind them at FF (the flow's figures, build/fle/final/clock_branches.txt).

T2's sign-off checks
--------------------

::

    PASS  crossings    (only the pending row fle:crossings left, now removed)
    PASS  electrical   (only the pending row fle:electrical left, now removed)
    PASS  ir           drop/VDD 0.47 %, drop/VSS 0.42 % (at most 2)
    OPEN  slack        setup/func/SS: -0.029053 ns, key_header[596] to
                       g_slice[2].u_key_skid.main_data[100]$_DFF_P_/D; 864 of 19556 endpoints miss

The ``key_ready`` misses of T1 are gone. The new ones are input ports into the key skid
registers. Port delays count from the clock's arrival at a reference register, and
sign-off launches an input's late path at that register's late arrival (877.7 ps at SS
here), the flow's timer at its early one (823.7 ps): the flow's +5.5 ps on that path was a
29 ps miss. The paths also carry 200 to 350 ps of hold buffers, which hold at FF needs
against the 0 ps minimum input delay, since the derates on about 850 ps of insertion delay
put the capture register's late arrival about 100 ps after the reference's early one.
T3's ECO grows each late input delay that counts from a reference register by that
register's early-to-late gap at SS (63 ps), and repairs against that (commit 15e99e5).

T3's sign-off
-------------

The whole run started at 07:25 from the project's folder at commit 15e99e5 (with the
pending list of the working copy, from which the rows of crossings, electrical and ir had
been taken after T2's checks), at ten cores. Timing, from its reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func, capture, mbist, tap
     - +12.6 / +139.5 / +207.4
     - +36.2 / +23.9 / +13.3
   * - shift
     - +389.1 / +660.8 / +811.5
     - +36.2 / +23.9 / +13.3

::

    FAIL  slack        105 of 106 items passed
          fail pending/*: nothing fails under the pending row fle:slack: remove the row

Every timing item passed; the one failure is the pending row of T1's miss, which the run
found empty. The row is now removed. The outcome of the other checks is excerpted below.

The run took 2 hours 13 minutes, most of it in drc (540 of the die's 2,700 windows),
beside the other runs of this pass. Excerpt of its report::

    PASS  lock, size, structure, design, rtl, bench (16 of 16), coverage, equiv, placement
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    17 of 17 items passed
    PASS  electrical   31 of 31 items passed
    PASS  power        4 of 4 items passed (397.7 mW, each slice at the 46.8 mW of its run)
    PASS  ir           2 of 2 items passed (VDD 1.16 %, VSS 1.08 %, at most 2)
    PASS  clocks       40 of 40 items passed
    PASS  routing, corners, parasitics, lvs, exceptions, constrained, sdc
    PASS  drc          3 of 3 items passed
          note: the deck ran on 540 of the die's 2700 windows; --seed draws others
          note: 876357 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    FAIL  slack        105 of 106 items passed
          fail pending/*: nothing fails under the pending row fle:slack: remove the row
    figures: ... cell_area_um2=6345 wire_length_um=6.0225e+05 power_mw=397.72 period_ns=1
      setup_slack_ns=0.012556 hold_slack_ns=0.013255 ...
    SIGNOFF FAIL fle (not signed off): 28 passed; failed: slack

The top is therefore not signed off by this run: every check passed on the layout, and
the one failure is T1's pending row, which T3's timing left empty and which the run
judges as a fault of the pending list. The row is removed; a whole run without it has
not been made in this pass (it takes over two hours). The figures are the top's rows of
runs/signoff.csv.

Flat checks of the project on T2's layout
-----------------------------------------

``make own-checks-top`` on the output of T2's sign-off checks and R4's (run L2; T3 differs
from T2 only in the ECO's cells): timing between registers over the whole block passes in
every mode at every corner (setup +13.9 ps at SS, hold +12.6 ps at FF, flat, with each
slice's parasitics), the SLVT share is 9.0% of the top's cell area and 2.1% over the block,
the channels are 4.3 to 11.7 um, and the 72 chains run 961 to 963 flops through the
slices. Three items fail:

- Flat skew is 204.4 ps at SS (146.6 at TT, 120.1 at FF) against 100 ps, from a result skid
  register of the top at 778.2 ps to a register of slice 1 at about 982 ps. The top's
  delay lines balance its registers to the slice's mean register arrival, which
  flow/fle/slice_latency.tcl gave as 187.4 ps at SS. That session extracted the slice's
  wires but never read them back, and the place-and-route program times no extracted wire
  until write_spef and read_spef bring it: with them the figure is 276.1 ps (the slice's
  sign-off reads 303 ps from its port, driving cell included). The top's registers thus
  came about 90 to 115 ps ahead of the slices'.
- A slice macro is clocked 61.9 ps ahead of a register that feeds it at SS (limit 60),
  in every slice, as in R4 alone (58.4 ps in R3).

Run T4 (the latency fix, not signed off)
----------------------------------------

With flow/fle/slice_latency.tcl reading the extracted wires and leaving the driving cell
out, the latency is 276.1 ps at SS and 155.4 ps at FF, and the delay lines grew from 26 to
80 buffers. T4 was built from the committed flow of that fix in a scratch build folder
(/var/cache/pakse-fle/build_t4, four threads). Its branches then put the top's registers
within -19.6 to +8.2 ps of the slices' registers at SS on the eight slice branches, and
the north strip's taps 23.5 to 46.2 ps ahead (the flow's figures). After the ECO the flow read -0.5 ps at SS, and -56.3 ps with the late input budgets
grown as for sign-off, on the key bus's input ports; sign-off's own timing, run on T4
alone (``signoff run signoff/fle.toml --only slack,clocks -D build=... --out
/var/cache/pakse-fle/so_t4``, three cores), passed all 105 items:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func, capture, mbist, tap
     - +4.7 / +156.6 / +232.0
     - +32.8 / +21.3 / +12.1
   * - shift
     - +457.2 / +692.7 / +808.5
     - +32.8 / +21.3 / +12.1

So the correction of the late input budgets over-reaches: the gap between the reference
register's early and late arrival overstates what sign-off adds, and the flow's -56.3 ps
was a pass.

The project's flat checks on T4 (run L3, ``make own-checks-top`` on that run's layout and
parasitics with R4's slice): timing between registers passes everywhere (setup +64.4 ps at
SS, hold +12.1 ps at FF); flat skew is 106.0 ps at SS (from 204.4 in T2), 73.1 ps at TT
and 62.8 ps at FF, from the lockup latch ``scan_lockup_61_3`` at 854.6 ps to a register of
slice 1 at 960.6 ps, so the SS figure still misses by 6 ps; the macro clock lead is the
slice's 61.9 ps. The latch stands in the north strip, whose taps the delay lines put
within 16 ps of the slices' registers on the tree's estimated wires, and which came 23.5
to 46.2 ps ahead of them once routed; balancing them on extracted wires is the next
step.

T4's whole sign-off run (``signoff run signoff/fle.toml -j 12 --record -D build=... --out
/var/cache/pakse-fle/build_t4/signoff/fle``, from 09:38) passed 22 checks: lock, size,
structure, design, equiv, bench, coverage, rtl, crossings, gatesim, placement, power,
mutants, parasitics, electrical, slack (105 of 105), corners, grid, macros, lvs, ir
(1.15% on VDD, 1.07% on VSS) and routing. It was stopped at 11:04, at the end of this
pass, with its drc at 293 of 540 windows and clocks, sdc, constrained and exceptions
still running, so it wrote no verdict and no figures; the top's rows of
runs/signoff.csv stay T3's.
