# Datca-CIM, compact derivative: the block's limits at 1.475 GHz in a die of
# at most 85% of release 2.0's 76,150 um2, at no more power than release 2.0.
kind = "block"
kit = "asap7"
# about 78,000 cells at the planned 8 lanes (statement of work)
cells = 78000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.3558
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

# At most 85% of release 2.0's die, still at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 64727

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# Release 2.0 drew 225.94 mW at TT with the workload at 1.475 GHz.
[[goal]]
figure = "power_mw"
max = 226.0

[power.macro_mw]
fakeram_256x64 = 1.0
fakeram_256x128 = 1.8
