Pakse-FLE interface
===================

This manual gives what is seen at the ports and registers of the block ``fle`` and of its
slice ``fle_slice``. Port timing is in the integration notes, section Port budgets.
``STAGES`` is a constant of the package ``fle_pkg`` (5 in this design), ``RW`` is max(64,
16 x ``STAGES``) (80), ``MACROS`` is 2 x ``STAGES`` (10 a slice) and ``CHAINS`` is the
number of scan chains (72, nine a slice). Figures below are given for five stages.

Ports of the block
------------------

Slice k of the eight takes bits ``[k*W +: W]`` of each bus, where W is the width given for
one slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width (one slice)
     - Clock
     - Function
   * - ``key_valid``
     - in
     - 8 (1)
     - clk
     - key beat offered by the parser
   * - ``key_header``
     - in
     - 2048 (256)
     - clk
     - header vector
   * - ``key_tag``
     - in
     - 128 (16)
     - clk
     - packet tag, returned with the result
   * - ``key_ready``
     - out
     - 8 (1)
     - clk
     - key beat can be taken
   * - ``res_valid``
     - out
     - 8 (1)
     - clk
     - result beat offered to the action stage
   * - ``res_vector``
     - out
     - 640 (``RW``)
     - clk
     - result vector, or 64 bits of read-back data
   * - ``res_tag``
     - out
     - 128 (16)
     - clk
     - tag of the key beat or configuration packet
   * - ``res_ready``
     - in
     - 8 (1)
     - clk
     - result beat can be taken
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable; from release 1.2 its first rising clk edge high also sets each
       slice's bypass flag (section Read-data bypass)
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; bypasses the reset synchronizers and, from release 1.2, selects the
       read-data bypass while the bypass flag is set; it changes only between patterns,
       with the block idle, and changes no register
   * - ``scan_in``
     - in
     - ``CHAINS``
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``CHAINS``
     - clk
     - scan chain outputs
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz at most, asynchronous to clk
   * - ``tms``
     - in
     - 1
     - tck
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - tck
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, driven after the falling edge of tck
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low

Both streams use valid and ready. A beat is transferred in each cycle in which valid and
ready are both high at the port. The sender may raise valid without waiting for ready and
may drop it without a transfer. Every output (``key_ready``, ``res_valid``,
``res_vector``, ``res_tag``) is driven from a register, and ``key_ready`` and
``res_valid`` are also gated by the synchronized core reset, so they fall as soon as
``rst_n`` reaches the reset synchronizers, without waiting for a clock edge. The action
stage must not make ``res_ready`` depend on ``res_valid`` in the same cycle.

Ports of the slice
------------------

The slice has one slice's share of the key and result ports, with the same protocol, and
the ports below. All are in the clk domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and core reset
   * - ``cfg_valid``
     - in
     - 1
     - a command is on the command bus this cycle
   * - ``cfg_read``
     - in
     - 1
     - the command is a read
   * - ``cfg_table``
     - in
     - 2
     - 0 exact-match row, 1 range row, 2 field selects
   * - ``cfg_stage``
     - in
     - 3
     - stage, 0 to ``STAGES`` - 1
   * - ``cfg_row``
     - in
     - 8
     - table row
   * - ``cfg_way``
     - in
     - 1
     - way returned by an exact-match read
   * - ``cfg_data``
     - in
     - 128
     - write data, laid out as in the table row
   * - ``cfg_tag``
     - in
     - 16
     - tag returned with read-back data
   * - ``cfg_readback_en``
     - in
     - 1
     - the slice executes reads (tied high on slice 0 only)
   * - ``cfg_applied``
     - out
     - 1
     - one-cycle pulse as a command leaves the slice's queue
   * - ``mbist_hold``
     - in
     - 1
     - stops admission of lookups and commands
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse that starts a BIST run
   * - ``mbist_idle``
     - out
     - 1
     - hold is seen and the cascade holds no lookup or command
   * - ``mbist_done``
     - out
     - 1
     - the last run has ended
   * - ``mbist_fail``
     - out
     - 2 x ``STAGES``
     - a fail bit for each macro of the last run
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the block
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - the slice's scan chains

Lookups
-------

