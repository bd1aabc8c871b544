tb/models/icg_cell.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/axi_regs.sv
tb/unit/axi_regs_tb.sv
