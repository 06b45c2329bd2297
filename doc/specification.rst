Pakse-FLE specification
=======================

Pakse-FLE is the filter lookup engine of a 32-port 400GbE packet broker, built in ASAP7
with a 1.0 GHz core clock. Management software compiles each capture filter into a
cascade of table lookups, and the engine performs the lookups. The chip holds four
engines. Each engine is the block ``fle``, a row of eight identical slices ``fle_slice``,
one for each port, with a thin top level around them. The slice is the hardened partition
and is placed eight times. The block holds about 213,000 placed cells and 64 SRAM macros,
planned as 25,000 cells in each slice and 13,000 in the top.

What is seen at the ports and registers is given in the interface.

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
instantiated without parameter overrides. It is planned at four and allowed from three to
five. It is set once, after the first synthesis, to the value whose total cell count
comes nearest 213,000. The macro count (2 x ``STAGES``), the result width and the fail
map follow from it. Five stages widen the result vector to 80 bits and change the action
stage's interface, so five is chosen only if four stages fall short of the cell estimate
by more than one stage's worth.

Top
~~~

The top holds the logic that the slices share or that faces the chip:

- the key and result retiming registers of every slice,
- the configuration decoder, which turns configuration packets from slice 0's key bus
  into commands for every slice,
- the IEEE 1149.1 TAP and its data registers,
- the memory BIST scheduler,
- the top's reset synchronizer and the scan port buffers.

Lookup pipeline
---------------

The four key selectors sit at the slice input. Each stage has three field selects, A, B
and C. All twelve fields are selected in one cycle, right after the slice input register,
and from there only the selected fields travel with the lookup, delayed to the cycle in
which their stage needs them. The wide header vector therefore ends in the south band of
the slice and never runs past the macros.

Each stage then works in three cycles.

1. The key register holds {A, B, previous result}. The CRC-8 of the key gives the row of
   the exact-match table and the upper byte of field C the row of the range table. Both
   addresses go to their macros in this cycle.
2. Both macros are read, and the read data is registered at the end of the cycle.
3. The registered ways are compared with the key, the hitting way is selected, the stage
   result is chosen and the next stage's key register is loaded.

The third cycle is the compare-to-key path on which the cascade depends. The
specification requires it in one cycle, so it is not pipelined apart. Its estimate before
synthesis is about 0.8 ns at SS with derates.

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
     - twelve fields, stage 0 key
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

This gives 17 cycles at four stages and 20 at five, against the specification's bound of
21 cycles without contention. The slice alone accounts for 3 x ``STAGES`` + 3 of them.
The observed latency is stated in the interface, section Lookups.

The row layouts of both tables, the key, the CRC, the hit rules and the result vector are
given in the interface, section Lookups.

Output FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

The slice has no global stall. It admits a lookup into the cascade only while it holds a
credit for a place in its output FIFO, so back-pressure from the action stage never
stops a lookup already admitted. A credit is taken when a lookup or a read enters the
cascade, in its key-select cycle, and is returned when its result leaves the slice's
result port. The return is registered once, because the FIFO stands at the east end of
the slice and the admission logic at the west end of the south band. The credit count is
itself a register, which admission reads in the cycle before it spends a credit.

The credit loop at ``STAGES`` = 4:

.. list-table::
   :header-rows: 1

   * - Part of the loop
     - Cycles
   * - key select, in which the credit is taken
     - 1
   * - cascade
     - 3 x ``STAGES`` = 12
   * - slice output register, from which the result leaves the port
     - 1
   * - credit return register
     - 1
   * - credit count, read by admission
     - 1
   * - total
     - 3 x ``STAGES`` + 4 = 16

A credit spent at one clock edge can be spent again 16 edges later. To take a lookup at
every edge with ``res_ready`` held high, the slice therefore needs 16 credits, and the
output FIFO holds 3 x ``STAGES`` + 4 = 16 results, the result register at its head
included. Any register that the RTL adds to this loop adds one entry. The top's result
skid register absorbs the beat in flight when ``res_ready`` falls, so the FIFO needs no
entry for it.

Configuration
-------------

Configuration packets arrive on slice 0's key bus (the interface, section Configuration
packets). The top diverts each packet to the configuration decoder in the west column,
and slice 0 sees an idle slot in its place. The decoder takes packets into a two-entry
input buffer and turns each into one command, a write or read of one exact-match row, one
range row or the field selects of one stage. It broadcasts the command east on a bus in
the south strip with one register stage beside each slice, so slice k sees it k + 1
cycles after issue. Each slice queues up to two commands.