A key beat carries a 256-bit header and a 16-bit tag. Each stage s has three field selects
A, B and C, each a 5-bit byte offset. A field at offset o is header bits ``[8*o+15:8*o]``.
Offset 31 gives ``{8'h00, header[255:248]}``.

Stage s forms the 48-bit key {A, B, P}, with A in bits 47:32 and P the result of stage
s - 1, or 16'h0000 at stage 0. The exact-match row is the CRC-8 of the key, with the
polynomial x^8 + x^2 + x + 1 (8'h07), initial value 0, no reflection and no final
inversion, taken over key bit 47 first. The range row is bits 15:8 of field C.

.. list-table:: Table rows
   :header-rows: 1

   * - Table
     - Bits
     - Contents
   * - exact match, 128 bits
     - 127:64
     - way 1, laid out as way 0
   * -
     - 63:16
     - way 0 key
   * -
     - 15:0
     - way 0 result; 16'hFFFF marks the way empty
   * - range, 64 bits
     - 63:48
     - base
   * -
     - 47:32, 31:16, 15:0
     - bound2, bound1, bound0
   * - field selects, 15 bits
     - 14:10, 9:5, 4:0
     - C, B, A

A way hits when its key equals the stage key and its result is not 16'hFFFF. When both
ways hit, way 0 wins. The range result is base plus the number of bounds that are at most
field C, modulo 2^16. The stage result is the hitting way's result, or the range result
when no way hits.

The result vector holds the result of stage s in bits ``[16*s +: 16]``. Bits above
``16*STAGES`` are zero. Results leave a slice in the order in which their key beats were
taken. With ``res_ready`` held high, a slice takes a key beat in every cycle, and a result
appears 3 x ``STAGES`` + 5 cycles after its key beat was taken at the block's port (20 at
five stages). The slice alone adds 3 x ``STAGES`` + 3 cycles.

Configuration packets
---------------------

A key beat on slice 0 whose header bits 255:248 are 8'hFF is a configuration packet. It is
taken from slice 0's key bus like a lookup, is not looked up, and becomes one command for
every slice. On slices 1 to 7 the value 8'hFF is an ordinary lookup.

.. list-table:: Configuration packet
   :header-rows: 1

   * - Header bits
     - Field
     - Values
   * - 255:248
     - type
     - 8'hFF
   * - 247:246
     - operation
     - 0 write, 1 read, 2 and 3 reserved
   * - 245:244
     - table
     - 0 exact match, 1 range, 2 field selects, 3 reserved
   * - 243:240
     - stage
     - 0 to ``STAGES`` - 1
   * - 239:232
     - row
     - 0 to 255, ignored for field selects
   * - 231
     - way
     - exact-match read only
   * - 230:128
     - unused
     - ignored
   * - 127:0
     - data
     - a whole row as laid out above, in the low bits for range rows and field selects

A packet with a reserved operation or table, or a stage of ``STAGES`` or more, is taken
and dropped. It writes nothing and returns nothing.

A write replaces a whole row (both ways of an exact-match row) or all three field selects
of one stage. A read returns 64 bits on slice 0's result bus, with the packet's tag, in
``res_vector[63:0]``: the named way of an exact-match row, the range row, or the field
selects in bits 14:0 with zeros above. The bits above 63 are zero. The action stage tells
read-back data from lookup results by the tags that software chooses.

Commands and ordering
---------------------

The decoder takes packets into a two-entry buffer and issues one command at a time on the
command bus, which has one register stage at each slice. It holds two credits for each
slice's two-entry command queue, spends one of each on every command, and issues only
while every slice has a credit. A slice returns a credit with each ``cfg_applied`` pulse.
``key_ready[0]`` is low while the decoder's buffer is full and, as on every slice, while
slice 0 can take no lookup (result back-pressure, the BIST hold, reset), so back-pressure
on slice 0's results also holds back configuration packets.

A slice applies the command at the head of its queue in its next idle input slot, a cycle
in which it admits no lookup. A read also needs an output credit. A command that has
waited 16 cycles at the head stops the admission of lookups until it is applied. The
command then travels down the cascade in that slot. A table write is performed in the
cycle in which a lookup in that slot would have read the macro, and a field-select write
in the slot's key-select cycle. A slice that does not execute reads drops a read at the
head of its queue and pulses ``cfg_applied``.

The outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a command against lookups in flight on the same slice
     - lookups admitted to the cascade before the command's slot see the old contents, and
       those admitted after it see the new ones
   * - a command against lookups taken before the packet
     - old contents, except for a lookup still waiting in the slice's input buffer for an
       output credit when the command reaches the slice, which may see either
   * - the same, as seen at the ports
     - free for lookups taken before the packet's window ends, and the new contents from
       then on (the window is defined below the table)
   * - commands against each other
     - applied in packet order in every slice
   * - a read-back behind a write
     - returns the written data
   * - a read-back under result back-pressure
     - the read waits for an output credit, and completes within 16 cycles plus the
       time for one result to leave slice 0
   * - two ways hitting
     - way 0 wins
   * - BIST against traffic
     - lookups and commands admitted before the hold complete against the old contents;
       those held back are admitted after the run, against undefined contents
   * - a core reset against a TAP capture of MBIST_STATUS
     - the capture shows the done flag and fail map of the last completed run, or done
       low; never done with a map cleared by the reset

A packet's window ends at the latest of these times, in clk cycles, counting only packets
taken since the last core reset: 48 cycles after the packet was taken, 24 cycles after the
window of the packet before it ended, and 24 cycles after the read-back of every earlier
read packet was taken on slice 0's result bus. A window therefore stays open while an
earlier read-back is outstanding. Where the hold of a BIST run begins before that time,
the window ends no earlier than 48 cycles after the hold's release (``key_ready[0]`` high
again). The same window names the rows that a core reset can leave undefined (section
Resets).

