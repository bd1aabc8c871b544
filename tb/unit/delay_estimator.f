rtl/datca_tables_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/basis_gen.sv
rtl/cmac_lane.sv
rtl/delay_estimator.sv
rtl/power_map.sv
tb/models/icg_cell.sv
tb/models/fakeram_256x64.sv
tb/unit/delay_estimator_tb.sv
