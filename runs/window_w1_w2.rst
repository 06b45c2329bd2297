W1 and W2: the configuration window, measured on the RTL
========================================================

The interface gave a window of 48 cycles after a configuration packet for lookups that may
see either contents and for the rows that a core reset leaves undefined, derived for a
packet that finds the decoder idle. Under full-rate lookups a command behind others is
applied later: in a burst of eight write packets the third one's write reached slice 7
about 62 cycles after its packet. Run W1 measured when every write of every packet lands,
to set a window that covers every packet. It changes no RTL or layout.

How it was measured
-------------------

``make probe-window`` (``tools/probe.mk``) runs the probe bench
``tests/probes/fle_window_probe_tb.sv`` on the RTL of commit ecf7741 (release 1.1), in 35 runs of 20 to 300 scenarios each, four side by
side at two threads (3 min 58 s). Each scenario drives one kind of traffic from its seed:
single packets with the decoder idle, bursts of 2 to 16 back-to-back packets under
full-rate lookups on all eight slices, reads mixed into bursts with ``res_ready[0]`` low
for up to 300 cycles, random ``key_valid`` and ``res_ready``, BIST runs started through
the TAP before, during and after a burst, and packets behind a read that waits for an
output credit. For each packet the bench records the edge that took it, the edge that
issued its command, each slice's slot and the edge at which every macro or field-select
register took its write, checked against the packet's row and data (0 mismatches).
``tests/probes/window_probe.py`` then finds the least constant of each term of the window
that covers every packet (``build/probe_window/analysis.txt``). The bench also runs in
Verilator, with the same measurement lines on seed 2.

Release 1.2's patch adds only the read-data bypass, which is off while ``test_mode`` is low,
so its edges on this path are those measured. The runs took 47,376 packets (37,174 writes, 9,191 reads, 1,011 reserved) and 498 BIST
runs.

Results
-------

A write's last macro write W is the edge at which the last slice's macro takes it. The
reset form needs the window to end at or after W; the lookup form needs it to end at or
after W less the fewest edges from a lookup's port to that macro (3 + 3 x s for stage s,
2 to the key select, the same on every slice).

.. list-table::
   :header-rows: 1

   * - Term
     - Window
     - Least that covers every packet
     - Set by
   * - after the packet was taken
     - 48
     - 40 (lookup form 26), over 4,462 writes that found the decoder idle
     - ``backup_701`` scenario 2, a range write to stage 4 taken at 2566 and written in
       slice 7 at 2606
   * - after the window of the packet before it
     - 24
     - 18 (lookup form 17)
     - ``burst_301`` scenario 51, the 16th packet of a burst: slice 7 applies a burst's
       commands 17 and 19 cycles apart in turn
   * - after the read-back of an earlier read
     - 24
     - 12
     - ``lead_801`` scenario 67: a write behind a read that waited for an output credit
       with ``res_ready[0]`` low for 146 cycles, written in slice 0 12 cycles after the
       read-back was taken; a read-back was taken 18 cycles after its slot at the
       earliest (9,191 reads)
   * - after the release of a BIST hold
     - 48
     - 20
     - ``bist_201`` scenario 4: the held command took slice 7's first slot after its
       hold ended and was written 20 cycles after ``key_ready[0]`` rose

Each least value holds with the other terms at their window values. No packet fell short
of the window (48, 24, 24, 48); the least margin was 8 cycles, at the packet that found
the decoder idle. The longest a write took after its packet was 354 cycles without a BIST
run (``lead_803`` scenario 178, behind a read under result back-pressure) and 5,268 with
one.

The specification's derivation before this run counted 3 cycles through the top and the
decoder, 16 plus 2 at the head of slice 7's queue and 14 down the cascade, 44 in all. The
RTL has no register between the port and the decoder's buffer, so the command issues one
edge after the packet is taken; the slot is made at the 17th edge after the command
reached the head; and the write reaches stage s's macro 1 + 3 x s edges after the slot.
The idle case is 40 cycles.

With ``res_ready[0]`` held low until slice 0's lookups back up, ``key_ready[0]`` fell 6
cycles after ``res_ready[0]`` and stayed low for as long as it did (32 runs), so a packet
offered then was taken only 7 cycles after ``res_ready[0]`` rose again.

W2: core resets against the window
----------------------------------

W1 judged the reset rule from the edges at which the writes land. Run W2, the probe's
``reset`` scenarios (eight seeds of 500, in the same ``make probe-window``), drives a core
reset into the same traffic and reads every named row and field select of every slice
from the macro models and the field-select registers after the release, without sending
a packet. Each scenario offers a burst of 1 to 16 write packets, each naming its own row
or stage, under full-rate or random lookups, with reads under result back-pressure on
slice 0 in 35% of them and a BIST run started around the burst in 15%. ``rst_n`` falls
between clk edges, from early in the burst to 300 cycles after its last write, densely
around the window ends, and stays low for 4 to 8 cycles. The reset edge is the first
rising clk edge at or after the fall, and a window has ended when its end is at or before
that edge. A packet counts as full when every slice holds its data, split when some do,
and stale when none does.

::

    scenarios 4000, resets 4000, BIST runs aborted by the reset 106, completed before it 485
    write packets taken before the reset 23446; packets not taken before it 6290
    rewritten after the write, not judged 1106
    checked 22340: window ended 9562, open 12778
    violations (window ended, some slice without the data) 0
    still waiting in the decoder at the reset 2832, of them with the window ended 0
    open windows: full 5908, split 2123, stale 4747

Every packet whose window had ended kept its data in every slice. The reset closest
before a window's end that still left a slice without the new row came 9 edges before it
(term A: an exact-match write to stage 4 with the decoder idle, reset one edge before
slice 7's write), and 1,903 checked packets had their reset within 20 edges before their
window's end. In 106 split packets slice 0 lacked the new row while another slice held
it, so the interface gives both directions.

Not measured
------------

W1 drove no core reset; W2 read back no lookup or read-back after one. No read was held
back for more than 300 cycles, no burst was longer than 16 packets, no reset lasted more
than 8 cycles or fell on a clk edge, no reset came before the start bit's update in a BIST
scenario, and no TAP reset was combined with a core reset. The skew of up to one cycle
that the specification allows between the reset synchronizers was not exercised, and
``test_mode`` stayed low. Only five stages were run, on the RTL and not on a netlist.
