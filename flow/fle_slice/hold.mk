# Changes against the slice's hold cells, made for release 1.1 (runs H1 to H11):
#
#   FLE_SLICE_SCAN_LEAVES  chains stitched again along the clock tree's leaves after the tree
#                          (flow/fle_slice/scan_leaves.tcl); with it, the locked scan bench's
#                          capture reads unknown bits from the macros' read data (run H9, a
#                          listed miss)
#   FLE_SLICE_HOLD_DELAY_CELLS
#                          the hold repair after the tree uses the kit's delay cells, as the
#                          top's does
#   FLE_SLICE_LEAF_SHARE   a register within the hold repair's margin of a hold miss from a
#                          register on another leaf, under the same clock gate, moves to that
#                          register's leaf (flow/fle_slice/leaf_share.tcl), within
#                          FLE_SLICE_LEAF_SHARE_REACH um of the leaf's driver and up to
#                          FLE_SLICE_LEAF_SHARE_GAIN registers more on the leaf, where hold
#                          improves and setup stays above FLE_SLICE_LEAF_SHARE_SETUP ps
#
# 1 turns a change on. The first two on took the slice from 7,354 hold cells to 3,001 (run
# H5, release 1.1's slice R7); both off rebuilds release 1.0.1's slice (R6). The third, tried
# on top of them in run H11 and judged at global routing, is off: release 1.1 was in sign-off
# when it ran, and it gained 128 hold cells a slice (runs/release_1_1.rst).
FLE_SLICE_SCAN_LEAVES = 1
FLE_SLICE_HOLD_DELAY_CELLS = 1
FLE_SLICE_LEAF_SHARE = 0
FLE_SLICE_LEAF_SHARE_REACH = 10
FLE_SLICE_LEAF_SHARE_GAIN = 4
FLE_SLICE_LEAF_SHARE_SETUP = 20
