# Cells kept out of the layout, with the reason for each entry. Both levels share the list:
# they are built from the same kit's cells, with the same needs.
#
#   *x1p*, *xp*  cells of fractional drive: the platform's list, to ease congestion; the
#                netlists are synthesized without them too
#   SDF*         synthesis makes plain flops, which the scan swap replaces by their scan
#                twins after the floorplan; repairs keep that choice
#   ICG*         the clock gates are instantiated in the RTL, and the tree copies them
#   DFFHQx4*     a flop without a scan twin
FLE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The kit's delay cells (HB1 to HB4, all xp67), which the list above bars, are freed for the
# hold repair after the clock tree at both levels (each level's cts_repair.tcl), and for that
# repair alone: a buffer gives about 10 ps at the fast corner, so a path 40 ps short took four.
# The repairs on global routes and the routed ECO keep the list as it is: with the delay cells
# free there too, the slice's repair on global routes took as many cells (948 against 958, run
# H4) and turned port buffers and setup's buffers into delay cells.
FLE_HOLD_CELLS = HB*_ASAP7_75t_*
