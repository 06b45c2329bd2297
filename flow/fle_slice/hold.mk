# Two changes against the slice's hold cells, made for release 1.1 (runs H1 to H9):
#
#   FLE_SLICE_SCAN_LEAVES  chains stitched again along the clock tree's leaves after the tree
#                          (flow/fle_slice/scan_leaves.tcl); with it, the locked scan bench's
#                          capture reads unknown bits from the macros' read data (run H9, a
#                          listed miss)
#   FLE_SLICE_HOLD_DELAY_CELLS
#                          the hold repair after the tree uses the kit's delay cells, as the
#                          top's does
#
# 1 turns a change on. Both on took the slice from 7,354 hold cells to 3,002 (run H5); both
# off rebuilds release 1.0.1's slice (R6).
FLE_SLICE_SCAN_LEAVES = 1
FLE_SLICE_HOLD_DELAY_CELLS = 1
