F1: the core clock's flat skew from release 1.0.1 to 1.2, sink by sink
=====================================================================

The project's own check measures the core clock's skew flat over the block, with every
slice in place, as the spread of the mean of early and late arrival over every clk
register and macro. It read 102.6 ps at SS in release 1.0.1 (L5), 83.8 ps in release 1.1
(L6) and 88.9 ps in release 1.2 (L7), against a target of at most 100 ps, although ECO 1
kept the clock tree. Run F1 names the sinks at both ends, says what moved them from
release 1.1 to 1.2, and gives the room left for the next change. It changes no layout.

How it was measured
-------------------

``make skew-sinks`` (``flow/checks.mk``) runs ``scripts/skew_sinks.tcl`` once a release
and corner, in func, on what the own check's flat session reads: the sign-off netlists and
parasitics of both levels, each slice's parasitics under its eight instances, the corner's
libraries with the clock gates' condition dropped, the block's constraints and the macros'
10% derate. It writes the clock arrival at every sink with the clock buffer that drives
it, and the arrival, load and wire capacitance of every clock buffer. Each session took 4
to 4.5 minutes at four threads and at most 4.5 GB. ``scripts/skew_sinks.py compare`` sets
a corner's two releases side by side (ends, the path to the late end stage by stage, moves,
room), and ``make skew-clock-nets`` compares the slice's 445 clock nets between R7 and K5,
in the SS parasitics for coupling by neighbour and in the final DEFs for their wires. Func
gives the same sink arrivals as capture, the mode the check reports, at every corner.

At each corner the dump agrees with the sink arrivals of L6 (69,524 sinks) and L7 (69,532)
within 0.005 ps, so the ends and figures below are those of L6 (R7/T8) and L7 (K5/T9).

The ends
--------

.. list-table:: SS
   :header-rows: 1

   * - End
     - Sink
     - Where
     - Clock buffer driving it
     - L6 (ps)
     - L7 (ps)
   * - earliest
     - ``g_slice[4].u_key_skid.skid_data[158]``
     - top, slice 4's key skid
     - ``clkbuf_0_g_slice_4__u_key_skid_u_skid_gate_u_icg_copy_3_gated`` (BUFx12f, SLVT)
     - 815.9
     - 815.9
   * - latest
     - ``g_stage[2].u_stage.g_result[1].g_carried.out_result[6]``
     - slice 1
     - ``clkbuf_leaf_103_clk`` (BUFx4)
     - 899.7
     - 904.8
   * - skew
     -
     -
     -
     - 83.8
     - 88.9

.. list-table:: TT
   :header-rows: 1

   * - End
     - Sink
     - Where
     - Clock buffer driving it
     - L6 (ps)
     - L7 (ps)
   * - earliest
     - ``u_output.g_entry[17].word[44]``
     - slice 7
     - ``clkbuf_leaf_0__08648_`` (BUFx10)
     - 627.8
     - 628.0
   * - latest
     - ``g_stage[4].u_stage.g_result[1].g_carried.out_result[7]``
     - slice 0
     - ``clkbuf_leaf_40_clk`` (BUFx24)
     - 690.9
     - 693.1
   * - skew
     -
     -
     -
     - 63.1
     - 65.1

.. list-table:: FF
   :header-rows: 1

   * - End
     - Sink
     - Where
     - Clock buffer driving it
     - L6 (ps)
     - L7 (ps)
   * - earliest, L6
     - ``u_command.readback[21]``
     - slice 7
     - ``clkbuf_leaf_2__08647_`` (BUFx6f)
     - 520.1
     - 523.3
   * - earliest, L7
     - ``g_stage[1].u_stage.out_tag[2]``
     - slice 7
     - ``clkbuf_leaf_56_clk`` (BUFx10)
     - 520.4
     - 520.6
   * - latest
     - ``g_stage[4].u_stage.g_result[1].g_carried.out_result[7]``
     - slice 0
     - ``clkbuf_leaf_40_clk`` (BUFx24)
     - 573.6
     - 575.3
   * - skew
     -
     -
     -
     - 53.5
     - 54.7

The same sinks hold both ends in both releases at SS and TT. At FF the readback register
came 3.2 ps later through its gated leaf, and the early end passed to ``out_tag[2]``,
0.5 ps later than the old end. The SS figure grew by the late end's move alone, +5.1 ps.
At TT the late end took 2.2 ps and the early end 0.2 ps, and at FF 1.7 and 0.5 ps.

What moved them from release 1.1 to 1.2
---------------------------------------

T9 is T8's top as it stands. The top's netlist is the same file, and its parasitics differ
from T8's in the date line only. No top sink moved, so the early end at SS stays where it
was. Every move comes from inside the slice, and is the same in all eight copies.

No sink moved earlier. No sink changed its leaf, and neither the sinks nor the 4,470 clock
buffers and gates changed master, so the SLVT swap touched no clock pin. The pin load of
every clock net is unchanged but for one. The one new sink a slice is the flag flop
``shift_seen`` (``DFFHQNx1``), which takes ``fle_port_clock_buffer_1``, the leaf of the
reset synchronizer's last stage. That leaf goes from one sink to two, 0.45 to 0.91 fF of
pins. The flag arrives at 854.0 to 879.1 ps at SS (slices 7 and 1), inside the window.
The synchronizer's stage on the same leaf came 5.7 ps later. Of that, 1.4 ps is at the
buffer that now drives the flag too, and the rest comes from the nets above, which it
shares with the late end.

