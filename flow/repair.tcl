# Setup and hold repair on the built tree, with the chains in tree order

source [file join [file dirname [info script]] settings.tcl]

open_built_tree [file join $::flow(RESULTS) stitch stitch.odb]
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

estimate_parasitics -placement
repair_setup_and_hold $::flow(SETUP_SLACK_MARGIN) $::flow(HOLD_SLACK_MARGIN)
check_placement -verbose

save_stage repair

# report
estimate_parasitics -placement
set report [file join [stage_dir repair] report.txt]
report_slack $report
report_tree_and_paths $report
