source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db [file join $::flow(RESULTS) pdn pdn.odb]
read_sdc $::flow(SDC)
source $::flow(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::flow(DONT_USE_CELLS)
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

source [file join $flow_dir scan_swap.tcl]

global_placement -timing_driven -density $::flow(PLACE_DENSITY)

source [file join $flow_dir scan_stitch.tcl]

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# setup repair with placement wires, clocks still ideal
# Threshold swaps took SLVT to 30% of the cells here, so the repair sizes
# within each Vt to stay under the 25% limit.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::flow(PLACE_SETUP_MARGIN) -max_utilization $::flow(PLACE_MAX_UTILIZATION) \
  -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Later repairs took the buffer off axi_rst_n, whose path has most of a
# period to spare, and sign-off wants a buffer at every port. The buffers
# that stand at the ports now are kept as they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set_dont_touch [$buffer getName]
  }
}

save_stage place

estimate_parasitics -placement
set report [file join [stage_dir place] report.txt]
report_slack $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