Resets
------

``rst_n`` is asserted asynchronously and released through a reset synchronizer of two
stages in each slice, and through synchronizers of four stages in the top, one in the west
column and one beside each slice for that slice's strip registers. The top therefore
leaves reset after every slice, provided ``rst_n`` reaches every synchronizer within one
clk cycle. Slice 0's key path stays in reset while either its strip or the west column is.
``test_mode`` bypasses the synchronizers. A core reset empties every pipeline, queue,
buffer and FIFO, returns every credit, aborts a BIST run and clears the done flag. It
keeps the tables, the field selects and the BIST fail map. A run that a core reset aborts
leaves every row and field select undefined, as a completed run does. While the core is in reset,
``key_ready`` and ``res_valid`` are low, from the time ``rst_n`` reaches the
synchronizers. The core reset must be held low for at least four clk cycles.

Any row or field select named by a configuration packet whose window (section Commands
and ordering) had not ended when ``rst_n`` fell, or that was still waiting in the decoder,
is undefined in every slice after the reset and must be rewritten, whatever a read-back
shows. Slices may then hold different rows, slice 0 the new one and others the old one or
the other way round.

``trst_n`` resets the TAP controller to Test-Logic-Reset, the instruction register to
IDCODE, the MBIST_CTRL register to zero and the TAP's copy of MBIST_STATUS to zero. It
leaves the core running and does not abort a BIST run. It must be held low for at least
one tck period. Five tck cycles with ``tms`` high reach Test-Logic-Reset as well and reset
the instruction and MBIST_CTRL, but keep the copy of MBIST_STATUS. Section TAP gives each
field under both resets.

TAP
---

The TAP is an IEEE 1149.1 controller in the tck domain, with a 4-bit instruction register
and four data registers that share one 81-bit shift register. Instruction and data
registers shift least significant bit first, from ``tdi`` towards ``tdo``, and ``tdi``
enters at the selected register's last bit. ``tdo`` changes on the falling edge of tck in
Shift-IR and Shift-DR and holds its last bit in every other state, since the block has no
output enable for it. The instruction register and ``MBIST_CTRL`` update on the falling
edge of tck in Update-IR and Update-DR.

.. list-table:: Instruction register
   :header-rows: 1

   * - Item
     - Value
   * - length
     - 4 bits
   * - captured in Capture-IR
     - 4'b0001
   * - instruction after ``trst_n`` or Test-Logic-Reset
     - IDCODE

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Captured in Capture-DR
     - Update-DR
   * - 4'b0001
     - IDCODE
     - device identification
     - 32
     - 32'h1F1E_0001
     - none
   * - 4'b0010
     - MBIST_CTRL
     - BIST start
     - 1
     - the current start bit
     - loads the start bit
   * - 4'b0011
     - MBIST_STATUS
     - BIST done and fail map
     - 81
     - done and the TAP's copy of the fail map
     - none, read-only
   * - 4'b1111
     - BYPASS
     - bypass
     - 1
     - 0
     - none
   * - 4'b0000, 4'b0100 to 4'b1110
     - BYPASS
     - bypass
     - 1
     - 0
     - none

