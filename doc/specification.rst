Pakse-FLE specification
=======================

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, built in ASAP7
with a 1.0 GHz core clock. Management software compiles each capture filter into a
cascade of table lookups, and the engine performs the lookups. The chip holds four
engines. Each engine is the block ``fle``, a row of eight identical slices ``fle_slice``,
one for each port, with a thin top level around them. The slice is the hardened partition
and is placed eight times. With five cascade stages the block holds 80 SRAM macros and
193,604 cells after synthesis (run S1), against the specification's size estimate of
about 213,000 placed cells and 64 macros.

What is seen at the ports and registers is given in the interface. A figure taken from a
run names the run. S1 is the first synthesis, P5 the latest placement of both levels,
from commit 9e92162, P6 the floorplan of both levels at the outline given in section
Floorplan, from commit ee7d101, and P7 the same floorplan with the rows set back from the
south and north die edges (section Die edges), from commit 8bb8252. The runs before P6 were
made on an earlier outline.
Testbench figures name the bench run and its commit.

Design
------

Slice
~~~~~

A slice takes a 256-bit header vector and a 16-bit packet tag from the parser in every
cycle and carries them through ``STAGES`` cascade stages. Each stage looks up an
exact-match table in a 256 x 128 macro and a range table in a 256 x 64 macro, and passes
its 16-bit result to the next stage's key. The slice returns the results of all stages as
one result vector, with the tag, to the action stage. It sustains one lookup in every
cycle, 1.0 G lookups/s, against 595 Mpps for 400GbE at minimum packet size.

``STAGES`` is a constant of the package ``fle_pkg``, so that the hardened slice is
instantiated without parameter overrides. It was set once, after the first synthesis, to
the value whose block cell count comes nearest the planned 213,000, with five allowed
only if four stages fall short of that estimate by more than one stage's worth.

.. list-table::
   :header-rows: 1

   * - ``STAGES``
     - Slice cells (S1)
     - Block cells (S1)
     - Short of 213,000
   * - 4
     - 17,122
     - 155,497
     - 57,503
   * - 5
     - 21,793
     - 193,604
     - 19,396

One stage is worth 193,604 - 155,497 = 38,107 cells, and four stages fall short by more
than that, so ``STAGES`` is 5. A slice therefore has 2 x 5 = 10 macros and the block 80.
The result vector is ``RW`` = max(64, 16 x ``STAGES``) = 80 bits, which changes the action
stage's interface from the specification's 64 bits, as the plan foresaw for five stages.
The fail map has 10 bits in each slice and 80 in ``MBIST_STATUS``, which is 81 bits long.

Top
~~~

The top holds the logic that the slices share or that faces the chip:

- the key and result skid registers of every slice, in the strips beside it,
- the configuration decoder, which turns configuration packets from slice 0's key bus
  into commands for every slice,
- the command broadcast and the BIST control, with one register stage beside each slice,
- the IEEE 1149.1 TAP and its data registers,
- the memory BIST scheduler,
- the reset synchronizers, one in the west column and one beside each slice, and the scan
  port buffers.

Lookup pipeline
---------------

The key selectors of all stages sit at the slice input. Each stage has three field
selects, A, B and C. All fifteen fields are selected in one cycle, right after the slice
input register, and from there only the selected fields travel with the lookup, delayed
to the cycle in which their stage needs them. The wide header vector therefore ends in
the south band of the slice and never runs past the macros.

Each stage then works in three cycles.

1. The key register holds {A, B, previous result}. The CRC-8 of the key gives the row of
   the exact-match table and the upper byte of field C the row of the range table. Both
   addresses go to their macros in this cycle.
2. Both macros are read, and the read data is registered at the end of the cycle.
3. The registered ways are compared with the key, the hitting way is selected, the stage
   result is chosen and the next stage's key register is loaded.

The third cycle is the compare-to-key path on which the cascade depends. The
specification requires it in one cycle, so it is not pipelined apart. It was estimated at
about 0.8 ns at SS with derates before synthesis.

Register stages from the key port to the result port of the block:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Cycles
   * - top input retiming
     - key skid register
     - 1
   * - slice input
     - header, tag, valid
     - 1
   * - key select
     - fifteen fields, stage 0 key
     - 1
   * - cascade
     - address, read data and next key of each stage
     - 3 x ``STAGES``
   * - slice output
     - result register, output FIFO with bypass
     - 1
   * - top output retiming
     - result skid register
     - 1
   * - total
     -
     - 3 x ``STAGES`` + 5

At five stages this gives 3 x 5 + 5 = 20 cycles, against the specification's bound of 21
cycles without contention. The slice alone accounts for 3 x 5 + 3 = 18 of them.

The row layouts of both tables, the key, the CRC, the hit rules and the result vector are
given in the interface, section Lookups.

Output FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

The slice has no global stall. It admits a lookup into the cascade only while it holds a
credit for a place in its output FIFO, so back-pressure from the action stage never
stops a lookup already admitted. A credit is taken when a lookup or a read enters the
cascade, in its key-select cycle, and is returned when its result leaves the slice's
result port. The return is registered once, because the FIFO and the admission logic
stand far apart in the slice. The credit count is itself a register, which admission
reads in the cycle before it spends a credit.

.. list-table::
   :header-rows: 1

   * - Part of the credit loop
     - Cycles
   * - key select, in which the credit is taken
     - 1
   * - cascade
     - 3 x ``STAGES`` = 15
   * - slice output register, from which the result leaves the port
     - 1
   * - credit return register
     - 1
   * - credit count, read by admission
     - 1
   * - total
     - 3 x ``STAGES`` + 4 = 19

A credit spent at one clock edge can be spent again 19 edges later. To take a lookup at
every edge with ``res_ready`` held high, the slice therefore needs 19 credits, and the
output FIFO holds 19 results, 18 entries and the result register at its head. Any
register that the RTL adds to this loop adds one entry. The top's result skid register
absorbs the beat in flight when ``res_ready`` falls, so the FIFO needs no entry for it.

Configuration
-------------

Configuration packets arrive on slice 0's key bus (the interface, section Configuration
packets). The top diverts each packet to the configuration decoder in the south strip
beside slice 0, and slice 0 sees an idle slot in its place. The decoder takes packets
into a two-entry input buffer and turns each into one command, a write or read of one
exact-match row, one range row or the field selects of one stage. It broadcasts the
command east on a bus in the south strip with one register stage beside each slice, so
slice k sees it k + 1 cycles after issue. Each slice queues up to two commands.

