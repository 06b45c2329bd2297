include = "signoff/fle.limits.toml"
design = "designs/fle.json"

# the slice's views, written by the flow from its latest layout
[vars]
slice_views = "build/fle_slice/abstract"

[files]
synth = "build/fle/synth/fle.v"
def = "build/fle/place/fle.def"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fle_slice"
lef = "$slice_views/fle_slice_slow.lef"
lib = { slow = "$slice_views/fle_slice_slow.lib", typical = "$slice_views/fle_slice_typical.lib", fast = "$slice_views/fle_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fle.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fle.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fle.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/fle.sdc"]

# at speed the scan inputs are held and scan_out keeps a nominal budget (the SDC says why)
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.1]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_slice*.u_slice"]
reason = "each slice takes the raw core reset and releases it through its own two-stage synchronizer, which the slice's own sign-off judges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "core reset, released through the top's four-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's synchronous reset from the port and holds it through each capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n drives the TAP flops' asynchronous resets without a synchronizer. IEEE 1149.1 holds tms high while it rises, and in Test-Logic-Reset with tms high no TAP flop changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start*"]
reason = "MBIST_CTRL start bit into the BIST scheduler's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_scheduler.done*"]
reason = "BIST done into the TAP's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_slice*.u_slice"]
to = ["u_tap.fail_map*"]
reason = "the TAP takes the slices' fail map only on the rising edge of its synchronized done"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches each chain's top segment after placement, and until then each scan_in runs straight through its slice chain's lockup latch"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow inserts where a chain passes between branches of the top's clock tree, open while clk is low"
