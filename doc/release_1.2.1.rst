Pakse-FLE release 1.2.1
=======================

Release 1.2.1 is release 1.2 with no change to any layout, the RTL or the locked bench: the
slice of run K5 and the block of run T9, as released. ``make signoff`` schedules its
runs by the machine's memory and cores, and from a clean clone of commit 78fd166, alone on
the machine, it passed in full in 3 h 23 min (run M4), every level rebuilt byte for byte
(runs M2 to M4). The bench of the ECO levels checks read-backs under the read-data bypass
(run V6), and the flow gains a setting that times port budgets as sign-off does (run X1).
Its commit is the one that carries this note; it differs from commit 78fd166, on which run
M4 ran, only in records (this note, the README and runs/).

What changed
------------

- ``make signoff`` starts each sign-off run, each release's own checks and the gate-level
  runs only when the run's measured peak memory fits within 85% of the machine's memory
  beside the runs already started, and records every run's peak (``flow/signoff.mk``,
  ``scripts/memory_gate.py``; peaks measured in run M1).
- ``eco/tb.patch`` adds a check of read-backs under the bypass to ``test=resets``: each
  read-back is paired with its own command by tag, and its word is compared with the bypass
  word that the interface gives (section Read-data bypass). 45 read-backs are checked. The
  patch still only adds checks.
- ``FLE_PORT_REFERENCE=signoff`` gives the flow's stage reports and both ECO stages
  sign-off's port reference: at each corner the register nearest the mean clock arrival,
  its late arrival for ``-max`` delays and its early one for ``-min``, with no
  reconvergence credit (``flow/port_reference.tcl``). The released levels leave it off and
  rebuild as they were. ``make port-timing`` sets the flow's timer beside sign-off on the
  port paths of both levels.
- ``make skew-sinks`` dumps the core clock's arrival at every sink of releases 1.1 and 1.2,
  and ``scripts/skew_sinks.py`` compares them (run F1).

Findings
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Finding
     - Run
   * - memory of the sign-off runs
     - a block's whole run at ``-j 7`` peaks at 23.3 GiB, a slice's at 17.3; a slice's
       release run at ``-j 3`` at 12.1
     - M1
   * - ``make signoff`` from a clean clone
     - every level rebuilt byte for byte twice; release 1.2's slice passed its release run
       twice; at ``-j 3`` the blocks' drc would have run past the session (stopped); at
       ``-j 7`` release 1.2's block passed every check but the three that read its
       slice's report, run beside it; the order of each block after its slice is back
     - M2, M3
   * - ``make signoff`` from a clean clone of 78fd166
     - passed in full in 203.0 minutes: every level byte for byte, SIGNOFF PASS at all four
       levels, the own checks of both releases and the gate-level runs passing; at most
       30.0 GiB (64%) of the machine in use, no run over its need
     - M4
   * - read-backs under the bypass
     - 45 checked in ``test=resets``; two planted faults in the read-back path fail it (15
       errors each), and mutant 5 of the slice's draw, which the first form let pass, is
       caught
     - V6
   * - the locked bench's read-back check
     - pairs by count, so a read-back late in ``test=resets`` fails falsely after core
       resets drop 43 lookups in flight; the locked bench stays as it is
     - V6
   * - the flow's timer on port paths, as released
     - up to 81.6 ps worse than sign-off at the top (``res_valid[3]``: -4.7 against
       +92.2 ps), 42.9 ps in the slice: it takes the reference register's early arrival
       with a reconvergence credit where sign-off takes the late one, and one register
       for both corners
     - X1
   * - with sign-off's port reference
     - within 1.5 ps of sign-off on its wires, but on paths through a reset synchronizer's
       bypass gate (up to 10.5 ps, delay calculation); on the flow's own extraction from
       17.2 ps worse to 33.2 ps better at the top, 10.2 worse to 7.1 better in the slice
     - X1
   * - flat skew, 83.8 to 88.9 ps at SS
     - the late end in slice 1 moved +5.1 ps with coupling to the ECO's tap nets and two
       rerouted clock nets; no sink changed leaf; 11.1 ps left under 100 ps, bounded by
       ``clkbuf_leaf_103_clk`` of slices 0 and 1
     - F1

Figures
-------

The layouts are release 1.2's, so its figures stand (doc/release_1.2.rst and the README).
In the clean clone of run M4 every level's release run passed its record check, and its
72 recorded figures (18 a level) equal runs/signoff.csv; the README's sign-off, own-check,
gate-level and hand-off figures were read again there and are the same
(runs/release_1_2_1.rst, M4).

Rebuilding it
-------------

From a clean checkout, with the installed tools that the README names::

    make signoff SIGNOFF_FLAGS=--release   # every level to GDS, ECO 1 included, the hand-off
                                           # views, sign-off of the four levels, the own
                                           # checks and the gate-level runs, scheduled by memory

A block's sign-off run takes up to 24 GiB, so it needs a machine of at least 29 GiB; on
one of 47 GiB and 15 cores it took 3 h 23 min and 31 GiB of disk (run M4).

What stays open
---------------

The open items stand in the README's section What is open and in signoff/pending. Release
1.2.1 adds ``own:port_timing:reset_bypass``: with sign-off's port reference the flow's
timer still differs from sign-off by up to 10.5 ps on paths through a reset synchronizer's
bypass gate, where the two timers calculate the delay of the same gates differently. The
top's ECO stage grows its late input delays for a timer that launched inputs early; X1's
report sessions launched them late, and no ECO session measured what that costs.
