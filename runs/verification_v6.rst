V6: read-backs under the read-data bypass in the bench of release 1.2
====================================================================

Release 1.2's bench checked lookups under the read-data bypass, not read-backs (open item
``own:bench:bypass_readback``). The Pakse-FLE interface (section Read-data bypass) gives a
read-back's word under the bypass: the way or range word formed in the slot directly behind
the read at its stage, from the macro's own pins in that slot. The write data there are the
read's own data field, since a read sets its stage's write data as a write does, and only
slice 0 executes reads.

The change
----------

``eco/tb.patch`` adds to the phase at the end of ``test=resets`` and removes no check: its
diff against ``tb/`` has no removed line. 45 read bursts read exact-match way 0, way 1 and a
range row at each of the five stages, three times. Each read is sent while every slice
takes a lookup in every cycle, so it waits 16 cycles at the head of slice 0's queue and
then takes a slot directly behind one lookup and ahead of the next. The first round's data
fields are random and the second round's are their complements, so each bit that no row
bit folds into is read back as 0 and as 1. The third round's are designed write data.

- Pairing by tag. A read command taken under the bypass is recorded with its tag, header
  and cycle. A read-back under the bypass must carry the tag of a waiting command. An
  unknown or repeated tag fails, and so does a command with no read-back. No count of
  lookups is used.
