Pakse-FLE integration notes
===========================

The block ``fle`` is the filter lookup engine of one group of eight 400GbE ports, and the
chip holds four of them. Each block sits between the parser, which abuts its south edge,
and the action stage, which abuts its north edge. Its outline is 1,349.136 x 192.510 um
(7.01:1) in runs T5 and T7 (the specification, section Block floorplan). Key buses enter on the south edge, results leave on the north
edge, and clock, reset, scan and TAP pins are on the west edge. What is seen at the ports
and registers is given in the interface, and the design, floorplan and clocking in the
specification.

The block has five cascade stages, so each slice returns an 80-bit result vector, 640
bits on ``res_vector`` in all. This changes the action stage's interface from the
specification's 64 bits a slice.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/fle_slice`` and ``build/handoff/fle`` and reads each of them back (section
Read-back of the views). ``make signoff`` builds them first. None of them is kept in the
repository. LEVEL below stands for ``fle`` or ``fle_slice``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - LEVEL.gds
     - the block's holds the eight slices
   * - LEF abstract
     - LEVEL.lef
     - every routing layer is blocked over the block except a window of 0.1 um round each
       signal pin, open to the edge; every pin and obstruction lies within the outline
       (the GDS read-back checks it); slice supply pins on M6, block supply pins on M9
   * - Liberty timing model
     - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - func mode on extracted wires, one corner a session, without the SDC's driving
       cells; see below
   * - netlist
     - LEVEL.v, LEVEL_physical.v
     - the final netlist with scan chains and lockup latches; the physical one adds the
       fill and tap cells with their supply connections (the layout has no decap cells)
   * - SPEF
     - LEVEL_slow.spef, LEVEL_typical.spef, LEVEL_fast.spef
     - the wires each Liberty view was written with; the kit has one extraction rule set,
       so the three carry the same wires
   * - SDC
     - LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_capture.sdc, LEVEL_mbist.sdc, and
       fle_tap.sdc
     - the level's constraints in one mode, as the final layout resolves them (below)
   * - clock insertion delay
     - clock_insertion.txt
     - section Clock insertion delay
   * - scan chains
     - scan_chains.txt
     - section Scan chain definitions
   * - pin orders
     - pins_south.txt, pins_north.txt, pins_west.txt (block only)
     - section Pin orders

The Liberty views time the block in func mode. Their arcs count from the ``clk`` and
``tck`` ports and carry the block's own clock tree, so the chip's timer needs no clock
latency for the block. The asynchronous resets (``rst_n``, and ``trst_n`` of the block)
have recovery checks in place of the setup checks that the model writes for their delay
bounds. With ``scan_en``, ``test_mode`` and ``scan_in`` held in func mode, these pins have
no arcs in the block's view, and shift is timed by the mode SDCs. Macro paths rest on the
typical-only SRAM view with a 10% derate, so their timing at SS and FF is an estimate. The
slice's views are those of its abstract, with which the block was laid out and signed off.

Each mode SDC is written from the level's SDC with that mode selected
(``SIGNOFF_MODE``), after the clock tree and on extracted wires. Its port delays name the
register clock pin (``-reference_pin``) whose arrival stands nearest the mean at SS and FF,
as the budgets require. The mode SDCs keep the ``set_driving_cell`` lines of the level's
SDC, which the Liberty views leave out.

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

Each view is read once by the tool that consumes it, and ``make handoff`` fails if any
read-back fails. ``make handoff-negative`` feeds each read-back a damaged view (a Liberty
and a SPEF cut in half, a LEF without ``key_valid[0]``, a SPEF without its first net, a
GDS cut in half) and a DEF with a key pin on the wrong edge to the pin orders, and fails
if any of them passes.

.. list-table::
   :header-rows: 1

   * - View
     - Read-back
   * - LEF and Liberty
     - a fresh place-and-route session places the block in an empty die 20 um larger on
       each side, compares the LEF's pins with the Liberty's ports both ways, and times
       the view at each corner against the level's own port budgets in func mode; each
       budget is moved by the mean clock insertion of its clock at that corner, and any
       negative slack fails
   * - GDS
     - KLayout reads it, and its only top cell and its die area (layer 235/0) must match
       the LEF's macro name and size
   * - SPEF
     - a fresh session links the final netlist and reads each corner's SPEF, and every
       driver with a load must get its wires

