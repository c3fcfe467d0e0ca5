# Gannett-NCS release 1.2 sign-off: the ABORT ECO on release 1.1's routed database
include = "signoff/ncs.limits.toml"
design = "eco/design.json"

# The reference is the patched RTL synthesized afresh, so that equiv proves
# the ECO's netlist equal to it.
[files]
synth = "build/eco1/synth/ncs.v"
def = "build/eco1/final/ncs.def"
gds = "build/eco1/final/ncs.gds"

# The start is release 1.1's routed layout as make rebuilds it. The three new
# registers join the clock tree's leaf net that clocks u_seq.status_bad, next
# to which they sit in scan chain 6.
[frozen]
start = "build/ncs/final/ncs.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_seq.cap_cut*", "u_seq.win_cut*", "u_seq.ack_pushed*"]
reason = "the ECO adds three scan flops to a leaf of the clock tree"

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

# ECO size, as derived in the plan's ECO section: the patch's 63 cells and
# three scan flops, and a repair buffer at each D pin that the patch drives
[[goal]]
figure = "cells_added"
max = 85

[[goal]]
figure = "nets_rerouted"
max = 170
