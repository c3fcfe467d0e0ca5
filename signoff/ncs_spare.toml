# Gannett-NCS tape-out database: spare cells in release 1.2's routed database
include = "signoff/ncs.limits.toml"
design = "eco/design.json"

# The spares drive nothing, so the reference is release 1.2's patched RTL
# synthesized afresh, as for release 1.2.
[files]
synth = "build/eco1/synth/ncs.v"
def = "build/spare/final/ncs.def"
gds = "build/spare/final/ncs.gds"

# The start is release 1.2's routed layout as make rebuilds it. Spare flops
# join clock leaves, so the spares are the exceptions of the tree too.
[frozen]
start = "build/eco1/final/ncs.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells and their tie nets are added, and spare flops join clock leaves"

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

# Spare cells, as derived in the plan's section on spare cells: a base set of
# 15 gates for each 100 control points that a cluster reaches (21 sets in 18
# clusters), two reserve sets of 44 gates and three flops, a flop on each
# clock that a cluster reaches, two tie-highs a cluster and a tie-low for each
# 16 inputs (539 cells); and the 128 tie and clock leaf nets that they join,
# with up to half as many neighbours that the router lays again
[[goal]]
figure = "cells_added"
max = 539

[[goal]]
figure = "nets_rerouted"
max = 192
