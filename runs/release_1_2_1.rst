Release 1.2.1: runs M1 to M4, make signoff from a clean clone
=============================================================

Release 1.2.1 changes no layout. Release 1.2's ``make signoff`` had not been seen to pass
in full from a clean clone: its block runs were lost there, the last time to the kernel's
memory killer with three block runs on the machine at once (release_1_2.rst). Run M1
measured what each sign-off run takes, ``make signoff`` now schedules its runs by memory
and cores (``flow/signoff.mk``, ``scripts/memory_gate.py``), and runs M2 to M4 are ``make
signoff`` from a clean clone, alone on the machine. M2 and M3 were stopped, each for a
fault of the schedule; M4, on commit 78fd166, passed in full.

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
four hours. Run M4 ran that schedule.

What the clones showed: every level rebuilds byte for byte from a clean checkout (M2 and
M3), release 1.2's slice passes its release run there (twice), and release 1.2's block
passes every check there but the three that read the slice's report, which its release
run in this build folder passed at release 1.2 (T9). The machine's memory in use stayed at
or under 30.0 GiB (64%) in both.

M4: make signoff from a clean clone, passed
-------------------------------------------

A clean clone of commit 78fd166 (no build folder; the schedule of commits 352842d and
24e5dfe, nothing changed since in what ``make signoff`` reads) ran ``make signoff
SIGNOFF_FLAGS=--release`` under ``scripts/peak_memory.py``, alone on the machine: no other
flow, sign-off or CI run, and no other work on the machine beyond reading files and logs. It
started at 14:21:53 UTC on 2026-12-27 and ended at 17:44:54, exit status 0, in 203.0
minutes (3 h 23 min). Its process tree held at most 29.45 GiB; the machine's memory in use
was at most 30.01 GiB, 64% of 47.19 GiB, under the 85% that the schedule keeps to. The
clone's build folder held 31 GiB at the end.

It built every level to GDS, ECO 1 included, and both releases' hand-off views by 14:37:41
(15.8 minutes). The four final DEFs are byte for byte those of R7, T8, K5 and T9, as in M2
and M3::

    3d276687ddbf86953a44ddae769f754a  build/fle_slice/final/fle_slice.def        (R7)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle/final/fle.def                    (T8)
    5b99c75e915e7383e9490b72fc8eae9c  build/fle_slice_eco1/final/fle_slice.def   (K5)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle_eco1/final/fle.def               (T9, T8's)

The memory gate's table, as ``make signoff`` printed it at the end (``build/memory/runs.jsonl``;
times UTC, waits and durations in minutes, memory in GiB), and ``scripts/peak_memory.py``'s
line for the whole command::

    run                              start  waited  minutes   need   peak  machine  exit
    gatesim_eco1                  14:37:43     0.1      0.3    3.0   0.88     6.31  0
    signoff_fle_slice             14:38:13     0.6     19.2   19.0  13.57    25.98  0
    signoff_fle_slice_eco1        14:37:41     0.0     22.3   19.0  14.45    26.09  0
    signoff_fle_eco1              15:00:03     0.0     66.0   24.0  22.55    23.40  0
    own_checks_eco1               16:06:09     0.1     36.8   12.0   9.58    30.02  0
    signoff_fle                   16:06:08    68.7     65.1   24.0  20.76    30.02  0
    own_checks                    17:11:19     0.1     33.5   12.0   9.14     9.94  0
    from 2026-12-27T14:37:41+00:00 to 2026-12-27T17:44:52+00:00; at most 30.02 GiB in use on the machine, 64% of 47.19 GiB; 0 run(s) over their need
    peak memory make signoff SIGNOFF_FLAGS=--release (clean clone of 78fd166): 29.45 GiB in the run's processes, 30.01 GiB in use on the machine, 203.0 min, exit 0

No run went over its need. The two slices ran side by side at ``-j 6``; ``fle_eco1``
started as release 1.2's slice ended, ``fle`` waited 68.7 minutes for it (two blocks
would not fit together), and release 1.2's own checks ran beside ``fle``. The blocks took
65 to 66 minutes each at ``-j 7``, drc most of it, against 90.4 in M3.

Every part passed. Sign-off's closing lines of the four release runs::

    SIGNOFF PASS fle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fle_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS fle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of both releases ended with ``PASS  slice: 0 items failed`` and ``PASS
top: 0 items failed``, and ``make gatesim-eco1`` with ``gatesim-eco1: every run passed``.

Recorded figures against runs/signoff.csv and the README. Each release run's record check
passed: no figure unlisted, none unmeasured, each within its band. Read from the four
``report.json`` files against runs/signoff.csv, all 72 rows (18 a level) are equal to the
six significant digits that the file keeps (largest relative difference 9.5e-7). The
README's figures that rest on sign-off and the own checks were read again in M4's reports
and logs, and each is the same: slice setup +60.8 ps in func and mbist and +45.2 in
capture at SS, top +49.5; shift +330.9 ps (slice) and +426.9 (top); hold +12.4 and +12.6
ps at FF; power 47.13 mW a slice and 396.98 mW for the block; IR drop 0.27% in the slice,
0.93% on VDD and 0.86% on VSS at the top; flat skew 88.9, 65.1 and 54.7 ps at SS, TT and
FF; macro clock lead 42.3, 31.3 and 25.5 ps; hold cells 39,451; SLVT 2.3% of the block's
cell area; 72 chains of 961 to 963 flops. The gate-level runs gave G7's figures again: 0
unknown bits in the scan capture of the slice (7,683 flops) and the block (69,255), 11,840
read-data bits compared under the bypass with 0 differing and 0 unknown, BIST done 7,090
cycles after the start bit with all 80 macros passing, and a planted fault in slice 3's
macro 8 setting its own fail bit only. The hand-off's clock insertion records of both
releases are byte for byte those of the working build folder (slice 256.8 ps at SS; top 808.9,
623.6 and 519.1 ps at SS, TT and FF).
