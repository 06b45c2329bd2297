X1: the flow's timer against sign-off on port paths
===================================================

Release 1.1's top flow read its final setup at -4.7 ps, at the output ``res_valid[3]``,
where sign-off read the block's worst at +50.6 ps (run T8), and both ECO stages have kept
setup in hand since (10 ps at the top, 25 ps in the slice). Run X1 sets the two timers
side by side on release 1.2's final layouts (K5 and T9, whose top layout is T8's), names
the term that differs, gives the flow a setting that takes sign-off's term, and measures
what difference remains. It changes no layout.

The path to res_valid[3]
------------------------

The flow's figure is its final report as the released stages run it (the flow's own
extraction, its own reading of the port reference); sign-off's is the ``func`` session at
SS of the block's sign-off run (``build/signoff/fle_eco1/timing/func/SS``), read again in
a scratch session with the same files to print the path with its clock. The third column
is the flow's timer on sign-off's SPEF, to take extraction out.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Flow, own wires
     - Flow, sign-off's wires
     - Sign-off
   * - launch clock at ``g_slice[3].u_reset_sync.stage[3]``
     - 882.1
     - 900.2
     - 899.8
   * - data path to the port
     - 418.8
     - 421.7
     - 427.0
   * - reference register
     - ``g_slice[4].u_key_skid.main_data[100]``
     - the same
     - ``g_slice[7].u_key_skid.main_data[6]``
   * - its arrival, early to late
     - 740.9 to 857.3
     - 760.4 to 878.9
     - 781.3 to 899.0
   * - arrival taken for setup
     - early, 740.9
     - early, 760.4
     - late, 899.0
   * - reconvergence credit
     - +35.4
     - +36.7
     - 0
   * - uncertainty
     - 30
     - 30
     - 30
   * - output delay
     - 450
     - 450
     - 450
   * - required
     - 1,296.2
     - 1,317.1
     - 1,419.0
   * - slack
     - -4.7
     - -4.7
     - +92.2

The term that differs is the arrival at the reference register. Sign-off takes, at each
corner, the register whose mid arrival lies nearest that corner's mean, and times an
output against its late arrival for setup and its early arrival for hold, with no
reconvergence credit; it times inputs from the late arrival for setup and the early one
for hold. The flow's timer reads the same ``-reference_pin`` as a capture clock on
outputs: its early arrival and a reconvergence credit for setup, its late arrival for
hold. It also picks one register for both corners, the one nearest the mean at both,
whose mid arrival lies 20.5 ps before the SS mean on the same wires. On the same wires
the edge costs 118.1 ps, the register 20.5 ps, and the credit gives 36.7 back: the
required time is 101.9 ps early. Inputs take the same edges in both timers, so only the
register differs there. Extraction moves the launch clock and the reference by about the
same amount (18 and 20 ps here) and leaves the slack where it was.

The setting
-----------

``FLE_PORT_REFERENCE = signoff`` (``flow/port_reference.tcl``, default ``tool``) gives
the flow's stage reports and both ECO stages one mode a corner. While each corner's
constraints are read, every port delay with a reference pin is set against a virtual
copy of its clock whose source latency is sign-off's register's arrival at that corner:
the late one for ``-max`` delays, the early one for ``-min``. Being clock latency, it
drops out of the ``set_max_delay -ignore_clock_latency`` paths from ``rst_n`` and
``trst_n``, as the reference pin's arrival does in sign-off. A first version that folded
the arrival into the delay values read those reset paths 900 ps apart in shift mode; a
second that swapped early and late latencies on one virtual clock was reordered by the
timer (STA-3435). The scenes of the platform's corners can't be deleted, so they are
left to a mode without constraints. In the top's ECO stage, ``flow/fle/eco.tcl`` grows
each late input delay by the late-early gap of the reference's unshared clock path, sized
in run T5 for a timer that launched inputs at the reference's early arrival; with the
setting on, the delays reach it without a reference pin and it leaves them as they are.
In X1's report sessions the flow's timer launched inputs at the late arrival, as
sign-off does, so with the setting off that stage may time the key and result inputs
pessimistic by up to the growth (10 to 52 ps in T5); no ECO session was run to measure
it. The released stages leave the setting off, and the
rebuilds of runs M2 and M3 gave their layouts byte for byte. The ECO stage ran with the setting to
global routing once (slice, ``FLE_ECO_STOP=grt``) and read its eight scenes.

The comparison
--------------

``make port-timing`` (``flow/port_timing.mk``, ``scripts/port_timing.py``) takes from each
sign-off session the 20 worst paths that end at an output and the 20 worst that start at
an input, for setup and hold at SS and FF, times the same endpoints with the flow's timer
and sets the slacks side by side. It judges setup at SS and hold at FF against 3 ps and
lists the other two. With the setting off it fails on every mode at both levels (up to
81.6 ps), which is the check failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Flow minus sign-off (ps)
     - Slice setup SS
     - Slice hold FF
     - Top setup SS
     - Top hold FF
   * - released (``tool``), sign-off's wires
     - -42.9 to +4.5
     - -20.3 to +0.3
     - -81.6 to +6.2
     - -36.3 to -1.0
   * - released (``tool``), own wires
     - -47.1 to +7.5
     - -18.9 to +2.3
     - -88.2 to +33.2
     - -34.6 to +3.4
   * - ``signoff``, sign-off's wires
     - -1.5 to +4.5
     - -0.7 to +0.7
     - -10.5 to +7.0
     - -1.4 to +1.3
   * - ``signoff``, own wires
     - -10.2 to +7.1
     - +0.1 to +2.1
     - -17.2 to +33.2
     - +1.0 to +4.1

With the setting and sign-off's wires the reference now agrees: at ``res_valid[3]`` the
flow's required time is 1,419.2 ps against 1,419.0 (its register is
``g_slice[0].u_cfg_broadcast.east_data[16]``, 0.2 ps from sign-off's at both edges), and
``func``, ``capture``, ``mbist`` and ``tap`` at both levels agree within 1.54 ps on every
input path. What stays over 3 ps are paths through the reset bypass of a synchronizer:
the outputs ``res_valid`` and ``key_ready`` of the top (3.2 to 10.5 ps either way in all
modes) and, in shift mode, the paths from ``rst_n`` into the slices' and the top's
registers (4.2 to 5.3 ps). There the two timers take different delays for the gates after
the bypass (``u_reset_sync.u_bypass``, ``AOI22x1``): 3.0 ps at the inverter that follows
it on the path from ``rst_n``, 10.4 ps at ``_19505_`` (``OR3x2``) on ``key_ready[0]``. That is
the data path's delay calculation, not the port reference, and no setting of the flow's
timer changes it. ``make port-timing`` fails on these, so item
``own:port_timing:reset_bypass`` stands in signoff/pending.

On the flow's own extraction, which the ECO stages use, the top reads its ``scan_out``
paths up to 30 ps optimistic (187 to 225 ps of slack in sign-off) and its ``res_valid``
outputs up to 11 ps; the slice's port paths within 300 ps of slack read 0.4 to 3.6 ps
pessimistic. That extraction term, not the reference, is what the margins have to cover
with the setting on. So the top's 10 ps covers the outputs that bind (``res_valid``, 11 ps
at most) but not its long scan output paths, and the slice's 25 ps is more than its port
paths need; the slice's margin was set for its register paths in capture, which this run
does not measure.
