# Gannett-NCS release 1.6 sign-off: the wide-window derivative, release 1.3's
# function with each window set in two 256x128 macros, implemented from
# synthesis in the compact derivative's outline
include = "signoff/ncs_wide.limits.toml"
design = "wide/design.json"

# The reference is the derivative's RTL synthesized at 888.9 ps. The layout
# is the derivative's tape-out database, with its spare cells.
[files]
synth = "build/wide/synth/ncs.v"
def = "build/wide/spare/final/ncs.def"
gds = "build/wide/spare/final/ncs.gds"

# The start is release 1.3's final layout as make rebuilds it. Only the
# ports and the order of the pins on each edge are kept.
[frozen]
start = "build/metal1/final/ncs.def"
keep = ["ports", "pin_order"]
reason = "the top keeps the order of its channels: each port stays on release 1.3's edge in release 1.3's order; the outline is the compact derivative's, so the pin shapes' places, the die and everything inside are the derivative's own"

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
name = "fakeram_256x128"
model = ["wide/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Not in the derivative: the frozen table's start, release 1.3's final
# layout, holds eight of them, and its DEF reads only with their LEF
[[macro]]
name = "fakeram_256x64"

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