The moves come from the wires. Both slices were extracted by the same script with the same
rules and via resistances, from one RC corner, so the extraction itself adds nothing.
Of the 445 clock nets of the slice, 116 gained more than 0.1 fF, 85.1 fF in all. Of that,
87.4 fF is coupling, and the ground capacitance fell 2.3 fF.

.. list-table:: Clock nets of the slice whose capacitance changed, R7 to K5
   :header-rows: 1

   * - Nets
     - Count
     - Capacitance added
   * - wires the ECO's router changed (jogs and pin access)
     - 22
     - 16.9 fF
   * - wires as in R7, new neighbours only
     - 94
     - 68.2 fF

.. list-table:: Coupling of all 445 clock nets of the slice, by neighbour
   :header-rows: 1

   * - Neighbour
     - Change
   * - nets of the tap buffers ahead of the macro-pin hold cells (``eco1_tap_*``)
     - +94.6 fF
   * - nets of the copied cones and the flag (``eco1_*``)
     - +18.6 fF
   * - other nets, release 1.1's and the ECO's repair cells' (``net*``)
     - -23.2 fF

At SS the latest sink took +5.09 ps, made at each stage of its path as follows. The two
stages whose nets the ECO's router rerouted give two thirds of it.

.. list-table:: The late end at SS, slice 1, stage by stage (cell and driven net)
   :header-rows: 1

   * - Clock buffer
     - Driven net, R7 to K5
     - Move (ps)
   * - ``clkbuf_0_clk``
     - 20.21 to 20.80 fF, coupling
     - +0.18
   * - ``clkbuf_1_1__f_clk``
     - unchanged, slower input edge
     - +0.20
   * - ``clkbuf_leaf_11_clk``
     - 11.54 to 12.09 fF, coupling
     - +0.44
   * - ``clkbuf_4_12_0_clk``
     - 5.34 to 6.02 fF, rerouted with a jog on M5 and M6
     - +1.68
   * - ``clkbuf_5_13__f_clk``
     - 11.96 to 12.93 fF, pin access rerouted
     - +1.79
   * - ``clkbuf_leaf_103_clk``
     - 2.72 to 2.83 fF, coupling
     - +0.79

.. list-table:: Moves from release 1.1 to 1.2 over the 69,524 sinks of both
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - sinks later by more than 0.5 ps
     - 37,464
     - 28,832
     - 25,912
   * - later by more than 1 ps
     - 25,985
     - 25,907
     - 21,068
   * - later by more than 2 ps
     - 21,608
     - 15,385
     - 10,738
   * - later by more than 5 ps
     - 6,578
     - 1,394
     - 81
   * - mean move
     - +1.70 ps
     - +1.14 ps
     - +0.81 ps
   * - largest move (``u_command.readback``, ``clkbuf_leaf_1__08647_``)
     - +11.8 ps
     - +7.8 ps
     - +6.3 ps
   * - late end
     - +5.1 ps
     - +2.2 ps
     - +1.7 ps
   * - early end
     - 0.0 ps
     - +0.2 ps
     - +0.5 ps
   * - leaves a slice holding the sinks moved by more than 2 ps
     - 120
     - 86
     - 62

At SS, 2,701 sinks a slice (21,608 in all) moved by more than 2 ps, on 120 leaves a slice.
For these sinks, the mean move of 4.31 ps splits into +3.03 ps on nets with new neighbours
only, +0.81 ps on rerouted nets and +0.47 ps of slower edges passed down through unchanged
nets. The largest moves are on the gated leaves of the readback, pending and exact-match
registers, whose nets gained the most coupling to the tap buffers' nets.

.. list-table:: Leaves with the largest moves at SS, each in all eight slices
   :header-rows: 1

   * - Leaf
     - Sinks a slice
     - Registers
     - Move (ps)
   * - ``clkbuf_leaf_1__08647_``
     - 10
     - ``u_command.readback``
     - 10.9 to 11.8
   * - ``clkbuf_leaf_2__08647_``
     - 14
     - ``u_command.readback``
     - 8.8 to 9.5
   * - ``clkbuf_leaf_1__08678_``
     - 21
     - ``pending_data_q``
     - 8.6 to 9.0
   * - ``clkbuf_leaf_0__08669_``
     - 24
     - ``exact_data``
     - 8.5 to 8.6
   * - ``clkbuf_leaf_0__08678_``
     - 14
     - ``pending_row_q``, ``pending_data_q``
     - 8.1 to 8.3

These registers sit in the middle of the window, so their moves do not reach the figure.
Only the late end's 5.1 ps does.

Room for the next change
------------------------

