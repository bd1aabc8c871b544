# Datca-CIM, 1.6 GHz grade: the block's limits with the core clock at 625.0 ps
# and the AXI clock at 1250.0 ps. Port budgets and uncertainty stay as the
# specification gives them; the SRAM loads scale with the clock.
kind = "block"
kit = "asap7"
cells = 156000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[goal]]
figure = "bench_release_cycles"
max = 105315

[[goal]]
figure = "bench_release_gap_cycles"
max = 0

[[goal]]
figure = "bench_estimate_cycles"

# Outline fixed at RTL freeze: 63% starting utilization of the frozen
# netlist at 1.6:1, die 349.056 x 218.160 um.
[[goal]]
figure = "die_area_um2"
min = 76149
max = 76151

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# 1.0 and 1.8 mW at 1.475 GHz, scaled by 1.6 / 1.475
[power.macro_mw]
fakeram_256x64 = 1.085
fakeram_256x128 = 1.953
