Release 1.2.1: runs M1 and M2, make signoff from a clean clone
==============================================================

Release 1.2.1 changes no layout. Release 1.2's ``make signoff`` had not been seen to pass
in full from a clean clone: its block runs were lost there, the last time to the kernel's
memory killer with three block runs on the machine at once (release_1_2.rst). Run M1
measured what each sign-off run takes, ``make signoff`` now schedules its runs by memory
and cores (``flow/signoff.mk``, ``scripts/memory_gate.py``), and run M2 is ``make
signoff`` from a clean clone of the release commit, alone on the machine.

M1: peak memory of the sign-off runs
------------------------------------

``scripts/peak_memory.py`` runs a command and samples, every 2 s, the proportional set
size of its whole process tree and the machine's memory in use. The runs went on release
1.2's layouts in this build folder, each with its own ``--out``, beside each other and
beside other work of the session, so their durations are longer than alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Duration
     - Peak of the run
   * - ``fle_eco1`` whole, ``-j 7``
     - SIGNOFF PASS, 31 checks
     - 82.5 min
     - 23.26 GiB
   * - ``fle_slice_eco1`` whole, ``-j 7``
     - SIGNOFF PASS, 30 checks
     - 28.3 min
     - 17.25 GiB
   * - ``fle_slice_eco1`` release, ``-j 3``
     - SIGNOFF PASS, 30 checks
     - 50.3 min
     - 12.09 GiB

The slice's release run at ``-j 3`` stayed at 8 to 10 GiB for most of its length and
peaked at 12.1 GiB in its 15th minute, while its equivalence, crossing and RTL checks ran
side by side. At one reading sign-off's own process held 9.9 GiB resident in the block's
run and 5.3 GiB in the slice's, so a block's need falls less than in proportion with
``-j``. Two block runs at ``-j 7`` would take 46.5 GiB of the machine's 47.2.

The first schedule
------------------

In the schedule that run M2 ran, every sign-off run of ``make signoff``, both releases' own checks and the gate-level runs
go through ``scripts/memory_gate.py``. A run names its peak (its need) and its cores. It
starts only while the memory in use, what the gated runs already started may still take
up to their needs, and its own need stay within 85% of the machine's memory, and while its
cores fit beside theirs. Among waiting runs that fit, the blocks go first. Each run's
start, wait, duration and peak are recorded, and the target fails if a run went over its
need. Its needs came from M1: 18 GiB for a block at ``-j 3``, 13
GiB for a slice at ``-j 3``, 18 GiB for a release's own checks (four timer sessions of 4.5
GiB at most) and 3 GiB for the gate-level runs. Both blocks fit together (36 of 40.1
GiB); the slices and the own checks follow them as they end. On short stand-in commands
the gate was seen to hold a run back until another's cores came free, and to refuse a
need larger than 85% of the machine.

M2: make signoff at -j 3, stopped
----------------------------------

