tb/models/icg_cell.sv
rtl/clock_gate.sv
rtl/sequencer.sv
tb/unit/sequencer_tb.sv