The decoder holds two credits for each slice's queue. It spends one credit of every slice
on each command and issues only while every slice has one left. A slice pulses
``cfg_applied`` as a command leaves its queue, and the pulse is registered westward in
the south strip, again one register beside each slice, back to the decoder, where it
returns one credit. No command can therefore reach a full queue, however long the bus is.
The round trip to an idle slice 7 is about 19 cycles (eight registers each way, the
queue, the slot and the credit count), so two credits carry about two commands in that
time. ``key_ready[0]`` is low only while the decoder's buffer is full, so a burst of
packets slows slice 0's key bus to the rate at which every slice applies commands.

A slice applies the command at the head of its queue in its next idle input slot, and the
command then travels down the cascade in that slot. A table write is performed in the
cycle in which a lookup in that slot would have read the macro, and a field-select write
in the slot's key-select cycle. Lookups admitted before the slot therefore see the old
contents and those admitted after it see the new ones.

A counter at the head of each queue counts the cycles that the command has waited. After
16 cycles the slice stops admitting lookups until the command has its slot and, for a
read, the next output credit as well. A slice at full rate then applies about one command
in 17 cycles. Stopping admission is needed for reads. Under steady result back-pressure,
every returned output credit would otherwise go to a waiting lookup, and a read, which
needs a slot and a credit in the same cycle, could wait forever, with every later command
on every slice behind it.

Reads are executed by slice 0 alone, whose ``cfg_readback_en`` is tied high at the top
while the others' are tied low. A read takes an output credit like a lookup, rides slice
0's cascade and returns 64 bits of the row with the packet's tag. Slices 1 to 7 drop a
read that reaches the head of their queues and pulse ``cfg_applied`` for it.

Each slice applies a command in its own slot, so slices change their tables at different
times. The last is slice 7 under full-rate traffic. Its slot enters key select about 30
cycles after the packet was taken, made up of about 3 cycles through the top's retiming
and decoder, 8 broadcast registers, one cycle into the queue, 16 cycles at the head and 2
until the slot is made. The write reaches stage 3's macro about 11 cycles later, about 41
cycles after the packet. The 48-cycle window of the interface, section Commands and
ordering, covers both with room for the RTL's own register count. The same window names
the rows that a core reset leaves undefined (the interface, section Resets), because a
reset empties the queues and the broadcast bus and so cuts a command off in some slices
only.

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

The first floorplan is derived from the size estimates and is redone from the first
synthesis.

Slice floorplan
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 4 x (16.72 x 84 + 16.72 x 42)
     - 8,427 um2
   * - cell area
     - 25,000 cells at about 0.136 um2
     - about 3,400 um2
   * - core area at 53%
     - (8,427 + 3,400) / 0.53
     - about 22,300 um2
   * - height
     - 20 (south band) + 84 + 42 (macro column) + 8 (north band)
     - 154 um
   * - width
     - at least 22,300 / 154 = 145
     - 146 um
   * - logic channel
     - (146 - 4 x 16.72) / 4
     - 19.8 um
   * - utilization
     - (8,427 + 3,400) / (146 x 154)
     - 52.6%

The four stages stand west to east in cascade order. Each stage is one column with its
256x128 macro above its 256x64 macro, 126 um tall, with the macro pins facing west into
the stage's own logic channel. A macro halo takes part of the 19.8 um, which leaves about
19 um of rows in each channel. Results move east over the macro columns on M5 and M6. The
slice input register, the key selectors and the field delay lines fill the south band of
20 um. No logic channel may be narrower than the rows that still get taps.

The output FIFO stands in stage 3's channel. Its 15 entries behind the result register
hold 80 bits each (the result vector and the tag), 1,200 scan flops of 0.36 um2, or about
520 um2 with the read mux, against 19 x 126 = 2,394 um2 of channel. The result register,
about 81 flops or 30 um2, stands in the north band at the east end. The band over
stage 3 offers 8 x 36.5 = 292 um2, enough for the register but not for the FIFO.

Pins are placed from the data flow:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - south
     - key bus (256 + 16 + 2), command bus and ``cfg_*`` (162), ``clk`` at the middle,
       ``rst_n`` beside it
     - 438
   * - north
     - result bus (64 + 16 + 2), above the result register
     - 82
   * - north, west end
     - scan (2 + 7 + 7) and BIST (4 + 8)
     - 28

At the 48 nm pitch of M5, the south edge has 146 / 0.048 = 3,041 tracks, so its pins
take about one track in seven.

Block floorplan
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - width
     - 12 (west column) + 8 x (4 + 146)
     - 1,212 um
   * - height
     - 10 (south strip) + 154 + 8 (north strip)
     - 172 um
   * - aspect ratio
     - 1,212 / 172
     - 7.0:1
   * - area
     - 1,212 x 172
     - 208,464 um2
   * - slice k
     - lower left corner at (16 + 150 x k, 10)
     -

