include = "signoff/fle_slice_eco1.limits.toml"
design = "designs/fle_slice_eco1.json"

[files]
synth = "build/fle_slice_eco1/synth/fle_slice.v"
def = "build/fle_slice_eco1/final/fle_slice.def"
gds = "build/fle_slice_eco1/final/fle_slice.gds"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The 256x128 macro is taken at 3 mW at 1 GHz. In the workload of run R4 its Liberty view
# gave 2.850 mW (the mean of the five instances), so the difference is added here. The
# 256x64 macro's view gives 2.85 mW, over the 2 mW taken for it, so its own figure stands.
macro_mw.fakeram_256x128 = 0.150

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fle_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fle_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fle_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fle_slice.sdc"]

# slice port budgets, derived from the top's floorplan in the SDC
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["key_*", "res_*", "cfg_*", "mbist_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [-0.025, 0.15]
output_ns = [-0.05, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift", "capture", "mbist"]
output_ns = [-0.05, 0.15]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "mbist"]
input_ns = [-0.05, 0.15]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [-0.05, 5.25]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, released through the slice's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives every register's synchronous reset from the port and holds it through each capture"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after placement, and until then each scan_in feeds its chain's lockup latch straight"

[[allow]]
what = "latch"
names = ["g_chain*.u_scan_lockup.u_latch"]
reason = "lockup latch at the end of each chain, open while clk is low, so that it holds the last bit across the rising edge for top flops on a later branch of the tree"

# ECO 1 on release 1.1's routed slice (run R7): the change's cells are new, every start cell
# stays where it was, and the CRC cells on the row address fold's capture paths change
# flavour in place. The netlist and the logic change by the bypass, and the rows and layers
# by its cells and wires, so those aren't kept.
[frozen]
start = "build/fle_slice/final/fle_slice.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["eco1_shift_seen*"]
reason = "the bypass flag is a new clock sink, on the reset synchronizer's leaf beside it"

# ECO 1's own targets, from the patch. Added: the 1,081 cells of the changed cones and one
# buffer for each of the 642 signals that they take from in front of a macro or from a port,
# at least, and at most 557 hold cells (the block's 42,000 less release 1.1's 37,539, shared
# by eight slices) and 100 buffers on the new nets beside them. Nothing moves or goes.
[[goal]]
figure = "cells_added"
min = 1723
max = 2380

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
