G8: the scan shift through the final netlists with sign-off's delays
====================================================================

The requirements ask for a shift through every chain at 100 MHz, shown by simulation on the
final netlists. Every gate-level run up to G7 ignored the cells' specify blocks, so a
clock edge reached every flop and lockup latch at once: those runs show the chains' order,
length and polarity, not a shift at 100 MHz. Where a chain passes from one clock leaf or
branch to another without a lockup latch and relies on hold timing alone, only static
timing in shift mode stood for the shift. Run G8 simulates the shift with the
delays of the sign-off parasitics. It changes no RTL, constraint or layout.

How it was run
--------------

On this session's build of commit f3b1429 (release 1.2: K5's slice and T9's block, DEFs
as released), with sign-off's extraction of both ECO levels (``signoff run --only
parasitics``, the same extraction that the whole runs make):

- ``make sdf`` (``flow/sdf.mk``, ``flow/write_sdf.tcl``) writes one SDF a level and corner
  in the timer, from the final netlist, sign-off's SPEF of that level (the block's with
  the slice's under each of its eight instances), the kit's Liberty of the corner and the
  shift mode's constraints. The delays are the timer's own, without the constraints' 5%
  derates. The timer session peaked at 4.46 GB.
- ``make gatesim-timed`` (``tools/gatesim.mk``) runs the project's timed scan bench,
  ``tests/gatesim/fle_scan_timed_tb.sv``, through each level's final netlists with the
  maximum delays of the SS file and the minimum of the FF file, the macros timed at their
  pins, and every timing check violation setting its flop unknown. The bench reads the
  chain definitions, shifts a 128-bit pattern of its own into every chain, captures once
  with ``scan_en`` low and shifts the capture out. It drives ``scan_in`` and ``scan_en``
  2 ns after each rising edge, within the shift mode's input budget of 4.5 ns, and strobes
  ``scan_out`` at 7.5 ns, after the falling edge and past the output budget's 5.5 ns.
- Each run goes twice: with the cells' own setup and hold limits, and with a copy of the
  file in which every limit of a pin is raised to the largest of its edges and conditions
  and to at least zero (``scripts/sdf_bound.py``). The simulator applies negative limits
  through delayed signals, and where one signal serves several checks of a cell some of
  them end up looser than their own limit; in the bounded copy none is.
- ``make gatesim-timed-locked`` runs the locked scan bench the same way, and ``make
  gatesim-timed-negative`` the two faulty files.

A run passes on the bench's GATESIM PASS and on the simulator's summaries
(``tools/gatesim_sdf.py``): every cell, path, wire, timing check and macro of the file
applied, nothing clamped, skipped or unparsed, and no violation. Slice runs took 8 to 10
seconds and block runs 112 to 119 seconds at four threads, at most 3.1 GB.

Results
-------

.. list-table:: The project's timed bench
   :header-rows: 1

   * - Level
     - Corner
     - Limits
     - Annotated
     - Shift and capture
     - Violations
   * - slice
     - SS
     - own, bounded
     - 30,868 cells, 373,287 paths, 90,502 wires, 294,895 checks, 10 macros
     - 9 chains of 853 to 854 flops, 1,838 edges, 0 misses, 0 of 7,683 captured bits unknown
     - 0
   * - slice
     - FF
     - own, bounded
     - the same, 374,263 paths
     - the same
     - 0
   * - block
     - SS
     - own, bounded
     - 289,225 cells, 3,120,823 paths, 804,372 wires, 2,662,405 checks, 80 macros
     - 72 chains of 961 to 963 flops, 2,056 edges, 0 misses, 0 of 69,255 captured bits
       unknown
     - 0
   * - block
     - FF
     - own, bounded
     - the same, 3,128,631 paths
     - the same
     - 0

Wires that end at a level's own output ports (120 in the slice, 857 in the block) are not
applied by the simulator and are left out. With the cells' own limits, the simulator
placed 95,256 check offsets in the slice at SS, 38,940 of them looser than their own
limit, and 7,683 windows were infeasible and taken at zero (at FF 73,587, 33,564 and
7,683; in the block 861,530, 346,886 and 69,255 at SS, 675,862, 294,349 and 69,255 at FF).
The bounded copies leave none looser and none infeasible.

.. list-table:: The locked scan bench
   :header-rows: 1

   * - Level
     - Corner
     - Result
   * - slice
     - SS, FF
     - passes with both limits: 1,809 cycles, 0 misses, 0 captured bits unknown, 0 violations
   * - block
     - FF
     - passes with both limits: 2,027 cycles, 0 misses, 0 unknown, 0 violations
   * - block
     - SS
     - every shifted bit right; the capture reads 2,201 unknown bits with the cells' limits
       (3,223 violations on 2,242 instances) and 2,347 with bounded ones (3,758 on 2,324)

The locked bench drives its inputs and strobes its outputs at one time, 7.5 ns after each
rising edge, and so lowers ``scan_en`` 2.5 ns before the capture edge, 3 ns later than
the input budget. At SS ``scan_en`` takes about 3.27 ns from the port to the far flops of
slice 7. The violations are setup and hold checks at the capture edge and the edge after
it: 3,104 of them at slice 7 (its scan flops and the top's skid clock gates beside it),
118 at slice 6 and one at slice 5; 3,005 setup and 193 hold checks of scan flops and 25
setup checks of clock gates. Two lines of the block's violation report at SS
(``build/gatesim_timed_locked/scan_top_SS_own/tchk.txt``, times in ps):

::

    t         instance                                                                  cell                check   t_ref     t_event   limit  short_by
    10635719  fle_scan_tb.g_top.dut.g_slice[7].u_result_skid.u_skid_gate.u_icg              ICGx1_ASAP7_75t_R   $setup  10635782  10635719  64     1
    10635774  fle_scan_tb.g_top.dut.g_slice[7].u_slice.u_output.g_entry[3].word[21]$_DFF_P_ SDFHx1_ASAP7_75t_R  $setup  10635837  10635774  83     20

This is the bench's timing, not the design's: the shift mode's static timing meets the
4.5 ns budget, and the timed bench, with the same netlists and files, passes. The locked
bench stays as it is, and the miss is listed (``own:gatesim_timed:locked_bench_inputs``).

Negative runs
-------------

``make gatesim-timed-negative`` passes only when both faulty runs fail for their fault. With
the hold limits of the slice's first scan flop's scan input raised to 5 ns
(``tests/gatesim/sdf_faults.py``), the timed bench at FF reports 375 violations on that
flop and "scan_out[1]: 70 of 129 shifted bits differ". With a cell entry that names no
instance, the annotation summary reports one cell not found and the run fails.

Not run
-------

The timed runs cover scan shift and one capture at the shift rate. The BIST runs, the
bypass check and the at-speed capture are still simulated without delays, and the
constraints' derates and clock uncertainty are not in the files, so the margins stay those
of static timing in shift mode (hold +12.4 ps in the slice and +12.6 ps at the top at FF).
