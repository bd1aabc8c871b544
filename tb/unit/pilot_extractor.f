rtl/datca_gold_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/gold_sequence.sv
rtl/pilot_extractor.sv
rtl/pilot_store.sv
tb/models/icg_cell.sv
tb/models/fakeram_256x64.sv
tb/unit/pilot_extractor_tb.sv
