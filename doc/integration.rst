Pakse-FLE integration notes
===========================

The block ``fle`` is the filter lookup engine of one group of eight 400GbE ports, and the
chip holds four of them. Each block sits between the parser, which abuts its south edge,
and the action stage, which abuts its north edge. Its outline is 1,497.744 x 173.88 um in
run P5 (the specification, section Block floorplan), 8.61:1 against the specification's
"about 7:1", which is open. Key buses enter on the south edge, results leave on the north
edge, and clock, reset, scan and TAP pins are on the west edge. What is seen at the ports
and registers is given in the interface, and the design, floorplan and clocking in the
specification.

The block has five cascade stages, so each slice returns an 80-bit result vector, 640
bits on ``res_vector`` in all. This changes the action stage's interface from the
specification's 64 bits a slice.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of them is kept in the
repository. The slice has been routed (run R1) but not yet signed off, and the top has
not been routed, so no hand-off view exists yet. For the top's
synthesis and placement the flow writes Liberty views of the slice for the slow, typical
and fast corners and its LEF abstract, from the placed slice with estimated parasitics
(flow/abstract.tcl). They stand in for the slice at the top and are not hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - One for each
     - Notes
   * - GDS
     - ``fle`` with the slices merged, ``fle_slice``
     -
     -
   * - LEF abstract
     - ``fle``, ``fle_slice``
     -
     - slice supply pins on M6, block supply pins on M9
   * - Liberty timing model
     - ``fle``, ``fle_slice``
     - corner (SS at 0.63 V and 100 C, TT, FF)
     - macro paths rest on the typical-only SRAM view with a 10% derate, so their
       timing at SS and FF is an estimate
   * - netlist
     - ``fle``, ``fle_slice``
     -
     - final, with scan chains and lockup latches
   * - SPEF
     - ``fle``, ``fle_slice``
     - extraction set (the kit has one)
     -
   * - SDC
     - ``fle``, ``fle_slice``
     - mode (func, shift, capture, mbist, and tap at the top only)
     - port delays counted from the mean clock arrival at the port registers

Pin orders
----------

The flow writes the pin order of each long edge as a file for the neighbour that faces
it, the south edge (key bus) for the parser and the north edge (result bus) for the
action stage. Each file lists the pins from west to east, with each pin's offset from the
block's south-west corner and its layer. The key pins of slice k lie between
x = 11.664 + 185.76 x k and x = 193.104 + 185.76 x k um, below the slice, and its result
pins lie in the same span above it. Since commit 94eeb84 the flow places the 80 result
bits of each slice, its share of ``res_vector``, in that span. The files are written from
the placed design, so the neighbours take them from the same run as the views.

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
block's reset synchronizers.

The action stage must not make ``res_ready`` depend on ``res_valid`` in the same cycle
(the interface, section Ports of the block). Both budgets are set for registered signals,
so a path from ``res_valid`` through the action stage back to ``res_ready`` would have to
fit both budgets and its own logic into one cycle, and neither side's timing would see it.

Clock insertion delay
---------------------

``clk`` enters on the west edge and reaches the slices through a tree of about 1.4 mm.
The insertion delay from the ``clk`` port to the registers is a budget for each corner.
The chip's clock tree must deliver ``clk`` to the block's port earlier than to the
parser's and the action stage's registers by this delay, or the port budgets above shift
by it (the specification, section Clocks).

The delay below was measured in the top's layout of run T3, on extracted wires with one
corner loaded at a time, as the flow's own report of each branch gives it
(build/fle/final/clock_branches.txt). It runs from the ``clk`` port through the top's trunk
and branches to the slice clock pins, and through the slice's own tree (303 ps at SS in
the slice's sign-off, run R4) to its registers. The top's own registers are held near the
same arrival on each branch.

.. list-table::
   :header-rows: 1

   * - Corner
     - Estimate
     - Port to slice clock pins
     - Port to core registers
   * - SS, 0.63 V, 100 C
     - about 590 ps (the specification, section Clocks)
     - 602 to 655 ps
     - about 815 ps (slice registers 790 to 843 ps, top branch registers 758 to 837 ps)
   * - FF
     - none
     - 403 to 441 ps
     - about 520 ps (slice registers 501 to 540 ps, top branch registers 496 to 549 ps)

The typical corner was not measured by the flow. The delay is longer than the estimate
because the trunk and branches carry delay lines that match the top's registers to the
slices' registers. It is handed over as it stands, and the chip's tree must lead the
block's port by it at each corner.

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

The block has 72 scan chains, nine a slice, of 961 to 963 flops in P5 (the interface,
section Scan). The flow writes the chain definitions from the final netlist, one chain at
a time, with its ``scan_in`` port, its flops and lockup latches in shift order, its
``scan_out`` port and its length. Chains shift with ``scan_en`` and ``test_mode`` high at
100 MHz, and capture at speed with ``scan_en`` low and ``test_mode`` high. The chain rules
are given in the specification, section Scan.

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