The decoder holds two credits for each slice's queue. It spends one credit of every slice
on each command and issues only while every slice has one left. A slice pulses
``cfg_applied`` as a command leaves its queue, and the pulse is registered westward in
the south strip, again one register beside each slice, back to the decoder, where it
returns one credit. No command can therefore reach a full queue, however long the bus is.
``key_ready[0]`` is low while the decoder's buffer is full and, as on every slice, while
slice 0 can take no lookup (result back-pressure, the BIST hold, reset). Back-pressure on
slice 0's results therefore also holds back configuration packets, and a burst of packets
slows slice 0's key bus to the rate at which every slice applies commands.

A slice applies the command at the head of its queue in its next idle input slot, and the
command then travels down the cascade in that slot. A table write is performed in the
cycle in which a lookup in that slot would have read the macro, and a field-select write
in the slot's key-select cycle. Lookups admitted before the slot therefore see the old
contents and those admitted after it see the new ones.

A lookup taken at the block's port before the packet normally enters the cascade before
the command reaches its slice, and sees the old contents. The exception is a lookup that
is still waiting in the slice's input buffer for an output credit when the command
arrives. A cycle in which it waits is an idle slot, so the command can go ahead of it, and
the lookup may see either contents. The interface, section Commands and ordering, gives
every such case.

A counter at the head of each queue counts the cycles that the command has waited. After
16 cycles the slice stops admitting lookups until the command has its slot and, for a
read, the next output credit as well, so under full-rate lookups the slot is made at the
17th edge after the command reached the head. Stopping admission is needed for reads.
Under steady result back-pressure, every returned output credit would otherwise go to a
waiting lookup, and a read, which needs a slot and a credit in the same cycle, could wait
forever, with every later command on every slice behind it.

Reads are executed by slice 0 alone, whose ``cfg_readback_en`` is tied high at the top
while the others' are tied low. A read takes an output credit like a lookup, rides slice
0's cascade and returns 64 bits of the row with the packet's tag. Slices 1 to 7 drop a
read that reaches the head of their queues and pulse ``cfg_applied`` for it.

Each slice applies a command in its own slot, so slices change their tables at different
times, and a core reset, which empties the queues and the broadcast bus, can cut a command
off in some slices only. The window of the interface, section Commands and ordering,
bounds both: lookups taken after it see the new contents, and a core reset leaves the rows
named by a packet undefined only while its window is open. The window must cover the last
write of a command, which under full-rate lookups is slice 7's at stage 4. A packet that
finds the decoder idle and every credit home is applied as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle, from the edge T that takes the packet
   * - the decoder's buffer entry loads at T, and the command issues at the next edge
     - T + 1
   * - eight broadcast registers, then slice 7's queue
     - T + 10
   * - 16 cycles of waiting at the head, then the slot at the 17th edge
     - T + 27
   * - the write at stage s's macro, 1 + 3 x s edges after the slot (13 for stage 4)
     - T + 40

The window's four terms cover the ways in which a command can wait longer. A command
behind another waits for it. Slice 7 pops a command at some edge P, and its credit is back
at the decoder at P + 9. The next command issues at P + 10 and reaches the queue at
P + 19, two cycles after the command already queued has left it at P + 17, so under
full-rate lookups slice 7 applies a burst's commands 17 and 19 cycles apart in turn. A
read waits on slice 0 for an output credit, and every later command waits behind it, in
slice 0's queue and, once slice 0's credits are spent, in the decoder. The read-back is
taken at the result port at the earliest 18 cycles after the read's slot, and the write
behind the read reaches its last macro in slice 0 up to 12 cycles after that. The
command after that write is covered by the term for the window before it. A BIST hold
keeps the command at the head of each queue, whose wait counter has by then run out, so
the command takes the first slot after the slice's hold ends, up to 20 cycles after
``key_ready[0]`` rises at the release. Run W1 measured each term over 37,174 write
packets on the RTL, under full-rate and random traffic, in bursts of up to 16 packets,
behind reads under result back-pressure and across BIST runs:

.. list-table::
   :header-rows: 1

   * - Term of the window
     - Window
     - Needed in W1
     - Margin
   * - after the packet was taken
     - 48
     - 40
     - 8
   * - after the window of the packet before it
     - 24
     - 18
     - 6
   * - after the read-back of an earlier read
     - 24
     - 12
     - 12
   * - after the release of a BIST hold
     - 48
     - 20
     - 28

Each figure is the least value of its term that covers every packet measured, with the
other terms as given. Run W2 drove 4,000 core resets into the same traffic: each of the
9,562 write packets whose window had ended kept its row in every slice, and 2,123 whose
window was still open came out split between slices. The reference model gives the rows and field selects named by writes
whose window is open at a core reset undefined contents, and every row and field select
after a BIST run, including one that a core reset aborts.

Memories
--------

Every macro is behind a wrapper, ``fle_sram_256x128`` or ``fle_sram_256x64``, around the
kit's ``fakeram_256x128`` (16.72 x 84 um) and ``fakeram_256x64`` (16.72 x 42 um). The
macros are single-port, with one read or one whole-word write in a cycle, and have no
write mask. A write to one way of an exact-match row is therefore a write of the whole
row, which is why a table write carries both ways.

Read data is valid 218 ps after the rising edge of clk in the Liberty view, which exists
for the typical corner only. Timing of macro paths at the slow and fast corners therefore
rests on the 10% derate for instances with only a typical view and is an estimate. Every
macro input has a 50 ps hold requirement at every corner.

The kit's behavioural model ORs a write into the old word. The project therefore keeps
its own model of each macro, written from the LEF and Liberty pin lists, for its own
simulations. It writes the whole word, returns the old word on the cycle of a write and
holds its read data while the macro is not enabled.

