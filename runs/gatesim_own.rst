Gate-level scan and BIST runs
=============================

These runs simulate the layout netlists with the kit's RVT cell models, which also stand
for the LVT and SLVT cells under their names, and the project's own macro models, without
delays or timing checks, from an unknown state in every flop and macro. The make targets of ``tools/gatesim.mk`` run them, and ``gatesim`` runs them all.
Each bench exits non-zero on any miss, and so does a run that cannot read its netlist or
its chain definitions.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chain definitions
   * - slice
     - ``build/fle_slice/final/fle_slice.v``, MD5 0548a5b489e4
     - ``build/fle_slice/place/scan_chains.txt``, 9 chains of 853 and 854 flops
   * - top
     - ``build/fle/place/fle.v`` (placed), MD5 1ae490965324, with the slice's final netlist
       in all eight slices
     - ``build/fle/place/scan_chains.txt``, 72 chains of 961 to 963 flops

MD5 sums are given by their first 12 digits. The top's final netlist does not exist yet,
so the top runs used its placed netlist. Before each scan run the chains are traced in the
netlists from each ``scan_out`` back to its ``scan_in`` (``scripts/gatesim_chains.py``).
In the slice's final netlist every chain runs through its flops and lockup latch in the
order of its definitions, through 4,241 buffers and 256 inverters in all. Each chain has
an even number of inverters, so none changes polarity.

Runs
----

Scan runs shift at 10 ns with ``test_mode`` and ``scan_en`` high. Each chain gets its own
100-bit pattern (alternating bits, the chain number and its complement, walking ones and
a pseudo-random tail), which must leave its ``scan_out`` after exactly the chain's length
in cycles, inverted where the chain has an odd number of flops. One capture edge with
``scan_en`` low follows, and every captured bit must shift out known. BIST runs at 1 ns
with tck at 20 ns. They start a run through ``MBIST_CTRL`` and read ``MBIST_STATUS``
through the TAP until done, and the fail map must match the planted faults exactly.

.. list-table::
   :header-rows: 1

   * - Run (target)
     - Cycles
     - Result
     - Wall time
   * - slice scan (``gatesim-scan-slice``)
     - 1,809 at 10 ns
     - pass, 9 chains, 7,683 captured bits, none unknown
     - 1 s
   * - top scan (``gatesim-scan-top``)
     - 2,027 at 10 ns
     - pass, 72 chains, 69,255 captured bits, none unknown
     - 3 s
   * - BIST, no fault (``gatesim-bist-top``)
     - 10,453 at 1 ns
     - pass, fail map zero on all 80 macros
     - 4 s
   * - BIST, read data bit 77 of slice 3 macro 8 stuck at 1
     - 10,453 at 1 ns
     - pass, ``MBIST_STATUS`` bit 39 alone set
     - 3 s
   * - BIST, one stuck bit in each of the 80 macros
     - 10,453 at 1 ns
     - pass, all 80 fail bits set
     - 3 s

Done showed at the fourth read of ``MBIST_STATUS``, 7,090 cycles after the start bit's
update, against the specification's limit of 50,000. ``key_ready`` was held for 5,162
cycles and rose 5,174 cycles after that update. The ``gatesim`` target took 21 s in all
on four threads, with the chain traces, and a top run used at most 0.8 GB.

Bad inputs
----------

Each check was run once on a bad input and failed. The bad inputs were copies made outside
the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - slice chain trace and scan bench
     - chain 3 one flop short in a copy of the definitions
     - The trace fails on chain 3. The bench fails, as chain 3's pattern leaves after 854
       cycles where 853 are expected.
   * - slice chain trace and scan bench
     - the scan inputs of the flops at position 400 of chains 1 and 2 swapped in a copy of
       the netlist, so that both chains keep their length
     - The trace fails, each chain leading back to the other's ``scan_in``. The bench
       fails, each output showing the other chain's pattern.
   * - slice capture check
     - the D input of one flop of chain 5 left unconnected
     - The bench fails on one unknown captured bit, 554 flops from the chain's end.
   * - top chain trace and scan bench
     - chain 40 one flop short in a copy of the definitions
     - Both fail on chain 40.
   * - top chain trace and scan bench
     - the scan inputs of the flops at position 60 of chains 10 and 11 swapped
     - Both fail on chains 10 and 11.
   * - BIST bench
     - slice 3 macro 8 faulty and the run told to expect no failure (``+expect_fail=none``)
     - The bench fails on the fail map.
   * - scan and BIST runs
     - chain definitions missing, top netlist missing
     - Both fail.

Open points
-----------

The top runs must be repeated on the top's final netlist, which ``GATESIM_TOP_NETLIST``
names by default. The chain definitions are read from the placement folders, where the
flow writes them, and the trace shows whether a later netlist still matches them.

Run G2, final netlists
----------------------

G2 repeated ``make gatesim`` on the final netlists of runs R3 (slice,
``build/fle_slice/final/fle_slice.v``, MD5 7a8ae1587998) and T1 (top,
``build/fle/final/fle.v``, MD5 f355fbc04eb5), with the top's chain definitions written
after its clock tree (``build/fle/final/scan_chains.txt``), at commit 75f1339 and the tool
layer of the commit that follows it. Every run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - slice scan
     - 9 chains of 853 to 854 flops, 1,809 cycles at 10 ns, no miss
   * - top scan
     - 72 chains of 961 to 963 flops through the top and eight slices, 2,027 cycles, no miss,
       69,255 captured bits none unknown
   * - BIST through the TAP
     - done at the fourth read of MBIST_STATUS, 7,090 clk cycles after the start bit's
       update, 0 of 80 macros failing
   * - BIST with slice 3 macro 8 stuck
     - only that macro's bit (39) set
   * - BIST with a stuck bit in every macro
     - all 80 bits set

G3 (the final netlists of R4 and T2)
------------------------------------

``make gatesim`` ran again on the slice's final netlist of run R4 (after its ECO stage)
and the top's final netlist of run T2, with the top's chain definitions after its clock
tree, on commit 2ef3214's flow and the working copy of the top's flow that became commit
ed5a020. Every run passed, with the same figures as G2: the slice's 9 chains of 853 to
854 flops (1,809 cycles, no miss; 4,472 buffers and 196 inverters on the chains), the
top's 72 chains of 961 to 963 flops (2,027 cycles, no miss, 69,255 captured bits none
unknown; the new scan input buffers among 38,607 buffers on the chains), and BIST through
the TAP done 7,090 cycles after the start bit's update with 0, 1 (slice 3 macro 8) and 80
of 80 macros failing as set. T3 differs from T2 in the ECO's cells only; its own sign-off
ran the bench's gate-level items on its final netlist (gatesim, 24 of 24).

G4 (the final netlists of R5 and T5)
------------------------------------

``make gatesim`` ran on the final netlists of the 7:1 floorplan, the slice of run R5 and
the top of run T5, at commit 3a1c073, in 78 seconds. Every run passed: the slice's 9
chains of 853 to 854 flops (1,809 cycles at 10 ns, no miss; 4,047 buffers and 216
inverters on the chains), the top's 72 chains of 961 to 963 flops (2,027 cycles, no miss,
69,255 captured bits none unknown; 34,737 buffers and 2,954 inverters on the chains), and
BIST through the TAP done at the fourth read of MBIST_STATUS, 7,090 clk cycles after the
start bit's update, with 0, 1 (slice 3 macro 8, bit 39) and 80 of 80 macros failing as
set. ``key_ready`` was held for 5,162 cycles of the run.