A clean clone of commit 766ec4c (no build folder), with nothing else running on the
machine, ran ``make signoff SIGNOFF_FLAGS=--release`` under ``scripts/peak_memory.py``
from 10:22:30, with every sign-off run at ``-j 3``. It built every level, the ECO
included, and wrote both releases' hand-off views by 10:37:03 (14.5 minutes). All four
final DEFs are byte for byte those of R7, T8, K5 and T9::

    3d276687ddbf86953a44ddae769f754a  build/fle_slice/final/fle_slice.def        (R7)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle/final/fle.def                    (T8)
    5b99c75e915e7383e9490b72fc8eae9c  build/fle_slice_eco1/final/fle_slice.def   (K5)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle_eco1/final/fle.def               (T9, T8's)

The gate let ``fle_eco1``, ``fle_slice_eco1`` and the gate-level runs start at once (35.2
of 40.1 GiB projected); ``fle`` had polled after the slice and waited 52.7 minutes for it.
The gate-level runs passed in 20 seconds (peak 0.79 GiB), and ``fle_slice_eco1``'s
release run ended in SIGNOFF PASS, 30 checks, its 20 recorded figures equal, in 52.5
minutes at a peak of 11.86 GiB of the 13 it was given::

    SIGNOFF PASS fle_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 12:13 ``fle_eco1`` had passed 20 checks in 96 minutes and its drc had read 129 of its
540 windows; ``fle`` had passed 18 checks in 43 minutes and read 24 windows. The drc check
runs one window a check slot, at 45 to 120 seconds a window, and a block at ``-j 7`` reads
the 540 windows in about an hour (M1); at ``-j 3`` the two blocks would have ended after
15:00, and their own checks later still. The run was stopped by hand at 12:13. Its process
tree never held more than 29.5 GiB, and the machine's memory in use never passed 30.0 GiB
(64% of 47.2).

So the schedule changed: the blocks run at ``-j 7``, one at a time, with a need of 24 GiB
(M1's 23.3 at ``-j 7``), release 1.2's block first; the slices at ``-j 3`` (13 GiB), the
gate-level runs (3 GiB) and each release's own checks with two timer sessions side by side
(12 GiB) run beside them. Runs that make starts together now take their first turn in the
order of their priority.

M3: make signoff from a clean clone
-----------------------------------

A clean clone of commit 6795cd7 (the schedule above) ran ``make signoff
SIGNOFF_FLAGS=--release`` under ``scripts/peak_memory.py`` from 12:13:15, alone on the
machine. It built every level and both releases' hand-off views by 12:29:44 (16.5
minutes), the four final DEFs again byte for byte R7's, T8's, K5's and T9's. The gate
started ``fle_eco1`` at ``-j 7`` and ``fle_slice_eco1`` beside it (38.0 of 40.1 GiB
projected); the gate-level runs and ``fle_slice`` followed as the slice ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Started, waited
     - Result
     - Duration
     - Peak, of its need
   * - ``fle_eco1``, ``-j 7``
     - 12:29:44, at once
     - SIGNOFF FAIL: 27 checks passed, drc among them; power, ir, levels and record
       failed
     - 90.4 min
     - 21.13 of 24 GiB
   * - ``fle_slice_eco1``, ``-j 3``
     - 12:29:46, at once
     - SIGNOFF PASS, 30 checks, 20 recorded figures equal
     - 62.4 min
     - 13.82 of 13 GiB
   * - gate-level runs of release 1.2
     - 13:32:20, after 62.6 min
     - every run passed
     - 0.4 min
     - 0.86 of 3 GiB
   * - ``fle_slice``, ``-j 3``
     - 13:32:56, after 63.2 min
     - 19 checks passed when stopped
     - stopped at 30 min
     -
   * - ``fle``, ``-j 7``
     - 14:00:19, after 90.6 min
     - stopped at once
     -
     -

``fle_slice_eco1``'s run peaked at 13.82 GiB, over the 13 GiB it was given (11.86 in M2,
12.09 in M1, all at ``-j 3``), so the summary at the end of ``make signoff`` fails on it,
as it should. The machine's memory in use stayed at 28.2 GiB (60% of 47.2) while it ran.

The block's run failed where it reads its slice's sign-off report, which did not yet
exist, since the two ran side by side::

    ERROR power        0 of 1 items passed, 1026 s
            error run: macro.report: there is no file build/signoff/fle_slice_eco1/report.json
    ERROR levels       0 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
    SIGNOFF FAIL fle_eco1 (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: antenna, rebuilt, faults

Release 1.2's ``make signoff`` ran each block after its slice; the schedule of release
1.2.1 dropped that order, and M2's block runs would have failed the same way. ``fle``
would have too, with ``fle_slice`` still running, so the run was stopped by hand at 14:02,
before the own checks. Every other check of ``fle_eco1`` passed, drc in 67 minutes (540
windows, 12:52 to 14:00) at ``-j 7``. The run's process tree held at most 27.6 GiB and the
machine's memory in use at most 28.2 GiB (60% of 47.2).

The schedule changed again (commits 352842d and the next): each block's sign-off waits for its slice's;
the slices run side by side at ``-j 6`` with a need of 19 GiB (M1's 17.3 at ``-j 7``), then the blocks
at ``-j 7`` one at a time (24 GiB), release 1.2's first, with the own checks and the
gate-level runs beside the second. From M1 to M3 that is about 16 minutes to build, 30 for
the slices, 90 for each block and 25 for release 1.1's own checks after its block: about
four hours. That schedule has not been run yet, so ``make signoff`` has not been seen to
pass in full from a clean clone, and the item stays open.

What the clones showed: every level rebuilds byte for byte from a clean checkout (M2 and
M3), release 1.2's slice passes its release run there (twice), and release 1.2's block
passes every check there but the three that read the slice's report, which its release
run in this build folder passed at release 1.2 (T9). The machine's memory in use stayed at
or under 30.0 GiB (64%) in both.
