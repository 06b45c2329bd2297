Runs H1 to H9: hold cells of the slice and the top
==================================================

These runs go after the hold cells of release 1.0.1 (slice R6, top T7), on the frozen RTL
and with the constraints, port budgets, derates and limits unchanged. Each idea was laid out
to the clock tree and global routing first and judged there. The scratch runs H1 to H4 used
4 threads; H5 and the tops from H5 on were built at the 8 threads of the flow's default.
Hold cells are the buffers and delay cells that a hold repair inserted (named ``hold<N>``);
counts after the clock tree and after global routing come from each stage's database, the
final ones from the final DEF. A string is a run of hold cells from its first cell to the
pins it ends on, traced in the final database.

Where the slice's hold cells came from
--------------------------------------

Traced in R6's final layout, 7,354 hold cells in 4,436 strings:

.. list-table::
   :header-rows: 1

   * - Strings ending on
     - R6
     - H5
   * - a scan flop's SI
     - 2,753 (92 more reach logic too)
     - 179 (4 more reach logic too)
   * - a flop's D
     - 632
     - 920
   * - a macro's input
     - 210
     - 526
   * - other logic
     - 653
     - 379
   * - an output port
     - 95
     - 27
   * - all strings
     - 4,436
     - 2,038

Most strings sat on scan stitches: placement stitched each chain through a strip of the
slice, so a chain changed leaf of the clock tree at almost every step, and each step then
saw the skew and the derates of the tree's unshared part. The slice also repaired hold with
buffers of about 10 ps each at FF, since its don't-use list barred the kit's delay cells.

Slice attempts
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells after the tree
     - Added on global routes
     - Setup after the tree / on global routes (flow, SS)
     - Verdict
   * - R6
     - release 1.0.1's flow
     - 6,137
     - 1,217 (7,354 routed)
     - +3.3 / +21.3 ps
     - reference
   * - H1
     - delay cells HB1 to HB4 free for the hold repair after the tree (item 1)
     - 4,461 (2,818 HB1, 553 HB2, 827 HB3, 231 HB4, 31 buffers)
     - 1,612 buffers
     - -11.7 / +99.0 ps
     - kept, with H2
   * - H2
     - chains stitched again along the tree's leaves after the tree, buffers for hold (item 2)
     - 3,638
     - 771
     - +8.9 / +90.7 ps
     - kept, with H1
   * - H3
     - H1 and H2 together
     - 2,044
     - 958
     - -12.8 / +34.3 ps
     - kept
   * - H4
     - H3, with the delay cells free on global routes and in the ECO too
     - 2,044
     - 948 (2,992 routed)
     - -12.8 / +36.0 ps
     - dropped: no fewer cells, and the stock repair on global routes turned 139 port
       buffers and 49 setup buffers into delay cells
   * - H5
     - H3 at 8 threads, routed, ECO and final
     - 2,044
     - 958 (3,002 routed, 0 added by the ECO)
     - -12.8 / +34.3 ps; routed +56.9 ps, hold +13.4 ps at FF
     - the slice of release 1.1's candidate