.. list-table:: IDCODE, 32'h1F1E_0001
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 4'h1
   * - 27:12
     - part number
     - 16'hF1E0
   * - 11:1
     - manufacturer
     - 11'h000, set at chip integration
   * - 0
     - fixed
     - 1

.. list-table:: MBIST_CTRL, 1 bit
   :header-rows: 1

   * - Bit
     - Field
     - Function
   * - 0
     - start
     - a run starts on its rise, once the scheduler has seen it low (section BIST)

.. list-table:: MBIST_STATUS, 81 bits
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - done
     - set when a run ends, cleared when the next one starts and by a core reset
   * - 80:1
     - fail map
     - bit 10k + m + 1 is set when macro m of slice k failed in the last completed run

Macro m of each slice is the exact-match macro of stage m / 2 when m is even and the range
macro of that stage when m is odd. In slice k they are
``g_slice[k].u_slice.g_stage[s].u_stage.u_exact`` (256 x 128) and ``.u_range`` (256 x 64).

.. list-table:: Fail map: MBIST_STATUS bit of each macro
   :header-rows: 1
   :stub-columns: 1

   * - Slice
     - stage 0 exact
     - stage 0 range
     - stage 1 exact
     - stage 1 range
     - stage 2 exact
     - stage 2 range
     - stage 3 exact
     - stage 3 range
     - stage 4 exact
     - stage 4 range
   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - 1
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - 2
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
   * - 3
     - 31
     - 32
     - 33
     - 34
     - 35
     - 36
     - 37
     - 38
     - 39
     - 40
   * - 4
     - 41
     - 42
     - 43
     - 44
     - 45
     - 46
     - 47
     - 48
     - 49
     - 50
   * - 5
     - 51
     - 52
     - 53
     - 54
     - 55
     - 56
     - 57
     - 58
     - 59
     - 60
   * - 6
     - 61
     - 62
     - 63
     - 64
     - 65
     - 66
     - 67
     - 68
     - 69
     - 70
   * - 7
     - 71
     - 72
     - 73
     - 74
     - 75
     - 76
     - 77
     - 78
     - 79
     - 80

A scan of the instruction register from Run-Test/Idle back to Run-Test/Idle takes 10 tck
cycles, and a scan of a data register of length L takes L + 5: Select-DR-Scan,
Capture-DR, Shift-DR for L cycles, Exit1-DR, Update-DR and Run-Test/Idle, with the last
shift bit given with ``tms`` high.

.. list-table::
   :header-rows: 1

   * - Scan
     - tck cycles
     - At 50 MHz
   * - instruction
     - 10
     - 200 ns
   * - IDCODE
     - 37
     - 740 ns
   * - MBIST_CTRL
     - 6
     - 120 ns
   * - MBIST_STATUS
     - 86
     - 1,720 ns

Resets of the TAP fields
~~~~~~~~~~~~~~~~~~~~~~~~

``trst_n`` clears the TAP asynchronously, except for the two stages of the done
synchronizer, which it clears on the tck edges while it is low. Test-Logic-Reset reached
with ``tms`` high clears the instruction and the start bit on the falling edge of tck and
keeps the TAP's status copy. The TAP has no core reset, so ``rst_n`` reaches its fields only
through the done flag that the core sends.

