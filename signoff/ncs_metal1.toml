# Gannett-NCS release 1.3 sign-off: the revision field as a metal-only ECO
# on the tape-out database's spare cells
include = "signoff/ncs.limits.toml"
design = "eco/metal1/design.json"

# The reference is the twice-patched RTL synthesized afresh.
[files]
synth = "build/metal1/synth/ncs.v"
def = "build/metal1/final/ncs.def"
gds = "build/metal1/final/ncs.gds"

# The start is the tape-out database's final layout. Only wires change.
[frozen]
start = "build/spare/final/ncs.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only change: spare cells are rewired, and no cell is added, moved, resized or removed"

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

# Metal ECO size, as derived in the plan's section Metal ECO for release
# 1.3: no cell added, and the 23 nets that the seven spares touch (three
# decodes, rpt_push's and push_result's nets, four old next states, three new
# select nets, four new D nets, the tie nets whose pins move) with a few
# neighbours that the router lays again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
