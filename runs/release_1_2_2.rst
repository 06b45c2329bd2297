Release 1.2.2: run M5, make signoff with the timed shift runs
=============================================================

Release 1.2.2 adds the timed shift runs (run G8) to ``make signoff``. Run M5 is ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f3b1429, with its build
folder linked to an empty folder, started at 01:02 UTC. During its first two hours the
machine also ran G8's last runs, the window probe (W1, W2) and CI run C13, so its times
are longer than M4's, which ran alone.

Build
-----

The build took 18 minutes. The four final DEFs are those of R7, T8, K5 and T9 byte for
byte:

::

    3d276687ddbf86953a44ddae769f754a  build/fle_slice/final/fle_slice.def        (R7)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle/final/fle.def                    (T8)
    5b99c75e915e7383e9490b72fc8eae9c  build/fle_slice_eco1/final/fle_slice.def   (K5)
    ee3549af2cab746dfaf0a8ef664bfaaa  build/fle_eco1/final/fle.def               (T9, T8's)

Scheduled runs
--------------

From ``build/memory/runs.jsonl``:

.. list-table::
   :header-rows: 1

   * - Run
     - Waited (min)
     - Took (min)
     - Peak (GiB)
     - Result
   * - sign-off, fle_slice_eco1
     - 0.0
     - 30.9
     - 14.78
     - SIGNOFF PASS, 30 checks
   * - sign-off, fle_slice
     - 0.1
     - 27.1
     - 14.32
     - SIGNOFF PASS, 29 checks
   * - gate-level runs, release 1.2
     - 27.3
     - 0.4
     - 0.83
     - every run passed
   * - sign-off, fle_eco1
     - 0.0
     - 83.9
     - 22.68
     - SIGNOFF PASS, 31 checks
   * - own checks, release 1.2
     - 0.1
     - 59.2
     - 9.57
     - slice and top: 0 items failed
   * - timed shift runs
     - 59.4
     - 26.4
     - 4.25
     - every run passed; both negative runs fail as they must
   * - sign-off, fle
     - 87.8
     - 102.7
     - 21.22
     - SIGNOFF PASS, 30 checks
   * - own checks, release 1.1
     - 0.1
     - 43.4
     - 9.16
     - slice and top: 0 items failed

The timed shift runs waited for release 1.2's block and own checks, since the memory gate
let release 1.1's block start first. The four SDF files that ``make timed-shift`` wrote
from the sign-off runs' parasitics are byte for byte those of run G8, which were written
from ``signoff run --only parasitics``, and each of the eight timed runs and both negative
runs gave G8's result again.

``make signoff`` exited 0 after 16,761 s (4 h 39 min), with at most 31.93 GiB of the
machine's 47.19 GiB in use (during release 1.2's block) and no run over its need.
