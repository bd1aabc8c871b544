source [file join [file dirname [info script]] settings.tcl]

open_built_tree [file join $::flow(RESULTS) repair repair.odb]

set dir [stage_dir route]
set report [file join $dir report.txt]

# global route
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) \
  -clock $::flow(MIN_CLOCK_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) $::flow(ROUTING_LAYER_ADJUSTMENT)
file delete [file join $dir congestion.rpt]
global_route -allow_congestion -congestion_report_file [file join $dir congestion.rpt]

# timing repair on global routes
estimate_parasitics -global_routing
report_slack [file join $dir global_route.txt]
global_route -start_incremental
repair_design
repair_setup_and_hold $::flow(SETUP_SLACK_MARGIN) $::flow(HOLD_SLACK_MARGIN)
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set file [open [file join $dir global_route.txt] a]
puts $file "after repair"
close $file
report_slack [file join $dir global_route.txt] a

# Overflow after the repairs stops the stage here, because detailed
# routing would not close.
set overflow 0
if {[file exists [file join $dir congestion.rpt]]} {
  set congestion [open [file join $dir congestion.rpt]]
  while {[gets $congestion line] >= 0} {
    if {[regexp {violation type: Horizontal congestion|violation type: Vertical congestion} $line]} {
      incr overflow
    }
  }
  close $congestion
}

if {$overflow} {
  set file [open $report w]
  puts $file "global route overflow in $overflow gcells, no detailed route"
  close $file
  error "route: global route overflow in $overflow gcells"
}

# detailed route
detailed_route -output_drc [file join $dir drc.rpt] -verbose 1

# fill and supplies
filler_placement $::flow(FILL_CELLS)
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches.
write_db [file join $dir datca_cim.odb]
write_def [file join $dir datca_cim.def]
write_verilog -remove_cells $::flow(FILL_CELLS) [file join $dir datca_cim.v]
write_verilog -include_pwr_gnd [file join $dir datca_cim_physical.v]

# report with extracted wires
extract_for_timing [file join $dir datca_cim.spef]
report_slack $report
set file [open $report a]
puts $file "global route overflow $overflow"
close $file
report_routing_counts $report $dir
report_tree_and_paths $report
