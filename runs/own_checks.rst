Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed, as below. The
bad inputs were made in scratch folders under build/ and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - flow stage check, constraint matching nothing
     - an extra ``get_ports no_such_port`` in a copy of the SDC
     - failed, stage removed
   * - flow stage check, unconstrained endpoint
     - the ``res_*`` output delays removed
     - failed on 97 unconstrained endpoints
   * - flow stage check, illegal macro
     - a macro moved and unfixed
     - failed as overlapping and not fixed
   * - flow stage check, unconnected supply
     - a VDD pin disconnected
     - failed; it also found the top's lockup latches off the supply nets, since mended
   * - floorplan and scan target check (``scripts/check_targets.py``)
     - a slice DEF with one SRAM mirrored and clk moved to the north edge; a DEF without
       its NETS section; a missing DEF; a top chain of 1,003 flops
     - exit 1 on orientation and pin side; exit 2 on the unreadable and missing files;
       FAIL on the chain, 4.28% from the mean
   * - reference model self-test (``model/fle_model.py --self-test --corrupt``)
     - a wrong CRC check value
     - FAIL, exit 1
   * - testbench
     - nine faults in a wrapper of the block (a result bit flipped, a result lost or
       doubled, a key_ready glitch, tdo inverted, key_ready high in reset, read-back data
       corrupted, a reserved packet applied, a write dropped), and the RTL copies of each
       caught mutant
     - BENCH FAIL in each
   * - faulty-macro run (``tests/run_faulty_macro.py``)
     - no fault planted, or the neighbouring bit expected
     - fails
   * - fifo fence hook (``flow/fle_slice/fifo_fence.tcl``)
     - a wrong stage count
     - stops with an error
