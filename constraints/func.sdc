# Datca-CIM functional mode (times in ps, loads in fF)

# core clock
# Release 3.0 is built and signed off at 1.475 GHz alone. CORE_PERIOD
# still sets another period, such as the 1.6 GHz grade's 625.0 ps.
set core_period 677.9
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock
# axi_clk is clk divided by two outside the block with its rising edges on
# every other clk edge, so it is created on its own port with the same phase
# and paths between the two clocks are timed as ordinary synchronous paths.
create_clock -name axi_clk -period [expr {2 * $core_period}] [get_ports axi_clk]

# uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock phase at the pins
# axi_clk is divided from clk outside the block, and its edge may stand up
# to 20 ps either side of the clk edge at the pins. Paths between the two
# clocks carry that on top of the uncertainty above.
set_clock_uncertainty -setup 40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their cell
# delays are derated by 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# mode
# Functional mode keeps scan shift off, which also leaves every clock gate
# under the control of its own enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers once
# the tree is built. Before it the helper gives plain -clock options.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# FFT input
set fft_inputs [get_ports fft_* -filter "direction == input"]
set fft_outputs [get_ports fft_* -filter "direction == output"]
set_input_delay {*}$core -max 340 $fft_inputs
set_input_delay {*}$core -min 0 $fft_inputs
set_output_delay {*}$core -max 340 $fft_outputs
set_output_delay {*}$core -min 0 $fft_outputs

# equalizer input
set eq_inputs [get_ports eq_* -filter "direction == input"]
set eq_outputs [get_ports eq_* -filter "direction == output"]
set_input_delay {*}$core -max 270 $eq_inputs
set_input_delay {*}$core -min 0 $eq_inputs
set_output_delay {*}$core -max 270 $eq_outputs
set_output_delay {*}$core -min 0 $eq_outputs

# demapper output
set dm_inputs [get_ports dm_* -filter "direction == input"]
set dm_outputs [get_ports dm_* -filter "direction == output"]
set_input_delay {*}$core -max 240 $dm_inputs
set_input_delay {*}$core -min 0 $dm_inputs
set_output_delay {*}$core -max 240 $dm_outputs
set_output_delay {*}$core -min 0 $dm_outputs

# AXI4-Lite slave
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 680 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 680 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan chain ends
# The chains stay connected in this mode, so their ends are timed against clk
# to keep the first and last flops of each chain checked. 339 ps is half the
# 1.475 GHz period and is kept at both grades.
set_input_delay {*}$core -max 339 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 339 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
# rst_n and axi_rst_n are asynchronous at the pins and feed only the first
# stage of their two-flop synchronizers, so they are bounded to one core
# period from the pin without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No hold check on the reset pins, because the synchronizer takes an arrival
# in any phase of the clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
