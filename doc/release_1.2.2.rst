Pakse-FLE release 1.2.2
=======================

Release 1.2.2 is release 1.2 with no change to any layout, the RTL or the locked benches:
the slice of run K5 and the block of run T9, as released. The scan shift is simulated
through the final netlists of both levels with the delays of sign-off's parasitics, and
``make signoff`` runs it (run G8). The interface and the specification give one
configuration window for every packet, measured on the RTL and held against core resets
(runs W1 and W2), and state four outcomes that they left open.

What changed
------------

- ``make timed-shift`` writes an SDF file for each level at SS and FF from sign-off's
  parasitics (``flow/sdf.mk``) and runs the timed scan bench
  (``tests/gatesim/fle_scan_timed_tb.sv``) through release 1.2's final netlists with them,
  once with the cells' own setup and hold limits and once with every limit bounded from
  below, and its negative runs. ``make signoff`` runs it once both release 1.2 levels are
  signed off. ``make gatesim-timed-locked`` runs the locked scan bench the same way.
- The configuration window (the interface, section Commands and ordering) ends 48 cycles
  after the packet was taken, 24 cycles after the window of the packet before it, 24 cycles
  after the read-back of every earlier read, and 48 cycles after the release of a BIST hold
  that begins before it would otherwise end, whichever is latest. Lookups taken after it
  see the new contents, and a core reset leaves the rows named by a packet undefined only
  while its window is open (section Resets). The specification derives it in section
  Configuration, and the reference model's reset rule takes it (``window_ends``).
- ``key_ready[0]`` is low while the decoder's buffer is full and whenever slice 0 can take
  no lookup, so result back-pressure on slice 0 also holds back configuration packets.
- The specification's slice port budgets give ``key_ready`` and ``res_valid`` a row of
  their own, 450 ps, as the slice's constraints have them.
- The interface states that a read that a slice drops changes no write data, that in a
  table command's slot the other macro is neither enabled nor written and a field-select
  command's slot is idle at every stage, that a start bit rising in the first eight clk
  cycles after ``rst_n`` rises may start no run, and that a BIST run aborted by a core
  reset leaves every row and field select undefined. The reference model takes the last.
- ``make probe-window`` runs the configuration window probe on the RTL, with core resets
  in its ``reset`` scenarios (runs W1 and W2).

Findings
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Finding
     - Run
   * - the 48-cycle window
     - held for 4,462 writes that found the decoder idle (at most 40 cycles), not for
       commands behind others; with the four terms every one of 37,174 write packets is
       covered, with margins of 8, 6, 12 and 28 cycles
     - W1
   * - the specification's derivation
     - the command issues one edge after its packet, slice 7's slot is made at T + 27 and
       stage 4 is written at T + 40, not at about T + 44
     - W1
   * - core resets against the window
     - of 22,340 write packets checked after 4,000 resets, each of the 9,562 whose window had
       ended kept its row in every slice; 2,123 with an open window came out split, in
       either direction between slice 0 and the others
     - W2
   * - ``key_ready[0]`` under result back-pressure
     - low for as long as ``res_ready[0]`` holds slice 0's lookups back, in 32 of 32 runs
     - W1
   * - scan shift at 100 MHz with delays, timed bench
     - both levels at SS and FF, own and bounded limits: every chain right, no captured bit
       unknown, no timing check violated
     - G8
   * - scan shift at 100 MHz with delays, locked bench
     - passes in the slice and at FF; the block's capture at SS reads 2,201 unknown bits,
       because the bench lowers ``scan_en`` 7.5 ns after an edge, later than its 4.5 ns
       budget
     - G8

Rebuilding
----------

``make signoff`` rebuilds and signs off every level as in release 1.2.1, and runs the timed
shift runs once release 1.2's levels are signed off. From a clean clone of commit f3b1429
(run M5) it rebuilt all four layouts byte for byte, and the release runs of the slice and
block of both releases ended in SIGNOFF PASS; the own checks of release 1.2, its
gate-level runs and the timed shift runs passed, the timed runs with the SDF files of run
G8 byte for byte. The own checks of release 1.1 passed too, and the run ended with exit 0
after 4 h 39 min, beside other work in its first two hours. Its commit is the one that carries this note; it differs from
commit f3b1429 in documents, records and the window probe's reset scenarios, which make
signoff does not run.

What stays open
---------------

Besides the items of release 1.2.1, the README lists the locked scan bench's timed capture
at SS (``own:gatesim_timed:locked_bench_inputs``), and that the BIST, bypass and at-speed
gate-level runs still run without delays.