- Word. All 64 bits, and zeros above them, must equal the bypass word of the lookup
  delivered directly behind the read-back. That is the read's data field with the lookup's
  exact row (the CRC of its key at the read's stage) or range row (bits 15:8 of field C)
  folded in, enable 1 and write 0. A read-back with no lookup directly behind it, or with
  that lookup's key unknown, fails.
- Order. The check uses the cycles in which slice 0 took its lookups: no lookup taken
  before the packet may leave after the read-back, and at most 50 taken after the packet
  may leave ahead of it (the released bound).
- Slices 1 to 7 drop reads, so a read changes the write data of slice 0 only. The bench
  keeps slice 0's write data apart. The lookups of the read bursts are compared as in the
  other bursts: slice 0's use the read's data from the read's slot on, and the lookup
  directly ahead of the read uses the read's rows.
- The run fails unless all 45 read-backs are checked.

Runs
----

The bench, built with Verilator as sign-off builds it, ``test=resets`` (seed 1)::

    bypass: 45 of 45 read-backs checked with the bypass word of the lookup behind them (15 exact way 0, 15 exact way 1, 15 range), each paired with its command by tag; 765 lookups taken behind a read left ahead of it
    BENCH PASS

All twelve runs pass. In sign-off's bench check ``test=resets`` took 4.2 s at the slice's
level and 4.6 s at the block's (4.0 to 4.3 s before), and the twelve runs 16.4 s and
18.5 s, beside other sign-off runs. The simulator's own four-state run passes ``test=resets``
too, with the same read-back line.

Faults planted in a copy of the patched RTL, one at a time. Each is seen only by
read-backs under the bypass, so the lookups and the released read-back check see neither:

- Range read-backs under the bypass take bit 56, the enable's fold, inverted
  (``readback_data = range_data ^ (bypass << 56)`` in the stage). The run fails with 15
  errors, one for each range read-back::

    ERROR cycle 124778 (134740750) run resets: read-back 81f5 under the bypass (table 1, stage 0, way 0, taken in cycle 124726) returned 00006152c05c3e746c85 in cycle 124764, expected the bypass word 6052c05c3e746c85 of the lookup behind it (exact row 13, range row 180, write data 82a5b01b9cbb051c61e6c05c3e746c85)
    run resets: 15 errors
    BENCH FAIL

  Release 1.2's bench passes on it: ``20120 results compared``, ``BENCH PASS``.
- Read-backs of way 1 under the bypass take way 0 (the way multiplexer). The run fails
  with 15 errors, one for each way 1 read-back::

    ERROR cycle 124701 (134663750) run resets: read-back 81f4 under the bypass (table 0, stage 0, way 1, taken in cycle 124649) returned 0000532014faba81ecd9 in cycle 124687, expected the bypass word 2b479962af13be9a of the lookup behind it (exact row 153, range row 209, write data 2b479962af13be9a532014faba81ed40)

The clean copy passes.

Sign-off ran from a copy of the project at commit a99e1a2 with this ``eco/tb.patch``,
applied by ``make eco1-source``'s steps to the copy's own ``build/eco1/source``, since
other sign-off runs were reading the main tree's copy at the time::

    signoff run signoff/fle_slice_eco1.toml --only lock,design,bench,mutants -j 3 --out build/bench_v6/so_mutants
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 290 s
            note: survivor 11 (all): build/eco1/source/rtl/fle_reset_sync.sv:24: u_reset_sync.test_mode stuck at 0 at pin A of u_reset_sync.u_mode_inverter
    (all: 29 of 30 caught, none set aside; control: 20 of 20 caught)

    signoff run signoff/fle_eco1.toml --only lock,design,bench -j 3 --out build/bench_v6/so_bench_top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 59 s

The draw is V5's, since the RTL is unchanged. These mutants of the draw lie on the
read-back path under the bypass:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 5
     - stage 3, range ``bypass_data[22]`` stuck at 1 at the multiplexer
     - caught, ``test=resets``; the first error is the read-back check's
   * - 7
     - stage 1, exact ``bypass_data[110]`` inverted
     - caught, ``test=resets`` (lookups first)
   * - 27
     - stage 0, range write data bit 19 inverted in the fold
     - caught, ``test=resets`` (lookups first)
   * - 0, 18, 100
     - ``head_way`` inverted; ``issue_read`` inverted; ``issue_read`` stuck at 1 at
       ``readback_tag``
     - caught, ``test=readback_starve``
   * - 6, 101
     - ``level_read[5]`` stuck at 0 at the output tag; inverted at the output valid
     - caught, ``test=readback_starve``
   * - 104
     - stage 0, ``memory_read`` inverted
     - caught, ``test=readback_starve``

Mutant 5 needed a better test. In the first form of the change every read's data field
was designed write data. In that data, bits 31:16 of the range word hold a result fixed for
the run, and bit 22 of stage 3's was 1. The mutant then survived the simulation, and
sign-off set it aside as a change seen only in scan mode (29 of 30 caught, 1 set aside,
redrawn as mutant 30). A hand-planted copy of it at stage 3 passes both release 1.2's
bench and that first form, so run V5's statement that it is caught held only for a plant
over more stages than the drawn one. With the random and complemented data fields, the read-back of
stage 3's range row with bit 22 at 0 fails first::

    ERROR cycle 126626 (136588750) run resets: read-back 820d under the bypass (table 1, stage 3, way 0, taken in cycle 126574) returned 0000952d101556ce8e28 in cycle 126612, expected the bypass word 952d1015568e8e28 of the lookup behind it (exact row 26, range row 75, write data 4e5590c4fc52f90b94661015568e8e28)

Hand-planted copies of mutants 7 and 27 also fail the read-back check, three read-backs
each. The one survivor, the reset synchronizer's test-mode inverter, is equivalent
(run V2).

The known weakness of the released bench
----------------------------------------

The released read-back check, which still runs on every read-back outside the bypass,
pairs by counts. When a read is taken, it records the number of lookups that slice 0 has
taken so far. When the read-back is delivered, it compares that number with the number of
lookups delivered. A core reset drops lookups in flight, which are counted as taken and are
never delivered. After the earlier core resets of ``test=resets``, slice 0 stays 43
lookups short for the rest of the run, and every later read-back fails although it is in
order and its word is right. The case: the released RTL and bench, ``+test=resets`` at the
default seed (``+verilator+seed+1``), with one read-back of stage 0's field selects added
at the end of the run in a scratch copy of the bench::

    ERROR cycle 118255 (128136500) run resets: read-back 817a overtook 43 lookups taken before its packet
    run resets: 379 packets (0 reserved), 2 read-backs checked, 0 results not checked (undefined rows)
      slice 0: 2956 lookups taken, 2913 delivered
    BENCH FAIL

The word is right (``2 read-backs checked``, no content error); only the count comparison
fails. The patched bench's run has the same shortfall (slice 0: 5,991 taken, 5,948
delivered). Under the bypass the new check pairs by tag and orders by the cycle in which
each lookup was taken, so it does not depend on the counts. A read-back outside the bypass
after such a reset would still meet the released check, which can't be changed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - ``test=resets``
     - release 1.2's bench
     - this bench
   * - read-backs under the bypass checked
     - 0
     - 45 (15 exact way 0, 15 way 1, 15 range)
   * - bypass results compared (at least expected)
     - 20,120 (7,032)
     - 119,255 (95,277)
   * - lookups behind a table command: way 0 hits, range results
     - 16, 16
     - 16, 61
   * - run time of ``test=resets``, and of the twelve runs, at the slice level
     - 4.0 to 4.3 s, 17.7 s
     - 4.2 s, 16.4 s
   * - mutants of the slice's draw: caught, set aside
     - 29 of 30, 1 (mutant 5)
     - 29 of 30, none
   * - planted: range read-back bit 56 under the bypass
     - passes
     - fails, 15 errors
   * - planted: way 1 read-back takes way 0 under the bypass
     - not run
     - fails, 15 errors
   * - planted by hand: mutant 5 of the slice's draw
     - passes
     - fails, 33 errors, the first a read-back

Not run
-------

The gate-level runs (``gatesim``) and the coverage check at either ECO level, and the
mutants at the block's level or at another seed. The synthesized netlist, whose chains are
not stitched, runs the new read bursts in the gate-level runs. Until those runs pass, the
new check is untested on that netlist.