Clock gates (``fle_clock_gate``, the kit's integrated clock gate with its test enable),
synchronizers (``fle_sync`` and ``fle_reset_sync``) and lockup latches (``fle_lockup``, a
DLL latch) also have wrappers. The test enable of every clock gate is driven by
``scan_en``, so that every flop shifts.

Power-up contents are undefined, and so is every row after a BIST run. Software writes
every row before it enables lookups.

Floorplan
---------

The floorplan of each level is generated by the flow from the synthesized netlist, with
its flops counted as scan flops, and from the LEF views of the cells and macros. The
figures below are those of run P7's floorplan, which keeps P6's outline and arrangement and
sets the rows back from the south and north die edges (section Die edges).

Slice floorplan
~~~~~~~~~~~~~~~

The five stages stand west to east in cascade order. Each stage is one column with its
256x128 macro above its 256x64 macro. Stage 0's column is mirrored, so that its pins face
east. The other four stand back to back in pairs, stage 1 facing west beside stage 2
facing east and stage 3 facing west beside stage 4 facing east. The pins of stages 0 and 1
therefore face each other across one logic channel, those of stages 2 and 3 across
another, and those of stage 4 face a third.

.. list-table::
   :header-rows: 1

   * - Column
     - West edge
     - Orientation
     - Pins face
   * - stage 0
     - 0 um
     - MY
     - east, channel 0
   * - stage 1
     - 43.2 um
     - R0
     - west, channel 0
   * - stage 2
     - 60.048 um
     - MY
     - east, channel 1
   * - stage 3
     - 98.064 um
     - R0
     - west, channel 1
   * - stage 4
     - 114.912 um
     - MY
     - east, channel 2

.. list-table::
   :header-rows: 1

   * - Channel
     - Extent
     - Holds
   * - 0
     - x = 16.72 to 43.2 um
     - the logic of stages 0 and 1
   * - 1
     - x = 76.768 to 98.064 um
     - the logic of stages 2 and 3
   * - 2
     - x = 131.632 um to the east edge
     - the logic of stage 4, and the output FIFO on the side away from stage 4's pins

The step from stage 0 to stage 1 and the step from stage 2 to stage 3 stay inside a
channel. The steps from stage 1 to stage 2 and from stage 3 to stage 4 cross a pair of
macro columns on M6, the lowest horizontal layer that the macros leave free. The slice input register, the key selectors and the command
queue fill a south band below the macros. The result register stands in the north band
above the macros, over stage 4's column and channel 2, and the results leave the slice's
north edge there. The selected fields of later stages travel through each stage's own
registers.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 5 x (16.72 x 84 + 16.72 x 42)
     - 10,533.6 um2
   * - cell area
     - 22,128 cells after the scan swap
     - 4,192.1 um2
   * - tap area
     - estimated from the outline
     - 168.7 um2
   * - die at 53%
     - (10,533.6 + 4,192.1 + 168.7) / 0.53
     - 28,102.7 um2
   * - height
     - h from 7 x (10 + h + 8) = 12 + 8 x (w + 4) and w x h = 28,102.7, so h = 173.45,
       up to whole rows of 0.27 um
     - 173.61 um
   * - logic width
     - 28,102.7 / 173.61 - 5 x 16.72
     - 78.27 um
   * - channel 0
     - 78.27 x (397.3 + 361.2) / 2,273.4 = 26.12, east edge up to the 0.432 um grid
     - 26.48 um
   * - channel 1
     - 78.27 x (325.1 + 289.1) / 2,273.4 = 21.15, east edge up to the 0.432 um grid
     - 21.296 um
   * - channel 2
     - 78.27 x (253.0 + 647.7) / 2,273.4 = 31.01, east edge up to the 0.432 um grid
     - 31.232 um
   * - width
     - 5 x 16.72 + 2 x 0.128 + 26.48 + 21.296 + 31.232
     - 162.864 um
   * - die
     - 162.864 x 173.61
     - 28,274.8 um2
   * - core, in rows
     - 162.864 x (173.61 - 2 x 0.54), the rows set back 0.54 um from the south and north
       edges (section Die edges)
     - 28,098.9 um2
   * - utilization, planned
     - (10,533.6 + 4,192.1 + 167.7) / 28,098.9, taps estimated over the rows
     - 53.0%
   * - logic density
     - 4,192.1 / (28,098.9 - 10,533.6)
     - 23.9%
   * - rows beside the macros
     - 26.48 - 2 x 2 (halo), 21.296 - 2 x 2, 31.232 - 2
     - 22.48, 17.296 and 29.232 um
   * - north band
     - 52.4 / (0.236 x 47.952) + 2 (halo) = 6.6, 6.75 in whole rows, then the macro grid
     - 7.53 um
   * - south band
     - 173.61 - 7.53 - 84 - 1.2 - 42
     - 38.88 um

The block's aspect ratio sets the slice's height. Eight slices in a row make a block
12 + 8 x (w + 4) um wide and 10 + h + 8 um high, with the top's west column, slice
spacing and strips taken at their planned sizes before they are put on their grids. The
height h is solved for a block of 7:1 and a slice of the die's area at 53%. The taps are
estimated from the outline, so the die and the height are solved three times, each with
the taps of the outline before. The core, where the rows lie, is the die less the setback
of section Die edges. With the strips on their grids the block comes to 7.01:1
(section Block floorplan).

The width is shared out among the channels by the register area of the stages that each
serves (397.3, 361.2, 325.1, 289.1 and 253.0 um2 from stage 0 to stage 4), with the
output FIFO's 647.7 um2 counted in channel 2. Each channel's east edge is rounded up to a
0.432 um grid, a multiple of the sites and of the M5 track pitch. The second column of a
pair stands 16.848 um east of the first, the macro width rounded up to that grid, so
0.128 um lies between the two macros. Channel 2 has a halo on its west side only, since
the slice edge bounds it to the east.

Utilization is the area of the synthesized netlist's cells after the scan swap, of the
tap cells and of the macros, over the core, the area of the rows. It is judged at the
floorplan, where the project's layout check requires 53% within one point. P7 measures
52.8% there, with 114.9 um2 of taps placed against the 167.7 um2 estimated (P6 measured
52.5% over rows that reached the die edges). The check reports the routed
slice's utilization beside it, with the cells of the clock tree, the hold repair, the
other repairs and the ECO broken out, and the growth from resizing. That final figure is
not held to 53%.

Macros are placed on a 2.16 um vertical grid, a multiple of the rows and of the M4 track
pitch, so that their pins sit on tracks. That grid puts 1.2 um between the two macros of a
column. The narrowest rows beside the macros, 17.296 um in channel 1, are wider than the
14 um below which a row beside a macro gets no tap cells, so every channel is tapped.

The north band holds the result register, 52.4 um2 with its logic, over stage 4's column
and channel 2, 114.912 to 162.864 um. It is sized at the logic density that the
utilization leaves, with the logic of the whole netlist shared out by register area
(1.50 um2 of cells for each um2 of flops). The south band takes the height left below the
columns, 38.88 um, where its registers, 710 um2 with their logic, would need about
20.4 um at that density.

The stages hold 1,090, 991, 892, 793 and 694 registers, from stage 0 to stage 4, since
each stage carries the fields of the stages after it. Stage 4, the last, has the fewest,
and channel 2 holds the output FIFO beside it. The FIFO holds 18 entries of 96 bits (the
result vector and the tag) behind the result register, 1,728 scan flops of about
0.36 um2, or about 760 um2 with the read mux. Channel 2 has 29.232 x 127.2 = 3,718 um2 of
rows beside the macros for the FIFO and stage 4's logic together.

Two fences built from the floorplan geometry hold the FIFO and the result register in
place. The FIFO's registers, with the gates whose every load lies in the FIFO or the
result register, take the east side of channel 2, away from stage 4's pins, in proportion
to their register area against stage 4's own. Stage 4 keeps the west side beside its
macros' pins. The result register takes the north band from stage 4's column to the east
edge.

Pins are placed from the data flow:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - south
     - key bus (256 + 16 + 2), command bus and ``cfg_*`` (162), ``clk`` at the middle,
       ``rst_n``
     - 438
   * - north, over stage 4 and channel 2
     - result bus (80 + 16 + 2)
     - 98
   * - north, west end
     - scan (2 + 9 + 9) and BIST (4 + 10)
     - 34

At the 48 nm pitch of M5 the south edge has 162.864 / 0.048 = 3,393 tracks, so its pins
take about one track in eight.

Block floorplan
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - west column
     - 12 down to the 0.432 um grid
     - 11.664 um
   * - slice spacing
     - 4 up to a slice pitch of 167.184 on the 0.432 um grid
     - 4.32 um
   * - width
     - 11.664 + 8 x (162.864 + 4.32)
     - 1,349.136 um
   * - south strip
     - 10 up to the 2.16 um macro grid
     - 10.8 um
   * - north strip
     - 8, up to whole rows of 0.27 um
     - 8.1 um
   * - height
     - 10.8 + 173.61 + 8.1
     - 192.51 um
   * - aspect ratio
     - 1,349.136 / 192.51
     - 7.01:1
   * - area
     - 1,349.136 x 192.51
     - 259,722.2 um2
   * - slice k
     - lower left corner at (11.664 + 167.184 x k, 10.8)
     -

Each slice has a 4.32 um channel on its east side, and slice 7's is the east margin. The
west column holds the clock entry, the west column's reset synchronizer, the TAP, the BIST
scheduler and the scan port buffers. The south strip holds the key skid registers, the
configuration decoder beside slice 0, the command bus and the ``cfg_applied`` return. The
north strip holds the result skid registers, the scan routes and the BIST control and
status. Each slice's strip reset synchronizer is fixed in the south strip at the middle of
its slice (section Core reset). No top channel is over 12 um. The top has 19,366 cells
after the scan swap (3,687.8 um2) in run P7, which with an estimated 164.0 um2 of taps take
12.0% of the 32,066.5 um2 of rows outside the slices (the die less the setback of section
Die edges and the slices' 226,198.6 um2).

The configuration decoder stands beside slice 0 because configuration packets arrive on
slice 0's key bus and its command bus runs east along the south strip. The west column
can't carry those buses. In run T2, with the decoder's registers in the column, 1,037 nets
had to cross the edge of the column's lowest 49 um against 918 tracks, and global routing
stopped (GRT-0232).

The block's key pins lie on its south edge below each slice, and its result pins on its
north edge above each slice. The pin placement takes the 80 result bits of each slice
from the width of ``res_vector``, since commit 94eeb84. Clock, reset, scan and TAP pins
are on the west edge.

The block is 192.51 um high, so the 50 um bump grid (section Power grid and IR drop) puts
four rows of bumps on it, at y = 25, 75, 125 and 175 um. The 27 columns run from x = 25 to
1,325 um, which makes 108 bumps, 54 on each rail.

Die edges
~~~~~~~~~

The parser abuts the block's south edge and the action stage its north edge, so nothing
that the block draws may lie past either edge, where it would stand inside a neighbour's
outline and be seen first by the chip's DRC. At both levels the rows therefore start a
setback inside the south and north die edges, and the die itself keeps the size derived
above. The west and east edges need none: rows there end at a site boundary, past which
the kit's cells draw nothing.

The setback is taken from what is drawn past a row's edge when a row lies on it. The
release 1.0 layouts, whose rows ran from edge to edge, were measured layer by layer with
KLayout against the die:

.. list-table::
   :header-rows: 1

   * - Shape at a row's edge
     - Layers
     - Past the row's edge
   * - M5 straps, which end past the via to the last rail
     - M5
     - 23 nm
   * - the cells' gate cut, centred on the cell boundary
     - GCut
     - 22 nm
   * - M3 landing of the rail via stack
     - M3
     - 17 nm
   * - rail via stack
     - M4, V3, V4
     - 12 nm
   * - rails, half their 18 nm width, and the cells' own rail shapes
     - M1, M2, V0, V1, V2, LIG
     - 8 to 9 nm
   * - gates
     - Gate
     - 5 nm
   * - the top's M9 straps
     - M9
     - 9 nm

The most, 23 nm, is rounded up to the rails' pitch of two rows, 0.54 um, so that the first
row keeps its orientation (N) and the rails, the routing tracks and the 2.16 um macro grid,
all counted from the die's corner, stay aligned as before. The setback is therefore
0.54 um at the south and north edges of both levels. The pins are not moved: the pins of
release 1.0 start at the die edge and reach 84 nm inward on M5 (M4 on the block's west
edge), and the router's wire ends on them stay inside. Each released pin is placed again
at its release 1.0 position (``pin_places.tcl`` of each level, generated by
``scripts/pin_places.py`` from the final DEFs of runs R5 and T5), so that the pin orders
are unchanged. The GDS read-back of the hand-off (``scripts/check_gds_lef.py``) fails on
any layer that reaches past any edge of the die, and on any LEF pin or obstruction past
the macro's size.

Ports
-----

Every key and result port of the block is registered in the top, in the strip beside its
slice, and every output is driven from a register (the interface, section Ports of the
block). Port budgets are counted from the mean clock arrival at these port registers, as
sign-off measures them, not from the ``clk`` port. The insertion delay from the ``clk``
port to the port registers is outside the budgets and is handed over as a budget of its
own (section Clocks). The budgets of the block are the specification's, given in the
integration notes, section Port budgets.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's budgets are the project's own. Every slice port but the scan ports and
``rst_n`` meets a register of the top beside the slice, in the south strip (key bus,
command bus) or the north strip (result bus, BIST). Those registers hang on the branch
that feeds the slice's clock pin, balanced to the slice's mean arrival. Half of the core's
100 ps skew is taken as their offset from that mean, and the other half as the slice's own
spread, which its timing holds.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Maximum
     - Minimum
     - Derivation
   * - ``key_valid``, ``key_header``, ``key_tag``, ``res_ready``, the ``cfg_*`` inputs,
       ``mbist_hold``, ``mbist_start``
     - in
     - 150 ps
     - -25 ps
     - 50 (offset) + 70 (clock to output at SS, derated) + 10 (strip wire) = 130, and
       -50 + 29 (clock to output at FF) = -21
   * - ``res_vector``, ``res_tag``, ``cfg_applied``, ``mbist_idle``, ``mbist_done``,
       ``mbist_fail``
     - out
     - 100 ps
     - -50 ps
     - 50 + 40 (setup at SS) + 10 = 100, and the 50 ps offset after the edge, since the
       register's hold is under 1 ps
   * - ``key_ready``, ``res_valid``
     - out
     - 450 ps
     - -50 ps
     - 50 + 110 (the top's skid register logic to the enables of its clock gates) + 130
       (those gates' clock pins ahead of the registers that they gate) + 70 (the gate's
       setup at SS) = 360, taken as 450, and -50 as above
   * - ``scan_in``, ``scan_en``, ``test_mode`` in shift
     - in
     - 5,250 ps
     - -50 ps
     - 4,500 (the block's budget) + 700 (repeated wire to the far slice at SS) + 50
   * - ``scan_out``
     - out
     - 150 ps
     - -50 ps
     - 50 + 40 + 30 (wire to top flops within a slice width) = 120
   * - ``rst_n``
     - in
     - 300 ps, 1,300 ps with ``test_mode`` high
     -
     - the top's 1 ns (2 ns with ``test_mode`` high) to every synchronizer, less 700 ps
       of route to the far slice

Outside scan shift the scan inputs keep a nominal 150 ps and -50 ps, because the kit's
Liberty checks the scan input of a scan flop without a condition on its scan enable.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - core, slices and top
   * - tck
     - ``tck``
     - 20 ns
     - TAP and its data registers

The two clocks are asynchronous. The only crossings are the BIST start bit from the TAP
into the core, through a two-flop synchronizer, and the BIST status back, a done flag
through a two-flop synchronizer and a fail map qualified by it (section BIST).

``clk`` enters at the middle of the west edge and runs in the south strip to the middle of
the block, then down a binary tree of equal branches to the clock pins of the eight
slices. The slice clock pins are at x = 93.084 + 167.184 x k (P6; unchanged in P7), so the root is at
x = 678.2 um and the branches are 334.4, 167.2 and 83.6 um long. The top's registers hang
on the branch nearest them and are balanced to the same insertion delay as the slice
registers, and the west column's hang on the slice 0 branch. Skew within the core domain
stays within 100 ps, measured flat. The macros' clock pins may be clocked up to 60 ps
ahead of the flops that feed them, inside those 100 ps, to cover most of their 50 ps hold
requirement. ``tck`` runs only in the west column.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of ``clk`` from the port to the registers is a budget for each corner.
It is measured after clock tree synthesis and handed to the parser, the action stage and
chip clock integration in the integration notes, section Clock insertion delay, where run
T1 gives about 790 ps at SS and 500 ps at FF. The estimate below, at SS for the outline of
P5, came before the tree.

.. list-table::
   :header-rows: 1

   * - Part
     - Length
     - Delay at SS
   * - west edge to the root, in the south strip
     - about 750 um
     - about 265 ps
   * - branches, 371.5 + 185.8 + 92.9
     - 650 um
     - about 230 ps
   * - slice tree
     -
     - about 100 ps
   * - total
     - about 1,400 um
     - about 590 ps

The wire is taken at about 0.35 ps/um with repeaters at SS. Because port budgets are
counted from the clock arrival at the port registers, the chip's clock tree must deliver
``clk`` to the block's port earlier than to the neighbours' registers by this insertion
delay, at each corner. If it does not, the block's port registers are clocked about
590 ps after the neighbours' at SS. The key bus then gains that time for setup and loses
it for hold, so the parser would need about 590 ps of minimum delay on every key bit. The
result bus loses it for setup, which is more than the action stage's share of the cycle.

Resets
------

Each clock domain has its own reset. Only control state is reset. Core registers use
synchronous resets, because no ASAP7 scan flop has an asynchronous one, and the reset
synchronizers are the only core flops with an asynchronous clear. The reset behaviour seen
at the ports and the minimum lengths are given in the interface, section Resets.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Stages
     - Place
     - Registers reset
   * - slice
     - 2
     - in each slice
     - the slice's control registers
   * - strip
     - 4
     - beside each slice
     - the key and result skid registers, the command broadcast stage and the BIST
       control stage of that slice
   * - west column
     - 4
     - west column
     - the configuration decoder and the BIST scheduler

``rst_n`` is asserted asynchronously. It clears the flops of every reset synchronizer at
once, so the reset reaches the logic without waiting for a clock, and every control
register behind a synchronizer clears on the next rising edge of clk. The clock must
therefore run while ``rst_n`` is low. ``key_ready`` and ``res_valid`` are gated by the
synchronized reset of their strip, so they fall as soon as ``rst_n`` reaches it, without
waiting for an edge. Slice 0's key path is held in reset while either its strip or the
west column is, because its configuration packets go to the decoder, which may leave reset
a cycle after the strip.

Release is synchronous. A slice leaves reset two clk edges after ``rst_n`` rises and its
strip four, so the top's registers, which drive every input of the slice, are released
after it. One synchronizer beside each slice keeps the reset net local, since one in the
west column could not reach the far strips, 1.3 mm away, within a cycle. The top bounds
``rst_n`` to 1 ns from its port to every synchronizer, 2 ns with ``test_mode`` high, so
that the west column, four edges after ``rst_n`` reaches it, is also released after every
slice.

``rst_n`` runs up to 1.3 mm along the south strip, so it is estimated and routed on M4
to M7. Each strip synchronizer is fixed in the south strip at the middle of its slice,
where ``rst_n`` passes on its way east. The placer had otherwise pulled it up to 500 um
west of the strips that it resets. The top is placed without the repair's crosstalk cure,
which cuts every net ahead of an asynchronous reset pin into short pieces. Neither the
specification nor sign-off limits crosstalk, and in P2 that cure had made ``rst_n`` a
chain of 56 buffers, 1.87 ns to slice 7. From P3 on, ``rst_n`` meets its bounds at
placement, and P5 places the top with +63.9 ps in func, mbist and tap and +74.8 ps in
capture. A trial global route of P3 without repair read -204 ps on ``rst_n`` in func, so
the repair after global routing must recover it.

``test_mode`` bypasses the synchronizers, so in scan test the registers see ``rst_n``
itself. The bypass is built from kit cells, an inverter and an AOI22, so that case
analysis on ``test_mode`` cuts the path from ``rst_n`` to the registers in the functional
modes. A multiplexer left to synthesis kept that path live.

The minimum length of four clk cycles follows from what the reset must clear:

- every control register, including valid bits, credit counts, queue and FIFO pointers
  and the BIST state, needs one clk edge with reset asserted,
- the command bus, the ``cfg_applied`` return and the decoder's credit counts must clear
  on common edges at both ends, which asynchronous assertion gives,
- the top must leave reset after every slice, which takes the top's four-stage
  synchronizers,
- in test mode, where the synchronizers are bypassed, the pulse on ``rst_n`` is the whole
  reset that the registers see.

Four cycles is the depth of the top's synchronizers. Held that long, ``rst_n`` gives the
block in test mode the same four edges of reset that the top gets after release in
functional mode, so the same pipelines are cleared in both.

A core reset alone leaves the TAP, its instruction register, ``MBIST_CTRL`` and the TAP's
copy of the fail map as they are. It keeps the tables, the field selects and the slices'
fail bits, aborts a BIST run and clears the done flag. After slice k's strip leaves reset,
and for slice 0 the west column too, ``key_ready[k]`` rises at the next clk edge, and a
key beat offered in that cycle is taken.

TAP reset
~~~~~~~~~

``trst_n`` clears the TAP's registers asynchronously. It must be held for at least one
tck period, so that every TAP register with a synchronous reset also sees a rising edge
of tck. ``trst_n`` is timed against tck like the other TAP inputs, so its release is seen
at a known edge, and the first rising edge of tck after it samples ``tms`` normally.

A TAP reset alone leaves the core running. Lookups, configuration and a BIST run go on.
``MBIST_CTRL`` returns to zero, which the scheduler sees as a low start bit. The TAP reset
also clears the TAP's synchronized done flag and its copy of the fail map. If the core's
done flag is high, the TAP sees it rise again two tck cycles later, samples the map anew
and shows done one tck cycle after that, long before any instruction can reach
Capture-DR of ``MBIST_STATUS``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - ``scan_en``
     - ``test_mode``
     - Purpose
   * - func
     - 1.0 ns
     - 0
     - 0
     - lookups, configuration, TAP idle
   * - shift
     - 10 ns
     - free
     - 1
     - scan shift on the core tree
   * - capture
     - 1.0 ns
     - 0
     - 1
     - at-speed launch-on-capture
   * - mbist
     - 1.0 ns
     - 0
     - 0
     - BIST controllers drive the macros
   * - tap
     - 1.0 ns
     - 0
     - 0
     - TAP access and the crossings it uses, top only

tck runs at 20 ns in every mode of the top. The slice is closed in func, shift, capture
and mbist, and the top in all five. Every mode is closed for setup and hold at SS
(0.63 V, 100 C) and for hold at FF, with 5% derates on cells and nets and 10% on the
macros, which have only a typical view. Clock uncertainty is 30 ps for setup and 8 ps for
hold.

Scan
----

All core flops are scan flops except the reset synchronizers, which ``test_mode``
bypasses. The TCK domain is not scanned, since it holds the test set-up. Scan shift uses
the core clock tree at 100 MHz. The chain map is given in the interface, section Scan.

Chains are stitched by placement. A chain runs from its ``scan_in`` port straight into one
slice chain, through a lockup latch at the slice's scan output, then through a segment of
top flops placed beside that slice, and ends at its ``scan_out`` port. The long return to
the west edge therefore starts at a rising-edge flop with most of the 10 ns period in
hand. A chain that ended at the latch would leave at 5.0 ns, when the latch opens, and
``scan_out`` must settle by 10 - 4.5 - 0.03 = 5.47 ns, which the up to 0.7 ns of repeated
wire back from the far slices at SS would miss. Further lockup latches sit wherever a
chain passes between branches of the top's tree.

The chain count follows from the flop count F of the block. Every slice gets the same
number c of chains, the longest chain may be 2% over the mean, and no chain may exceed
1,000 flops, so c is the smallest whole number with 1.02 x F / (8 x c) at most 1,000.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value (P2)
   * - scan flops
     - 8 x 7,683 (slices) + 7,791 (top)
     - 69,255
   * - chains a slice
     - 1.02 x 69,255 / 8,000 = 8.83, rounded up
     - 9
   * - chains
     - 8 x 9
     - 72
   * - mean chain
     - 69,255 / 72
     - 961.9 flops
   * - slice chain
     - 7,683 / 9 = 853.7
     - 853 to 854 flops
   * - top segment
     - 7,791 / 72 = 108.2
     - 108 to 109 flops
   * - chain
     - slice chain and top segment
     - 961 to 963 flops

The chains lie within 2% of the mean, 19 flops, and under 1,000. With 64 chains, eight a
slice, the mean would be 69,255 / 64 = 1,082 flops. P5 stitched 72 chains of 961 to 963
flops.

Each slice's nine chains are equal within one flop. Placement stitches each slice chain
through a strip of the slice in placement order. Once the slice's clock tree is built, the
flow stitches the chains again along it (``flow/fle_slice/scan_leaves.tcl``, on in
``flow/fle_slice/hold.mk`` since release 1.1): each chain takes every flop of one leaf
net, nearest neighbour first, before it moves to the next leaf, and changes leaf 285 times
in 7,683 flops instead of at almost every step, which takes most of the slice's hold cells
away (runs H2, H5 and R7). With this order the locked scan bench's capture reads unknown
bits from the macros' read-data registers (runs H5 and G6); with placement's order
(release 1.0.1) a capture after a load of ones reads them too (the fill probe of run G6).
Release 1.2 removes the unknown bits with the read-data bypass (section Read-data bypass).
The chain definitions handed over are those of the final layout. Top flops are dealt to
the chains in west-to-east placement order, so every chain gets the same share of the top,
and a segment may lie partly beside the slice to the west of its own. Putting the flops of
the west column and the decoder on slice 0's chains alone would lift those chains by about
an eighth of their count, and the decoder alone holds about 145 flops.

The scan ports run up to 1.35 mm between the west edge and the slices. The scan returns
are estimated and routed on M4 to M7, as ``rst_n`` is. The functional constraints hold
the scan inputs by case analysis, so a repair in func mode alone leaves their nets
unbuffered. Both levels are therefore repaired for design rules and timing under the func
and shift constraints together before detailed placement. In P5 that repair gave the
top's 72 scan inputs 405 repeaters, mostly in the north strip.

Read-data bypass
----------------

Release 1.2 changes the routed slice by an engineering change (ECO 1), so that a scan
capture reads no unknown bit and the logic in front of the macros is observed. Every
read-data register (``exact_data``, 128 bits, and ``range_data``, 64 bits, in each of the
five stages) loads its macro's output, and the kit's macros hold no defined word until one
is written. No scan pattern writes them, so a capture that opens a read-data register's
clock gate took an unknown into the chain (192 bits in the slice's run of the locked scan
bench, 1,408 in the block's, run G6), and the CRC, row and data logic in front of the 80
macros reached no scan flop.

Each SRAM wrapper gets a bypass select. With it low, ``read_data`` is the macro's output,
so lookups, commands and BIST are as before. With it high, ``read_data`` is the bypass word
of the macro's own inputs in the same cycle (interface, section Read-data bypass): the
write data with the row address, the enable and the write folded by exclusive-or into way
0's result bits 9:0 and into the range base bits 9:0. Each of the 10 control pins of a
macro thus reaches a read-data bit, and the folded bits reach the result bus through the
hit rules and the range sum.

The select is ``test_mode`` and a shift flag, one register a slice, set by ``scan_en`` and
cleared by the core reset, which wins. A select from ``test_mode`` alone would fail the
released bench, which resets the core in test mode and then checks lookups with
``scan_en`` low, pin for pin the capture state (design review, E1). The flag is not on a
chain. A scan load sets it at its first shift edge, it holds through the captures, and a
core reset in test mode clears it. It is the only new clock sink, beside the reset
synchronizers as the only registers off the chains. ``test_mode`` and ``scan_en`` were
slice pins under case analysis in every mode already, so no port, budget or constraint
changes, and the chains and the scan definitions stay as released.

The change is made as an ECO on release 1.1's routed slice (run R7). ``rtl/`` and ``tb/``
stay as frozen, and make still rebuilds release 1.1's databases byte for byte. The RTL
change (``eco/rtl.patch``) and the bench's added checks (``eco/tb.patch``) are applied by
``make eco1-source`` to a copy in the build folder, which the ECO levels synthesize and
simulate. The wrappers keep a level of their own in that synthesis, so that the fold reads
the macro's pin nets and is not merged into the CRC in front of it; flat, the copied cones
held 3,102 cells instead of 1,081. The ECO stage (``flow/eco1/``):

#. ``cones.py`` compares the patched netlist with R7's final netlist register by register
   and finds the registers whose fan-in reaches other registers, ports or macro outputs
   (the 960 read-data registers) and the new one (the flag). It copies their cones back to
   nets that the layout has: register and macro outputs, ports, named kit cells, and the
   signals in front of the macro pins. Those are taken ahead of the hold cells that drive
   the pins, which are too weak for the new loads. A fold gate stands beside the driver of
   its macro pin, and every other signal taken there, and every port, gets one buffer
   beside its driver or its first load (642 buffers), so that the macro's own input timing
   and the top's view of the slice pins stay as they were. A multiplexer stands beside its
   register.
#. The ECO stage (``tools/eco_change.tcl``) holds every start cell in place and unsized,
   buffers the new nets, places the new cells in free rows, routes only the nets that
   changed, and repairs setup and hold with every mode's constraints loaded at SS and FF
   (design review, E2), on extracted wires, then fills the rows again. On the routed wires,
   ``vt_swap.tcl`` gives the CRC cells on the fold's capture paths the SLVT flavour of the
   same cell (section Bypass timing).
#. The final stage writes the database, netlist and GDS. The block is release 1.1's top
   layout (run T8) unchanged, with the changed slice's GDS merged into its eight places.

Bypass timing
~~~~~~~~~~~~~

In func the multiplexer stands between the macro's output and the read-data register,
where release 1.1 had slack. In capture the new paths run from the key's CRC through the
fold and the multiplexer into ``exact_data`` bits 7:0, at 1 GHz as every capture path and
with no exception. The tree clocks the read-data registers' gated leaves ahead of the key
registers, for the macro's read (255 ps against 323 ps of insertion at SS in run K3), and
the CRC's last gate settles about 1,160 ps after the edge, so the fold missed by 180 ps
with the new cells buffered and placed (run K3). A later leaf for those 40 registers met
capture, but 67 ps of delay took the slice's clock spread from 54.7 ps to 104 ps, over the
core's skew target of 100 ps (run K4). The CRC cells on the fold's late paths take the
SLVT flavour of the same cell instead, which keeps each footprint, pin and wire: 430
cells, 350 of them R7's and the rest new, after which the worst capture path is the
select's, with 26 ps in hand by the flow's timer (run K5). The SLVT share stays far under
the target (section Threshold voltage mix).

BIST
----

The BIST scheduler in the west column starts the controllers of all slices. Each
controller tests its slice's 2 x ``STAGES`` = 10 macros in parallel. A run, as seen from
the TAP, is given in the interface, section BIST.

The BIST control runs east on two registers beside each slice (hold and start), so slice
k sees the scheduler's hold and start k + 1 cycles after the scheduler drives them. Each
slice's idle and done come back west, one register beside each slice, each ANDed with
the value from the slices to its east, so the scheduler sees the AND of all eight.

The scheduler works through a fixed sequence.

1. It waits for the synchronized start bit to rise. It arms only after it has seen the
   bit low since the last core reset and since the last run ended. The core reset makes
   the synchronized start bit read high, so a start bit left high across a core reset
   does not restart an aborted run, and software writes the start bit low and then high
   after done to start the next run.
2. It clears done and raises ``mbist_hold``. The top holds each slice's ``key_ready`` low
   while that slice sees the hold.
3. It waits until every slice reports ``mbist_idle``. A slice that sees the hold admits no
   lookup and no command, and reports idle only while the hold is seen and its cascade
   holds no lookup or command. Results already in an output FIFO may drain.
4. It pulses ``mbist_start``. Each controller clears its fail bits and runs.
5. It waits until every slice reports ``mbist_done``, then sets done and releases the
   hold. Lookups and commands held back are admitted after the run.

Each controller runs March C- on every macro, first with a solid background and then with
a checkerboard of alternating bits, inverted on odd rows. March C- makes 10 accesses to
each row, one access in a cycle, so a run takes 10 x 256 x 2 = 5,120 cycles, and a few
more for the pipelined compare and for the eight register stages out to slice 7 and back.
The testbench measures a run at 5,177 cycles (``test=bist``, commit b9431b0), far inside
the specification's 50,000. A controller sets a macro's fail bit on the first read that
differs from the expected word and keeps it.

The done flag crosses to tck through a two-flop synchronizer. When the synchronized done
rises, the TAP copies the fail map into a tck register, and it shows done one tck cycle
later, so ``MBIST_STATUS`` never pairs done with an older map. The fail map needs no
synchronizer of its own, since it does not change while done is high. A core reset clears
done and keeps the fail bits, which only the next start clears, so a capture that
overlaps a core reset never shows done with a cleared map.

Power grid and IR drop
----------------------

Slices have M1 rails and M5 and M6 straps, and present their M6 straps as supply pins.
Slice signals route on M2 to M6. The top routes signals up to M7, drops to the slices' M6
pins from M7 straps and carries power on M8 and M9, which carry nothing else. Bumps sit on
a 50 um grid starting 25 um from the die's south-west corner, with VDD and VSS
alternating in a checkerboard, and each feeds its rail's M9 straps inside a 16 um square
round it. Each rail therefore has one bump per 2 x 50 x 50 = 5,000 um2.

Static drop stays at or below 3% per rail at 1.25 times the full-rate random-key power.
Drop is proportional to current, so at the workload's own power it is 3 / 1.25 = 2.4%.
That is shared as 0.4% in the slice and 2.0% in the top, since the drops of the two
levels add. With one bump per rail in 5,000 um2, the top's share rests on M8 and M9, whose
strap widths are set from the first power figure to hold the top within 2.0%.

The specification takes 3 mW for each 256x128 macro and 2 mW for each 256x64 macro at
1 GHz. Where the Liberty view gives more, its figure stands. In the workload of run R4 the
views give 2.85 mW for the 256x64, which stands, and 2.850 mW for the 256x128. The
sign-off configuration adds the missing 0.150 mW to each 256x128 instance. A slice's
macros then take 5 x 3 + 5 x 2.85 = 29.25 mW, or 1.03 W/mm2 over the slice's
28,274.8 um2 (P6). With about 0.6 W/mm2 expected in the logic, a slice comes to about
1.6 W/mm2, or about 46 mW. At 0.7 V that is about 2.3 A/mm2, or about 12 mA for each bump
of a rail.

Every power and IR drop figure in this document rests on these macro figures and on the
macros' abstract views, so it is an estimate.

Threshold voltage mix
---------------------

SLVT cells are at most 35% of the cells of each level and of the whole block. P5 uses
1.5% SLVT cells in the slice and 3.0% in the top.

Implementation status
---------------------

Both levels are laid out on the floorplan of run P7 (P6's, with the rows set back from the
south and north die edges). Release 1.2 is the slice of run K5, release 1.1's slice R7 with
ECO 1 (section Read-data bypass), and the block of run T9, release 1.1's block T8 with K5's
slice in it. The results against the targets below, each with its run, are kept in the
README's table of targets, and the records of the runs in ``runs/``.

The testbench has twelve runs, named by their ``test`` plusarg: ``workload``,
``config``, ``backpressure``, ``r1_burst``, ``bist``, ``r2_bist_traffic``, ``r4_reset``,
``resets``, ``readback_starve``, ``reset_broadcast``, ``bist_slices`` and
``bist_fault``. The last plants one stuck read-data bit in one macro of every slice. Every
run also holds each macro's reads and writes to those that its lookups, commands and BIST
runs allow (run V3). All twelve pass in sign-off's bench check at both levels. Release
1.2's levels take the patched bench, whose ``resets`` run ends with the read-data bypass
phase (run V5).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Section
   * - core clock
     - 1.0 GHz
     - Clocks
   * - test clock
     - tck at 50 MHz, asynchronous to the core
     - Clocks
   * - scan shift
     - 100 MHz on the core tree
     - Scan
   * - modes
     - func, shift, capture, mbist and tap, each closed at SS (0.63 V, 100 C), with
       hold also closed at FF
     - Modes
   * - uncertainty
     - 30 ps for setup, 8 ps for hold
     - Modes
   * - port budgets
     - the integration notes, section Port budgets
     - Ports
   * - outline
     - about 7:1, key buses on the south edge, results on the north edge, clock, test
       and TAP on the west edge
     - Block floorplan
   * - slice utilization
     - 53% at the floorplan
     - Slice floorplan
   * - top channels
     - at most 12 um
     - Block floorplan
   * - layers
     - slices route to M6, the top to M7, and M8 and M9 carry power
     - Power grid and IR drop
   * - threshold voltage mix
     - SLVT at most 35% of cells
     - Threshold voltage mix
   * - skew within the core domain
     - 100 ps
     - Clocks
   * - IR drop
     - at most 3% per rail at 1.25 times the full-rate random-key power, with bumps at
       50 um pitch over the whole block
     - Power grid and IR drop
   * - scan chains
     - none over 1,000 flops, all within 2% of the mean length
     - Scan
   * - latency
     - key in to result out in at most 21 cycles without contention, with the compare,
       way select and next key selection in one cycle
     - Lookup pipeline
   * - throughput
     - one lookup per cycle in every slice
     - Output FIFO and credits
   * - test
     - a shift through every chain at 100 MHz and one BIST run that passes on all 80
       macros in under 50,000 cycles, both on the final netlists
     - Scan, BIST
