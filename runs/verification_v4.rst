Bench of release 1.2, runs V4 and V5
====================================

V4: the released bench on the patched RTL
-----------------------------------------

Before the bench was patched, the ECO slice level's design description named the patched
RTL and the released bench (``eco/tb.patch`` empty). ``signoff run
signoff/fle_slice_eco1.toml --only design,bench`` passed all twelve runs, ``test=resets``
among them, through the block's bench at every slice::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 41 s

So the bypass, selected by ``test_mode`` and the shift flag, leaves the released bench's
lookups after a core reset in test mode reading the tables (design review, E1). With a
select from ``test_mode`` alone, that run would read bypass words there.

V5: the patched bench
---------------------

``eco/tb.patch`` adds a phase at the end of ``test=resets`` (the bench has its twelve runs
already) and removes no check. It raises ``test_mode`` with the block idle, shifts eight
cycles at 100 MHz with a changing pattern on ``scan_in``, and looks at ``scan_out``:

- Without stitched chains (the RTL and the synthesized netlist), ``scan_out`` repeats
  ``scan_in`` in the same low phase. The phase then writes designed data to every stage,
  as exact writes and then as range writes, so that way 0 hits, way 1 hits and range
  results occur at several stages, and runs bursts of 40 back-to-back lookups on all eight
  slices, each result compared at the ports with the bypass words of the slot behind it.
  Four bursts put a table write directly behind a lookup, so that the enable and write
  bits fold in as 1 and 1 and as 0 and 0. Then ``test_mode`` goes low without a reset and
  128 lookups read the tables; ``test_mode`` high again gives 20 more bypass results; a
  core reset in test mode clears the flag, and 128 lookups read the tables again.
- On a stitched netlist the shift moves every register, so the phase resets the core in
  functional mode, prints that it compared nothing after the shift, and ends; the project's
  gate-level bypass check (run G7) covers the bypass there.

The run fails if fewer results are compared than expected, or if way 0 hits, way 1 hits or
range results are missing. Both levels compare 20,120 bypass results (2,410 way 0 hits,
2,573 way 1 hits, 15,137 range results; at least 7,032 expected), 16 way 0 hits and 16
range results behind a table write among them, and 256 lookups with the bypass off.
``test=resets`` took 4.0 to 4.3 s against 3.6 s, and the twelve runs 16.0 s at the block's
level and 17.7 s at the slice's, under the 40 s that sign-off allows.

Mutants. The slice's mutant check passed at the default draw and at ``--seed 2``. In the
default draw, two of three mutants in the SRAM wrappers were caught by ``test=resets``, and
the third (a range ``bypass_data`` bit stuck at 1 at the multiplexer) was set aside by
sign-off as a change that shows only in scan test; planted by hand, it is caught. The
survivors of both draws lie outside the bypass: the reset synchronizer's test-mode
inverter (equivalent, run V2), two in the BIST controller, and two on the read-data clock
gates' enable, which only load registers that nothing reads. Planted by hand in a scratch
copy of the patched RTL and caught: every fold bit inverted or stuck, in both wrappers;
the data bits of both ways, the bounds and the base; the select inverted or stuck; the flag
stuck at 0 or 1, never set, set always, its reset lost or lost only in test mode, its set
inverted; the AND with ``test_mode`` removed or made an OR; and a faked stitched chain,
which takes the stitched branch and passes.

Not covered: read-backs under the bypass. The bench's read-back check pairs delivered with
taken lookups by count, and after the run's earlier resets drop lookups in flight the
counts differ, so a read-back late in ``test=resets`` fails falsely (one try read
"read-back overtook 43 lookups"). It stays open in signoff/pending.
