# Gannett-NCS 1.25 GHz speed grade limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                  # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                 # each rail, 2.0 mW a 256x64 macro and 1.2 mW a 256x32 macro

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[timing]
max_delay_ns = 0.8              # crossing paths, at most the shorter period

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Sample stream, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Command and report link, north edge
[[timing.port]]
name = ["cmd_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained workload, longest pass
[[goal]]
figure = "bench_pass_cycles"
max = 22000

# Same outline as release 1.3, so that either grade fits the modem top
[[goal]]
figure = "die_area_um2"
min = 33392
max = 33393

# Power on the sustained workload: the 56 mW budget of release 1.1 at
# 1.125 GHz, scaled to 1.25 GHz
[[goal]]
figure = "power_mw"
max = 62
