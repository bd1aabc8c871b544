# Setup and hold repair on the built tree, with the chains in tree order

source [file join [file dirname [info script]] settings.tcl]

open_built_tree [file join $::flow(RESULTS) stitch stitch.odb]
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

estimate_parasitics -placement
repair_timing -setup -setup_margin $::flow(SETUP_SLACK_MARGIN) -skip_vt_swap
unset_dont_use $::flow(HOLD_CELLS)
repair_timing -hold -hold_margin $::flow(HOLD_SLACK_MARGIN) -skip_vt_swap
set_dont_use $::flow(HOLD_CELLS)
detailed_placement
check_placement -verbose

save_stage repair

# report
estimate_parasitics -placement
set report [file join [stage_dir repair] report.txt]
report_slack $report
report_hold_buffers $report
report_insertion $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