Pin orders
----------

The key bus enters on the south edge and the result bus leaves on the north edge, each
slice's share in the span of that slice. ``scripts/pin_orders.py`` writes the order of
both edges from the block's final DEF, one file for the parser (``pins_south.txt``) and
one for the action stage (``pins_north.txt``), and lists the west edge's clock, reset,
test and TAP pins (``pins_west.txt``). Each line gives a port, its slice, its direction,
the centre of its pin in um from the block's south-west corner, its layer and its width
along the edge. The long edges run west to east, the west edge south to north. The script
fails if a port lies on another edge, or a key or result bit outside its slice.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin width
     - Pitch
   * - south
     - ``key_valid``, ``key_header``, ``key_tag``, ``key_ready``
     - 2,192, 274 a slice
     - M5
     - 0.024 um
     - 0.096 um
   * - north
     - ``res_valid``, ``res_vector``, ``res_tag``, ``res_ready``
     - 784, 98 a slice
     - M5
     - 0.024 um
     - 0.096 um
   * - west
     - ``clk``, ``rst_n``, scan and TAP pins
     - 153
     - M4
     - 0.024 um
     - 0.096 um at least, 0.288 um most often

The figures are those of run T5's DEF (run record H2); T3's had the same counts, pitches
and layers, and release 1.0.1 (run T7, run record H3) places every pin again where T5 had it,
so its pin orders are the same files line for line after their first line, which names the
DEF. The neighbours take the files from
the same run as the views.

Port budgets
------------

Port delays are counted from the mean arrival of the port's clock at the block's port
registers, not from the ``clk`` port (the specification, section Ports). A neighbour's
launch or capture is therefore timed against the clock at the block's port registers,
which the chip's clock tree must line up with its own registers (section Clock insertion
delay).

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Modes
     - Minimum
     - Maximum
   * - ``key_valid``, ``key_header``, ``key_tag``
     - in
     - clk
     - every mode
     - 0 ps
     - 400 ps
   * - ``key_ready``
     - out
     - clk
     - every mode
     - 0 ps
     - 450 ps
   * - ``res_valid``, ``res_vector``, ``res_tag``
     - out
     - clk
     - every mode
     - 0 ps
     - 450 ps
   * - ``res_ready``
     - in
     - clk
     - every mode
     - 0 ps
     - 400 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - clk at 10 ns
     - shift
     - 0 ns
     - 4.5 ns
   * - ``scan_out``
     - out
     - clk at 10 ns
     - shift
     - 0 ns
     - 4.5 ns
   * - ``scan_out``
     - out
     - clk
     - func, capture, mbist, tap
     - 0 ps
     - 100 ps
   * - ``tms``, ``tdi``, ``trst_n``
     - in
     - tck
     - every mode
     - 0 ns
     - 9 ns
   * - ``tdo``
     - out
     - tck
     - every mode
     - 0 ns
     - 9 ns

An input delay is the time after the clock edge at which the neighbour's data reaches the
port, and an output delay the time before the next edge that the neighbour needs for its
own logic. ``rst_n`` is asynchronous and has no budget. It is released through the
block's reset synchronizers. Outside shift the scan inputs are held at 0, and
``scan_out`` keeps a nominal 100 ps that bounds its path, since the tester strobes it only
while shifting. The read-back of the Liberty views times them against these budgets at
every corner (section Read-back of the views).

The action stage must not make ``res_ready`` depend on ``res_valid`` in the same cycle
(the interface, section Ports of the block). Both budgets are set for registered signals,
so a path from ``res_valid`` through the action stage back to ``res_ready`` would have to
fit both budgets and its own logic into one cycle, and neither side's timing would see it.

Clock insertion delay
---------------------

``clk`` enters on the west edge and reaches the slices through a tree of about 1.35 mm.
The port budgets count from the mean clock arrival at the block's port registers, the
rising-edge registers of the top over which the SDC takes its mean (``at_mean_arrival``),
slices and clock gates aside. The flow balances the top's registers on each branch to the
registers of the slices beside them. The chip's clock tree must deliver ``clk`` to the
block's port earlier than to the parser's and the action stage's registers by this mean
at each corner, or the port budgets above shift by the difference (the specification,
section Clocks). The same holds for ``tck`` and the TAP's registers.