H5 routed with zero router violations, so the delay cells' pins are reached. Its chains
change leaf 285 times in 7,683 flops (placement's chains: nearly every step) and keep their
lengths, 853 to 854 flops, with 9 scan buffers that fed scan inputs alone removed.

H5's whole sign-off run (``-j 4``, 57 minutes beside other runs) ends in SIGNOFF PASS, 28
checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (release 1.0)
     - R6 (release 1.0.1)
     - H5
   * - hold cells
     - 8,553
     - 7,354
     - 3,002
   * - cells in the final netlist
     - 34,156
     - 33,217
     - 28,828
   * - cell area
     - 5,219.5 um2
     - 5,159.3 um2
     - 4,760.3 um2
   * - power at TT, workload (estimate)
     - 47.75 mW
     - 47.42 mW
     - 46.56 mW
   * - setup at SS
     - +88.0 ps
     - +45.4 ps
     - +67.4 ps
   * - hold at FF
     - +14.0 ps
     - +10.7 ps
     - +12.3 ps
   * - wire length
     - 325,128 um
     - 328,339 um
     - 331,773 um

Top attempts
------------

The top's hold cells come mostly from the key inputs. A key bit's skid register stands
beside its slice, and a far slice's skid registers take the clock up to 76 ps after the
mean arrival over the port registers, which the port budgets count from (at FF, run H8):
each such bit then needs about 85 ps of delay on its input path.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells after the tree
     - Added on global routes
     - Final
     - Verdict
   * - T7
     - release 1.0.1's top, with R6
     - 11,223
     - 3,073
     - 15,773 (before the ECO's setup margin)
     - reference
   * - H5t, H8
     - the top's flow unchanged, with H5's slice (H8 is H5t built again: the same counts)
     - 11,127
     - 629
     - 13,519
     - the top of release 1.1's candidate
   * - H6, H7
     - the top's runs of chain flops between its slices and lockup latches stitched again
       along the tree's leaves (item 2): steps between leaves from 4,746 to 656
     - 9,091
     - 3,879, at 449 ends, most of them key skid registers missing hold by up to 96 ps
       on global routes; setup -71.9 ps there (flow)
     - not routed
     - dropped: 1,966 more cells than H5t by global routing; the cause on the key paths was
       not found in this pass. H6 (6 threads) and H7 (8 threads) gave the same counts
   * - H9
     - H8 with release 1.0.1's top ECO (10 ps of setup in hand)
     - 11,127
     - 629
     - 13,531
     - the top of release 1.1's candidate

Traced in H8's final layout, the top's 13,519 hold cells form 6,055 strings: 2,069 end on a
scan flop's SI, 1,835 on a flop's D and 665 more on a D through logic, 1,416 in other logic
and 65 at output ports.

H8's block: 8 x 3,001 + 13,519 = 37,527 hold cells by the project's own count (the own
check's ``hold_cells/block`` item), against 74,597 in release 1.0.1's first T7 (8 x 7,353
+ 15,773) and 82,972 in release 1.0. Sign-off's slack check alone on H8's top (``--only
slack``) passes: setup +44.1 ps at SS, hold +1.8 ps at FF. H9, the same with release
1.0.1's top ECO, keeps 13,531 of its own (block 37,539) and passes the same check with
setup +50.6 ps and hold +12.6 ps. H9's whole sign-off run was stopped after 25 minutes,
when three sign-off runs together left 2 GB of the machine's memory free; it has no
verdict.

Gate-level runs on H5 and H9
----------------------------

``make gatesim`` on the final netlists of H5 and H9: every chain traces as the new chain
definitions say and shifts through (slice: 9 chains of 853 to 854 flops; block: 72 of 961
to 963), and BIST through the TAP finishes in 7,090 cycles as before. The scan capture
fails: the slice's run reads 192 captured bits as unknown on chains 1 and 6, the block's
1,408 on the chains that run through those two slice chains. The first unknown bits sit
in read-data registers of the macros (``range_data``, ``exact_data``), which load the
macros' read data through clock gates. The cause as read from the RTL and the macro model,
not traced in the simulation: the model's read data is unknown until a read of a written
word, no scan pattern writes the macros, and whether the capture cycle clocks these
registers depends on the bits that the chains load into their gates' enable registers,
so on the chain order; with placement's order (R6, T7) every captured bit is known. The
scan bench, locked as released, counts any unknown captured bit as a miss, so this stays a
listed miss of the leaf stitch; neither the chain order nor the bench was changed to pass
it. A capture that masks the macros' read data, or that writes the macros first, would
judge the new order.

The two slice changes stay in the flow, off (``flow/fle_slice/hold.mk``), so that the
flow at this commit rebuilds release 1.0.1; turning both on rebuilds H5.


Not attempted in this pass
--------------------------

- Item 3, sink clustering for registers joined by a direct flop-to-flop path: the tree
  builder clusters by place alone, and H5's remaining strings on a D (920) and at macro
  inputs (526, which the macros' 50 ps hold time sets) were not traced to leaf pairs.
- Item 4, the top's key inputs beyond the delay cells: the far slices' skid registers
  take the clock late against the budget's reference; no change was tried.

Later
-----

Release 1.1 turned both slice changes on (commit f6fb01d) and is H5's slice and H9's top,
built again as R7 and T8; item 3 was then tried as run H11. runs/release_1_1.rst has both.
