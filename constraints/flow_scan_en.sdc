# Layout flow only: scan_en's hold, read after func.sdc once the tree is built

# scan enable
# func.sdc holds scan_en at 0, so no stage would see the hold paths that shift
# mode times from it with a 0 ps minimum delay. Here it gets that minimum
# against clk and no maximum, so hold repair covers the scan enable tree while
# its setup stays with shift mode's 2 ns budget.
unset_case_analysis [get_ports scan_en]
set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports scan_en]