``make handoff`` measures the delay on the final layout, from the ``clk`` and ``tck``
ports without the SDC's driving cell, on extracted wires, with the three corners in one
session, and writes it as a table to ``clock_insertion.txt``
(``flow/handoff/clock_insertion.tcl``). The figures below are taken from that table of
the final layout of run T8 (release 1.1, the hand-off of its rebuild at commit 485e9b6).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean
     - ``clk``, earliest and latest register
     - ``tck``, mean
   * - SS, 0.63 V, 100 C
     - 808.9 ps
     - 785.8 to 840.3 ps
     - 69.8 ps
   * - TT
     - 623.6 ps
     - 604.0 to 646.6 ps
     - 51.0 ps
   * - FF
     - 519.1 ps
     - 499.7 to 538.5 ps
     - 40.5 ps

The figures count 7,827 registers on ``clk`` and 172 on ``tck``. The slice alone (run R7)
has a mean of 254.9 ps at SS, 181.0 ps at TT and 139.6 ps at FF from its own ``clk`` pin.
Release 1.0.1's layouts (run H3 on T7 and R6) had 814.5, 629.0 and 524.1 ps at the block
and 255.6, 181.5 and 140.0 ps at the slice; release 1.0's (run H2 on T5 and R5) 835.1,
641.8 and 532.4 ps and 271.1, 196.4 and 154.0 ps.

The specification estimates about 590 ps at SS (section Clocks). The delay is longer,
because the trunk and branches carry delay lines that match the top's registers to the
slices' registers. It is handed over as it stands.

Resets and clocks at the chip
-----------------------------

``clk`` must run while ``rst_n`` is low, since the core's registers clear on clock edges,
and ``rst_n`` must be held for at least four clk cycles (the interface, section Resets).
The TAP must be reset at power-up by ``trst_n`` or by five tck cycles with ``tms`` high.
``tck`` runs at 50 MHz at most and is asynchronous to ``clk``. In scan shift, ``clk`` runs
at 100 MHz on the core tree.

Test
----

The block has full scan, a TAP and a memory BIST. The mode settings are given in the
specification, section Modes.

Scan chain definitions
~~~~~~~~~~~~~~~~~~~~~~

The block has 72 scan chains, nine a slice. Chain i runs from ``scan_in[i]`` through chain
i mod 9 of slice i / 9, the slice's output lockup latch and a segment of top flops beside
that slice to ``scan_out[i]`` (the interface, section Scan). ``make handoff`` traces each
chain in the final netlists from its ``scan_out`` back to its ``scan_in``, checks it
against the flow's chain definitions, and writes ``scan_chains.txt`` for the block and
for the slice's nine chains. Each chain opens with a line that gives its ports, its length
in flops, its lockup latches and whether ``scan_out`` delivers the shifted bit inverted.
Its cells follow in shift order from ``scan_in``, one a line.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - position
     - place in the chain from ``scan_in``, lockup latches included
   * - kind
     - ``flop`` or ``lockup``; a lockup latch takes no shift cycle and is not counted in
       the length
   * - instance
     - hierarchical name, ``/`` between the slice instance and the cell inside it
   * - polarity in
     - 1 where the cell holds the complement of the bit shifted in at ``scan_in``
   * - polarity out
     - 1 where ``scan_out`` shows the complement of the cell's value

The kit's scan flop holds its bit inverted at its output, so the polarities alternate
along a chain, and a chain with an odd number of flops delivers its input inverted. In runs
T5, T7 and T8 the chains hold 961 to 963 flops each, with their lockup latches.

Shift and capture
~~~~~~~~~~~~~~~~~

