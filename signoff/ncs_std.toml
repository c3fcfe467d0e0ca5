# Gannett-NCS release 1.7 sign-off: the 1.125 GHz block, release 1.7's logic
# implemented from synthesis in release 1.3's outline and pins
include = "signoff/ncs.limits.toml"
design = "std/design.json"

# The reference is the thrice-patched RTL synthesized at 888.9 ps. The layout
# is the tape-out database, with its spare cells.
[files]
synth = "build/std/synth/ncs.v"
def = "build/std/spare/final/ncs.def"
gds = "build/std/spare/final/ncs.gds"

# The start is release 1.3's final layout as make rebuilds it. Only what the
# modem top sees of the block is kept.
[frozen]
start = "build/metal1/final/ncs.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.3: the top takes it in the same place, so die, signal pins, their order and layers stay; macros, grid below the top straps, placement, tree and routing are its own"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in operation, at the budgets of the link (chain 7) and the stream
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["cmd_*", "rpt_*"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and test inputs
[[timing.port]]
name = ["clk", "fab_clk", "rst_n", "fab_rst_n", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "port resets, each released through two-flop synchronizers in both domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in test the resets come straight from the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_cmd_fifo.wr_gray", "u_link.u_cmd_fifo.rd_gray", "u_link.u_rpt_fifo.wr_gray", "u_link.u_rpt_fifo.rd_gray"]
reason = "Gray pointers of the command and report FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_cmd_fifo.store", "u_link.u_rpt_fifo.store"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

# Power on the sustained workload: 20% below release 1.0 (70.4 mW), with the
# macros' stated figures unchanged
[[goal]]
figure = "power_mw"
max = 56
