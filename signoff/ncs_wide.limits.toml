# Gannett-NCS wide-window derivative limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                  # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                 # each rail, 4.0 mW a 256x128 macro and 1.2 mW a 256x32 macro

[power]
macro_mw.fakeram_256x128 = 4.0  # 2.0 mW a 256x64 macro, scaled by its bits
macro_mw.fakeram7_256x32 = 1.2

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[timing]
max_delay_ns = 0.8              # crossing paths, at most the shorter period

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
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

# Outline of the wide-window derivative: the compact derivative's slot, at
# most 80% of release 1.3's die (33,392 um2), still 1.4 to 1
[[goal]]
figure = "die_area_um2"
max = 26714

# Power on the sustained workload: release 1.1's budget
[[goal]]
figure = "power_mw"
max = 56
