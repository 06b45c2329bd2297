Placement runs P1 and P2
========================

P1 was the first placement of both levels at five stages, from commit 5829568 with the
top's RTL of that hour, by ``make slice-ci`` and ``make top-place`` at eight threads.
Both levels passed the flow's stage checks (no unconstrained endpoint, no constraint that
matches nothing, legal macros, every supply connected), and the slice's placed netlist
was proved equal to its RTL.

The slice missed by 70.9 ps in func and mbist on ``rst_n`` to ``res_valid`` and
``key_ready``, eight levels deep. The test-mode bypass of the reset synchronizer had been
mapped to an OA222 with a redundant term, so case analysis on ``test_mode`` no longer cut
``rst_n`` from the reset net, and the 300 ps bound on ``rst_n`` then held every register.
The top missed by 975.8 ps on the same cause, spread over 1.5 mm from one synchronizer in
the west column.

The fix (commit 1e716e1) builds the bypass from kit cells, an inverter and an AOI22,
where case analysis cuts the unused input, and gives each slice's strip registers a
reset synchronizer of their own beside the slice.

P2 reran both levels from that commit with the flow of commit 6e68054.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - P1 WNS (ps)
     - P2 WNS (ps)
     - P2 TNS (ps)
   * - slice, func and mbist
     - -70.9
     - +34.1
     - 0
   * - slice, capture
     - +9.6
     - +34.1
     - 0
   * - top, func, mbist and tap
     - -975.8
     - -976.1
     - -10,669.8
   * - top, capture
     - -642.8
     - -83.4
     - -96.4

The slice now meets placed timing in every at-speed mode. At the top every
register-to-register path passes (worst +16.6 ps, from a strip synchronizer to the BIST
broadcast stage), and the misses are all on the core reset::

   -976.1     56  rst_n -> g_slice[7].u_slice
   -672.4     53  rst_n -> g_slice[7].u_reset_sync.stage[3]
   -114.1     17  g_slice[4].u_reset_sync.stage[3] -> res_valid[4]
    -83.4     34  rst_n -> res_valid[7]                  (capture)

``rst_n`` reaches slice 7 through a chain of 56 small buffers of 20 to 50 ps each, 1.87 ns
against a 1 ns bound. Shift mode was not timed in P1 or P2. Hold was not repaired, since
no clock tree exists yet. SLVT cells are 1.3% of the slice and 2.4% of the top.
