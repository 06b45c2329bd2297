Run T6: a shorter top trunk against the hold buffering at the ports
===================================================================

T3's top had 50,200 cells of its own against 19,360 synthesized, and 20,868 of them were
hold buffers, mostly on the key inputs. Their padding is set by the derates on the clock
path that the port budgets' reference register does not share with a far slice's capture
registers, about 850 ps of insertion at SS. Two changes were measured against it.

The 7:1 outline (run T5, commit 91d5016 with the flow of ee7d101) shortens the block by
148.6 um and the trunk from the clk port to each slice pin with it. Run T6 then took T5's
placed top, unchanged, and built the trunk with segments of 186 um in place of 93
(``FLE_TRUNK_SEGMENT=186``, one BUFx12f a segment on M6 and M7), from the tree step on, in
a scratch build folder at four threads. Everything else, the tap balancing in the ECO
stage included, was T5's.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk buffers
     - Slice pin latency at SS (ps)
     - Top cells
     - Hold buffers
     - Top power (mW, flow)
     - Port path setup after ECO (ps, flow)
   * - T4 (8.61:1, 93 um)
     - 53
     - 604.7 to 636.3
     - 48,847
     - 19,164
     -
     - -56.3
   * - T5 (7:1, 93 um)
     - 52
     - 561.7 to 582.8
     - 43,363
     - 14,548
     - 16.9
     - +1.4
   * - T6 (7:1, 186 um)
     - 41
     - 532.0 to 566.1
     - 47,000
     - 18,107
     - 17.4
     - +0.6

Slice pin latencies are the routed, extracted ones of each final layout
(``clock_branches.txt``). Power is the top's own cells alone, from the place-and-route
tool's ``report_power`` at SS with 10% input activity on estimated wires, for comparison
only (the slices carry no power in that view); sign-off's figure of T5 is in the run
table. Port path setup is the flow's worst slow setup after the ECO, with the late input
budgets grown as the ECO grows them (T4 by the whole gap at the reference, T5 and T6 by the
unshared part).

The outline did what was expected of it: 4,616 fewer hold buffers and 5,484 fewer top
cells than T4. The longer segments did not. With 41 trunk buffers in place of 52 the slice
pins came only 17 to 30 ps earlier, since each BUFx12f then drives 186 um of wire with a slower
edge, and 3,559 more hold buffers went in. The hold padding follows the unshared part of
the tree, below the root, which the segment length barely moves; the trunk up to the root
is shared by every port path and its derate is credited. T5 keeps 93 um segments. What
would move the padding is a reference register nearer each port's capture register, which
one budget reference for the whole block does not allow.