.. list-table:: Room under the 100 ps target, L7
   :header-rows: 1

   * - Corner
     - Skew
     - Room
     - Latest leaf
     - Early end
   * - SS
     - 88.9 ps
     - 11.1 ps
     - ``clkbuf_leaf_103_clk``, slices 1 and 0
     - top, slice 4's key skid gated buffers
   * - TT
     - 65.1 ps
     - 34.9 ps
     - ``clkbuf_leaf_40_clk``, slices 0 and 1
     - slice 7, ``u_output.g_entry[17].word[44]``
   * - FF
     - 54.7 ps
     - 45.3 ps
     - ``clkbuf_leaf_40_clk``, slices 0 and 1
     - slice 7, ``g_stage[1].u_stage.out_tag[2]``

At SS, 11.1 ps are left. The early end is the top's slice 4 key skid registers behind
their gated buffers, which a change inside the slice does not move. Of the 464 sinks
within 5 ps of it, 304 are those registers, 120 other top registers and 40 in slice 7.
A slice change repeats in all eight slices, and slices 0 and 1 take the clock 25 ps after
slice 7 at their pins (577.3 to 602.2 ps at SS). So the room is set by the latest leaves
of slices 0 and 1.

.. list-table:: Leaves with the least room at SS, in slice 1 (slice 0 within 0.1 ps)
   :header-rows: 1

   * - Leaf
     - Registers
     - Room (ps)
   * - ``clkbuf_leaf_103_clk``
     - ``g_stage[3]`` key compare registers, ``g_stage[2]`` result registers
     - 11.1
   * - ``clkbuf_leaf_40_clk``
     - ``g_stage[4]`` result registers
     - 13.4
   * - ``clkbuf_leaf_41_clk``
     - ``g_stage[2]`` and ``g_stage[3]`` result registers
     - 16.3
   * - ``clkbuf_leaf_38_clk``
     - ``u_bist`` step and row
     - 16.9
   * - ``clkbuf_leaf_96_clk``
     - ``g_stage[2].u_stage.stage_result``
     - 17.5

Over the block, two leaves have less than 12 ps of room, 4 less than 15 ps and 17 less
than 20 ps, all in slices 0 and 1 but one in slice 2. At TT and FF the early end lies in
slice 7, so a slice change moves both ends there.

The path to ``clkbuf_leaf_103_clk`` runs through ``clkbuf_4_12_0_clk`` and
``clkbuf_5_13__f_clk``, which took 3.5 ps of release 1.2's 5.1 ps. New wires beside these
nets, or another jog on them, cost the most per femtofarad.

Release 1.0.1 to 1.1
--------------------

No layout of release 1.0.1 is in the build, so this step was not measured sink by sink.
The record of release 1.0.1 (section L5, the project's own checks) gives its ends at SS.
The early end was slice 7's ``u_command.g_entry[0].data[18]`` at 825.2 ps and the late
end slice 0's ``g_stage[2]...out_result[6]`` at 927.8 ps. In release 1.1 the late end is
that register again, taken here as ``g_result[1]``'s, now in slice 1 at 899.7 ps (28.1 ps
earlier). The early end is a top register at 815.9 ps (9.3 ps earlier).

.. list-table:: Release 1.0.1's two ends at SS
   :header-rows: 1

   * - Sink
     - L5, from the record
     - R7/T8, timed here
   * - slice 7, ``u_command.g_entry[0].data[18]``
     - 825.2 ps
     - 818.5 ps
   * - slice 0, ``g_stage[2].u_stage.g_result[1].g_carried.out_result[6]``
     - 927.8 ps
     - 899.6 ps
   * - spread
     - 102.6 ps
     - 81.2 ps

On R7 and T8 the 81.2 ps between them are 56.3 ps inside the slice and 24.9 ps between
slice 0's and slice 7's clock pins. The slice alone kept its spread (56.9 ps in L5,
57.1 ps in L6), and the mean insertion of the hand-off views went from 255.6 to 254.9 ps.
The record of release 1.1 (section L6) gives the slices' pins at SS as 550.3 to 575.5 ps
on T8's branches, against about 549 to 590 ps on T7's. So the gain of 18.8 ps is mostly
T8's more even branches, about 16 ps less spread between the slice pins. Why T8's tree
came out more even was not traced. At the late end, about 14.5 ps of its 28.1 ps came at
the slice pin. The other 13.6 ps lie inside the slice or in T7's tree below the branch
report, and cannot be told apart without R6's and T7's layouts. No per-corner ends of L5
other than SS were recorded (79.5 ps at TT and 68.5 ps at FF), so TT and FF of release
1.0.1 are not explained here.

What was not checked
--------------------

Rise arrivals only were dumped, as the check takes them. The split of each sink's move
over its stages gives each stage's cell and net delay change to the net that stage
drives. A slower edge from the net above is counted where it shows. Coupling counts as the
own check's timer counts it, grounded at its full value, and no crosstalk analysis was run.
The room assumes a change that only delays slice leaves, and leaves the top's early end
where it is. Release 1.0.1 was taken from the records only. No layout, sign-off or flow
stage was run for this record. ``scripts/skew_sinks.py compare`` was seen to fail on a
sink table cut short (``FAIL  skew_sinks: ... is empty or does not end in a newline``).