.. list-table::
   :header-rows: 1

   * - Field
     - Core reset (``rst_n``)
     - TAP reset (``trst_n``)
     - Test-Logic-Reset through ``tms``
   * - controller state
     - kept
     - Test-Logic-Reset
     - Test-Logic-Reset
   * - instruction
     - kept
     - IDCODE
     - IDCODE
   * - instruction shift stage
     - kept
     - 4'b0001
     - kept, loaded at Capture-IR
   * - MBIST_CTRL start
     - kept, but the scheduler's synchronized copy reads high until it has seen the bit low
     - 0
     - 0
   * - MBIST_STATUS done
     - the core's done clears at the next clk edge, and the TAP's copy falls at most three
       tck cycles later
     - 0, then taken again from a high core done after two tck cycles and shown one tck
       cycle later
     - kept
   * - MBIST_STATUS fail map
     - kept, in the TAP and in the slices
     - TAP copy 0, taken again from the slices when the synchronized done rises
     - kept
   * - data shift register
     - kept
     - kept, loaded at every Capture-DR
     - kept
   * - ``tdo``
     - kept
     - 0
     - kept

At power-up a TAP reset through ``tms`` alone leaves the TAP's copy of the fail map
undefined until the first run ends. The done bit follows the core within three tck cycles.

BIST
----

A run starts when the synchronized start bit rises, after the scheduler has seen it low
since the last core reset and since the last run ended. A start bit taken low and high
again during a run therefore starts nothing, and software must write it low and then high
after done to start the next run. A rise of the start bit in the first eight clk cycles
after ``rst_n`` rises may start no run. The scheduler clears done, raises ``mbist_hold``, waits
until every slice reports ``mbist_idle``, pulses ``mbist_start``, and waits until every
slice reports ``mbist_done``. It then sets done and releases the hold. Hold and start run
east through one register at each slice, so slice k sees them k + 1 cycles after the
scheduler, and idle and done return west through the same stages. The top holds
``key_ready[k]`` low while slice k is held. Each slice runs March C- on its ten macros in
parallel, first with a solid background and then with a checkerboard, in 5,120 cycles and
a few more for the pipelined compare. It sets a macro's fail bit on the first read that
differs from the expected word. The fail bits are cleared when a run starts.

The TAP samples the fail map when its synchronized copy of done rises, so MBIST_STATUS
shows a map that was stable for the whole capture. While done is low, during a run or
after a core reset, MBIST_STATUS keeps the map of the last completed run. A core reset
clears done and keeps the map. The start synchronizer resets to one, so the scheduler arms
only after it has seen the start bit itself low, and a start bit left high across a core
reset does not restart the run. A TAP reset clears the TAP's synchronized done and its
copy of the fail map, which are taken again from the core two tck cycles later, and done
shows again one tck cycle after that. After a run every table row and field select is
undefined.

A run through the TAP, from Run-Test/Idle:

.. list-table::
   :header-rows: 1

   * - Step
     - TAP access
     - tck cycles
   * - 1. reset
     - ``trst_n`` low for at least one tck period and ``rst_n`` low for at least four clk
       cycles, then one tck cycle with ``tms`` low into Run-Test/Idle
     -
   * - 2. start bit low
     - instruction MBIST_CTRL, then a data scan of 0
     - 10 + 6
   * - 3. start bit high
     - a data scan of 1, which raises the bit at the falling edge of tck in Update-DR
     - 6
   * - 4. poll
     - instruction MBIST_STATUS, then data scans until bit 0 is 1
     - 10 + 86 a read
   * - 5. result
     - bits 80:1 of the last read name the failing macros
     -

Step 2 may be left out after a TAP reset, which clears the start bit, but not after a core
reset alone or after a run. The bench ``fle_bist_tap_tb`` runs these steps with the reads
back to back, and gives these times from the update of the start bit, in clk cycles of
1.0 ns:

.. list-table::
   :header-rows: 1

   * - Event
     - clk cycles after the update
   * - ``key_ready`` low on every slice (hold)
     - 12
   * - ``key_ready`` high again (release)
     - 5,174, after 5,162 cycles of hold
   * - MBIST_STATUS shows done
     - 7,090, at the fourth read

These are the figures of the RTL frozen at commit ecf7741 in the simulator, the same as
on the final netlists of runs T2 and R4 (run G3). The testbench's ``test=bist`` measures
5,177 cycles from the update to the release, with its own reckoning of the update's clk
cycle. The hold lasts the 5,120 cycles of March C- and 42 cycles of hand-over, broadcast
and drain. The scheduler sets done as it releases the hold, and MBIST_STATUS shows it at
most three tck cycles later, so every read whose Capture-DR comes three tck cycles or more
after the release shows done.

Scan
----

