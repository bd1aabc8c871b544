rtl/datca_tables_pkg.sv
tb/models/icg_cell.sv
tb/models/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/eq_buffer.sv
rtl/output_queue.sv
rtl/weighting.sv
tb/unit/weighting_tb.sv
