Placement runs P3 and P4
========================

P3 placed the top again from commit 1e716e1's RTL with the tool settings of commit
ca3ad91 and the hook of commit 71a0397, over the slice of P2. P4 rebuilt both levels from
commit 71a0397 through ``make top-place`` at eight threads, with the slice's result pins
moved over its last stage column (commit 94eeb84) and content stamps in place of file
dates.

The 56 buffers on ``rst_n`` in P2 sat about 36 um apart, each driving about 7 fF, so the
1.87 ns to slice 7 was nearly all buffer delay. They came from the repair's own crosstalk
cure, which cuts every net ahead of an asynchronous reset pin, into a hardened block or
over one into short pieces. Neither the specification nor sign-off limits crosstalk, so
the top's placement goes without that cure. ``rst_n`` and the scan outputs, the only
at-speed nets that run 1.2 to 1.5 mm, are estimated and routed on M4 to M7. Each strip's
reset synchronizer is fixed beside its slice in the south strip; before that, the placer
had pulled slice 4's synchronizer 400 um west of its strips.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - P2 WNS (ps)
     - P3 WNS (ps)
     - P4 WNS (ps)
     - P4 TNS (ps)
   * - slice, func, capture and mbist
     - +34.1
     - +34.1
     - +30.2
     - 0
   * - slice, shift
     - not run
     - not run
     - +505.8
     - 0
   * - top, func, mbist and tap
     - -976.1
     - +60.2
     - -9.7
     - -9.7
   * - top, capture
     - -83.4
     - +109.5
     - -9.7
     - -9.7
   * - top, shift
     - not run
     - -1,045.7
     - -550.1
     - -2,712.7

Hold after placement at FF, before any hold repair: slice -43.3 ps, top +5.6 ps (P4).
Overflow 0.098 at both levels. SLVT cells: slice 1.9%, top 3.1% (P4). The slice placed
at 53.8% utilization, the top at 88.2% (its slices count as macros).

P4's worst path at the top runs from slice 0's scan-out lockup latch, which opens on the
falling edge, into a top flop's scan input, a half cycle that the kit's Liberty checks
whether or not scan_en selects it::

    -9.7      5  g_slice[0].u_slice -> g_slice[0].u_key_skid.skid_data[210]  (SI)
    72.5     15  g_slice[5].u_key_skid.skid_data[216] -> scan_out[51]
    72.8     32  rst_n -> g_slice[7].u_slice

Both levels are therefore within the 50 ps of the period that the trial netlist allows in
func, capture and mbist (and tap at the top).

Shift mode misses at the top: the 72 ``scan_in`` ports run 0.2 to 1.4 mm to the slices'
pins with no buffer, because the flow repairs in func mode, where the top's SDC holds
``scan_in`` by case analysis, and the port buffering skips such inputs. The same wires
break the slew limit. This is open.

A trial global route of P3 without repair read func -204 ps on ``rst_n`` (1,100.6 ps
arrival), as routed capacitance on that chain came out 30 to 60% above the placement
estimate. The repair after global routing must recover it.