``CHAINS`` chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain i passes slice i / 9,
chain i mod 9 of that slice, then the slice's output lockup latch, then a segment of top
flops beside that slice. Chain definitions are written by the flow. The TCK domain and the
reset synchronizers are not scanned.

Shift runs with ``test_mode`` and ``scan_en`` high at 100 MHz. Every lockup latch is
transparent while ``clk`` is low and holds while it is high, so a chain's output changes
only in the low phase. Once the chains are stitched, ``scan_out[i]`` repeats
``scan_in[i]`` as many cycles later as chain i has flops, at most 1,000. The kit's scan
flop has an inverting output, so a chain with an odd number of flops delivers its input
inverted. Until the chains are stitched (in the RTL and the synthesized netlists) a chain
holds no flops, and ``scan_in[i]`` reaches ``scan_out[i]`` through the lockup latch alone,
in the same low phase. A shift through stitched chains leaves the registers, the tables,
the field selects and the BIST fail map undefined, so a core reset in functional mode must
follow before lookups; section Read-data bypass says what a shift keeps without chains.

Read-data bypass
~~~~~~~~~~~~~~~~

From release 1.2 (ECO 1) each slice has a bypass flag. It is set by the first rising edge
of ``clk`` with ``scan_en`` high, and cleared by every rising edge with the slice's core
reset asserted, which wins when both come together. In functional mode the core reset is
the synchronizer's output, and with ``test_mode`` high it is ``rst_n`` itself, taken at
the edge. The flag is not on a chain, and a shift neither loads nor unloads it.

While ``test_mode`` and the flag are both high, every stage's two read-data registers take
a bypass word in place of the macro's output. The word is formed from the macro's own
inputs in the cycle in which the register loads, which is the cycle after the access whose
data it would otherwise hold:

.. list-table:: Bypass words
   :header-rows: 1

   * - Macro
     - Word
   * - exact match, 128 bits
     - write data, with bits 7:0 inverted where the row address has ones, bit 8 inverted
       where the enable is high and bit 9 where the write is high
   * - range, 64 bits
     - write data, with bits 55:48 inverted where the row address has ones, bit 56 where
       the enable is high and bit 57 where the write is high

The fold lands in way 0's result and in the range base, so each input reaches a result
bit. In a slot that a stage spends on a lookup, both of its macros are enabled, none
writes, the exact macro's row is the CRC of the stage key and the range macro's row is
bits 15:8 of field C. In a slot that holds a table command for that stage, the macro of
the named table is enabled, writes if the command is a write, and both macros take the
command's row; the other macro is neither enabled nor written. An idle slot enables
neither macro and leaves the rows undefined, and a field-select command's slot is an idle
slot at every stage. A stage's write data, for both macros, is the data field of the last
table command that the slice applied to that stage (a read's as well as a write's; the
range macro takes bits 63:0). A read that the slice drops changes nothing. The write data
change when the slice applies the command, in the slot that the command takes at the
cascade's input (section Commands and ordering), before the slot reaches the stage, so a
lookup whose following slot at that stage lies up to 20 slots ahead of the command's may
read either data. A field-select command changes neither.

A lookup therefore takes, at stage s, the words formed in the slot that follows it at
stage s, one cycle later. Where that slot is another lookup, the rows are that lookup's
rows at stage s; where it holds a table command for stage s, they are the command's. The
hit rules, the range sum and the result vector are those of section Lookups, applied to
these words. A read-back reads its way or range word the same way, from the slot behind
it. Where the following slot is idle, or holds a command for another stage, that stage's
result is undefined, and later stages take it as their previous result by the usual rules.
Whether a configuration packet's beat on slice 0's key bus leaves an idle input slot there
is free.

The bypass is off in functional and BIST operation (``test_mode`` low), and after a core
reset in test mode, so lookups then read the tables. The tables themselves are written as
usual while the bypass is on.

Until the chains are stitched (in the RTL and the synthesized netlists) a cycle with
``scan_en`` high opens every clock gate, so that the registers behind them take their
inputs, and is otherwise an idle cycle: a slice with no lookup, command or result in
flight keeps its pipelines, queues, credits, tables and field selects, and its pending
write data become undefined. On a stitched netlist a shift moves every scan register
instead, as above.