Each slice has a 4 um channel on its west side, so slice 7 ends at the east edge. The
12 um west column holds the clock entry, the reset synchronizer, the TAP, the
configuration decoder, the BIST scheduler and the scan port buffers. The 10 um south strip
holds the key retiming, the command bus and the ``cfg_applied`` return. The 8 um north
strip holds the result retiming, the scan routes and the BIST control and status. No top
channel is over 12 um.

The block's key pins lie on its south edge directly below each slice's key pins, and its
result pins on its north edge directly above each slice's result pins. Clock, reset, scan
and TAP pins are on the west edge.

Ports
-----

Every key and result port of the block is registered in the top, in the strip beside its
slice, and every output is driven from a register (the interface, section Ports of the
block). Port budgets are counted from the mean clock arrival at these port registers, as
sign-off measures them, not from the ``clk`` port. The insertion delay from the ``clk``
port to the port registers is outside the budgets and is handed over as a budget of its
own (section Clocks). The budget of each port is given in the integration notes, section
Port budgets.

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

``clk`` enters at the west edge and runs in the south strip to the middle of the block,
then down a binary tree of equal branches to the clock pins of the eight slices. The
slice clock pins are at x = 89 + 150 x k, so the root is at x = 614 and the branches are
300, 150 and 75 um long. The top's registers hang on the branch nearest them and are
balanced to the same insertion delay as the slice registers, and the west column's hang
on the slice 0 branch. Skew within the core domain stays within 100 ps, measured flat.
The macros' clock pins may be clocked up to 60 ps ahead of the flops that feed them,
inside those 100 ps, to cover most of their 50 ps hold requirement. ``tck`` runs only in
the west column.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of ``clk`` from the port to the registers is a budget for each corner.
It is measured after clock tree synthesis and handed to the parser, the action stage and
chip clock integration in the integration notes, section Clock insertion delay. Before
the tree is built it is estimated at SS as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Length
     - Delay at SS
   * - west edge to the root, in the south strip
     - about 600 um
     - about 210 ps
   * - branches, 300 + 150 + 75
     - 525 um
     - about 185 ps
   * - slice tree
     -
     - about 100 ps
   * - total
     - about 1,125 um
     - about 500 ps

The wire is taken at about 0.35 ps/um with repeaters at SS. Because port budgets are
counted from the clock arrival at the port registers, the chip's clock tree must deliver
``clk`` to the block's port earlier than to the neighbours' registers by this insertion
delay, at each corner. If it does not, the block's port registers are clocked about
500 ps after the neighbours' at SS. The key bus then gains that time for setup and loses
it for hold, so the parser would need about 500 ps of minimum delay on every key bit. The
result bus loses it for setup, which is more than the action stage's share of the cycle.

Resets
------

Each clock domain has its own reset. Only control state is reset. Core registers use
synchronous resets, because no ASAP7 scan flop has an asynchronous one, and the reset
synchronizers are the only core flops with an asynchronous clear. The reset behaviour seen
at the ports and the minimum lengths are given in the interface, section Resets.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously. It clears the flops of every reset synchronizer at
once, so the reset reaches the logic without waiting for a clock, and every control
register behind a synchronizer clears on the next rising edge of clk. The clock must
therefore run while ``rst_n`` is low. Release is synchronous. A slice leaves reset two clk
edges after ``rst_n`` rises and the top four, so the top, which drives every input of every
slice, is released last. The difference of two edges also covers the distribution delay
of ``rst_n`` to the far slices, which is under one cycle. ``test_mode`` bypasses the
synchronizers, so in scan test the registers see ``rst_n`` itself.

The minimum length of four clk cycles follows from what the reset must clear:

- every control register, including valid bits, credit counts, queue and FIFO pointers
  and the BIST state, needs one clk edge with reset asserted,
- the command bus, the ``cfg_applied`` return and the decoder's credit counts must clear
  on common edges at both ends, which asynchronous assertion gives,
- the top must leave reset after every slice, which takes the top's four-stage
  synchronizer,
- in test mode, where the synchronizers are bypassed, the pulse on ``rst_n`` is the whole
  reset that the registers see.

Four cycles is the depth of the top's synchronizer. Held that long, ``rst_n`` gives the
block in test mode the same four edges of reset that the top gets after release in
functional mode, so the same pipelines are cleared in both.

A core reset alone leaves the TAP, its instruction register, ``MBIST_CTRL`` and the TAP's
copy of the fail map as they are. It keeps the tables, the field selects and the slices'
fail bits, aborts a BIST run and clears the done flag. After the top leaves reset,
``key_ready`` rises at the next clk edge, and a key beat offered in that cycle is taken.

TAP reset
~~~~~~~~~

