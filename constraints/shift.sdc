# Datca-CIM scan shift mode (times in ps, loads in fF)

# clocks
# The tester shifts at 200 MHz on both clock pins with the same phase.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]

# uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their cell
# delays are derated by 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan enable
# scan_en selects the scan input of every flop and opens every clock gate.
# The tester switches it between shift and capture, so it is timed as a
# shift input rather than held by case analysis.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports
# The tester holds these during shift. They keep a delay so that the data
# pins behind them stay checked.
set core_inputs [get_ports {fft_* eq_* dm_*} -filter "direction == input"]
set core_outputs [get_ports {fft_* eq_* dm_*} -filter "direction == output"]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous at the pins and feed only the first
# stage of their synchronizers, so they are bounded from the pin without
# clock latency.
set_max_delay 677.9 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No hold check on the reset pins, because the synchronizer takes an arrival
# in any phase of the clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