Scan test runs with ``test_mode`` high throughout. It bypasses the reset synchronizers, so
``rst_n`` drives the synchronous reset of every core register straight from its port, and
the tester holds it high through shift and capture. ``scan_en`` drives the scan flops and
the test enable of every clock gate, so every flop shifts while it is high. The TCK domain
is not scanned: the TAP is held in Test-Logic-Reset (``trst_n`` low, ``tms`` high), and
the key and result inputs are held at the pattern's values, 0 in the scan testbench.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - shift (load and unload)
     - 1
     - 1
     - 100 MHz, one rising edge a bit, as many as the longest chain's length
   * - capture, at speed
     - 1
     - 0
     - two rising edges 1.0 ns apart (launch and capture)
   * - capture, at the shift rate
     - 1
     - 0
     - one rising edge, as in the scan testbench

Each shift edge moves every chain by one flop. In a chain of length L, the bit applied
before the k-th edge of a load ends in flop L - k, the flops counted from 0 at
``scan_in``, so the first bit lands next to ``scan_out``, complemented where its polarity
in is 1. ``scan_en`` changes at most
4.5 ns after a rising edge, as its shift budget allows, so the first capture edge follows
the last shift edge by at least one shift period, and the first unload edge follows the
last capture edge by the same. ``scan_out`` is not strobed between the capture edges.

The tester applies ``scan_in`` and strobes every ``scan_out`` once a shift cycle. By the
shift budgets, ``scan_in`` may arrive up to 4.5 ns after the rising edge at the block's
registers, and ``scan_out`` is valid from 4.5 ns before the next rising edge until that
edge. The locked scan testbench applies and strobes 7.5 ns after each rising edge, in the
low phase, in which each lockup latch has passed its bit. That is later than the input
budget, and with sign-off's delays its capture misses in the block at SS. The timed scan testbench (``tests/gatesim/fle_scan_timed_tb.sv``) applies 2 ns
after each rising edge and strobes at 7.5 ns, and passes through the final netlists with
sign-off's delays at SS and FF (run G8). The first strobe after the capture
shows the captured value of the flop nearest ``scan_out``, and each later one the next
flop towards ``scan_in``, complemented where its polarity out is 1. The next pattern loads
while the last one unloads. A shift leaves the registers, the tables and the BIST fail map
undefined, so a core reset in functional mode must follow before lookups.

From release 1.2 the read-data registers capture the bypass word of their macro's inputs
instead of the macro's output (the interface, section Read-data bypass), so a capture reads
no unknown bit: the first shift edge of a load sets each slice's bypass flag, which holds
through the capture edges and the unload, and a core reset clears it. An ATPG model takes
each read-data register's D input as the bypass word, with ``test_mode`` at 1 and the flag
at 1, and the macros as black boxes. A pattern that captures with ``test_mode`` at 1 but
without a shift since the last core reset reads the macros' output, as in functional mode.
The chain order, the scan definitions and the clock tree are release 1.1's.

TAP and BIST register map
~~~~~~~~~~~~~~~~~~~~~~~~~

The instructions, the data registers and the fail map are given in the interface, sections
TAP and BIST. The manufacturer field of the IDCODE is set at chip integration.

A BIST run is started by writing 0 and then 1 to ``MBIST_CTRL``, since the scheduler
starts a run only on a start bit that it has seen low since the last core reset and since
the last run ended. The next run needs the same two writes after done. A run takes 5,177
clk cycles in the testbench (``test=bist``, commit b9431b0). ``MBIST_STATUS`` is then
read until done is set, and its fail map names each failing macro. Every table row and
field select is undefined after a run, so software writes them all before lookups resume.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Basis
   * - macros of one slice
     - 29 mW
     - the specification, section Power grid and IR drop
   * - one slice
     - about 46 mW
     - about 1.6 W/mm2 over 28,119.6 um2 (P5)
   * - one block
     - about 0.4 W
     - eight slices and the top
   * - four blocks
     - about 1.5 W
     -

Every figure in this table is an estimate at 1 GHz with full-rate random-key lookups on
every slice. The power of the workload run has not yet been analysed.

The block's power grid is drawn for bumps on a 50 um grid at 25 um from its south-west
corner, VDD and VSS alternating in a checkerboard, over the whole block. The block must be
placed with its south-west corner at a multiple of 50 um from the die's south-west
corner, so that every bump of the die's grid lands on the block's M9 straps. The block's
static drop is held within 2.4% of the supply at the workload's power, and the chip's own
grid and package come on top of it.