``trst_n`` clears the TAP's registers asynchronously. It must be held for at least one
tck period, so that every TAP register with a synchronous reset also sees a rising edge
of tck. ``trst_n`` is timed against tck like the other TAP inputs, so its release is seen
at a known edge, and the first rising edge of tck after it samples ``tms`` normally.

A TAP reset alone leaves the core running. Lookups, configuration and a BIST run go on.
``MBIST_CTRL`` returns to zero, which the scheduler sees as a low start bit, so it is armed
for the next run. The TAP reset also clears the TAP's synchronized done flag and its copy
of the fail map. If the core's done flag is high, the TAP sees it rise again two tck
cycles later and samples the map anew, long before any instruction can reach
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
``scan_out`` must settle by 10 - 4.5 - 0.03 = 5.47 ns, which the 0.36 to 0.66 ns of
repeated wire from slices 5 to 7 at SS would miss. Further lockup latches sit wherever a
chain passes between branches of the top's tree.

The chain count follows from the flop count F of the block. Every slice gets the same
number c of chains, the longest chain may be 2% over the mean, and no chain may exceed
1,000 flops, so c is the smallest whole number with 1.02 x F / (8 x c) at most 1,000. The
plan's estimate, until the first synthesis gives the count, is F of about 51,200 flops
(a mean chain of about 915). That gives 1.02 x 51,200 / 8,000 = 6.5, so c = 7 and 56
chains. With 48 chains the mean would be about 1,070 flops.

Each slice's seven chains are equal within one flop. Top flops are dealt to the chains in
west-to-east placement order, F_top / 56 to each, so every chain gets the same share of
the top, and a segment may lie partly beside the slice to the west of its own. Chains are
then equal within two flops, against the 2% of about 18 flops. Putting the west column's
flops on slice 0's chains alone would lift those chains by about an eighth of the west
column's count, and the decoder alone holds about 145 flops.

BIST
----

The BIST scheduler in the west column starts the controllers of all slices at once. Each
controller tests its slice's 2 x ``STAGES`` macros in parallel. A run, as seen from the
TAP, is given in the interface, section BIST.

The scheduler works through a fixed sequence.

1. It waits for the synchronized start bit to rise. It arms only after it has seen the
   bit low, and the core reset sets the synchronized start bit to one, so a start bit left
   high across a core reset does not restart an aborted run.
2. It clears done and raises ``mbist_hold`` on every slice.
3. It waits until every slice reports ``mbist_idle``. A slice that sees the hold admits no
   lookup and no command, holds ``key_ready`` low, and reports idle only while the hold
   is seen and its cascade holds no lookup or command. Results already in an output FIFO
   may drain.
4. It pulses ``mbist_start``. Each controller clears its fail bits and runs.
5. It waits until every slice reports ``mbist_done``, then sets done and releases the
   hold. Lookups and commands held back are admitted after the run.

Each controller runs March C- on every macro, first with a solid background and then with
a checkerboard of alternating bits, inverted on odd rows. March C- makes 10 accesses to
each row, one access in a cycle, so a run takes 10 x 256 x 2 = 5,120 cycles. With the
hold, the drain of the cascade and the crossings, a run takes about 5,200 cycles, far
inside the specification's 50,000. A controller sets a macro's fail bit on the first read
that differs from the expected word and keeps it.

The done flag crosses to tck through a two-flop synchronizer. When the synchronized done
rises, the TAP copies the fail map into a tck register, so ``MBIST_STATUS`` shows a map
that was stable for the whole capture. The fail map needs no synchronizer of its own,
since it does not change while done is high. A core reset clears done and keeps the fail
bits, which only the next start clears, so a capture that overlaps a core reset never
shows done with a cleared map.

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
1 GHz. Where the Liberty view gives more, its figure stands. The view charges 1.345 pJ on
every clock edge and 129 uW of leakage to either macro, about 2.8 mW at 1 GHz, so the
256x128 is taken at 3 mW and the 256x64 at 2.8 mW. A slice's macros then take
4 x 3 + 4 x 2.8 = 23.2 mW, or 1.03 W/mm2 over the slice's 22,484 um2. With about
0.6 W/mm2 expected in the logic, a slice comes to about 1.6 W/mm2. At 0.7 V that is about
2.3 A/mm2, or about 11 mA for each bump of a rail. All these figures are estimates until
the power of the workload run is analysed.

Threshold voltage mix
---------------------

SLVT cells are at most 35% of the cells of each level and of the whole block.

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
     - Floorplan
   * - slice utilization
     - 53%
     - Floorplan
   * - top channels
     - at most 12 um
     - Floorplan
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
     - a shift through every chain at 100 MHz and one BIST run that passes on all 64
       macros in under 50,000 cycles, both on the final netlists
     - Scan, BIST
