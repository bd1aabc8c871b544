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

# port buffers
# Sign-off wants a buffer at every port. Repair takes off the buffers of the
# reset pins, whose paths have most of a period to spare, and scan_en, which
# buffer_ports skips for its case analysis, drove a flop directly. Each port
# without a buffer of its own gets one here, and all are kept from later
# repairs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set buffer {}
  if {[llength $iterms] == 1} {
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      set buffer {}
    }
  }
  if {$buffer eq "" && [$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $::flow(PORT_BUFFER) -net [$net getName] -buffer_name port_buffer -net_name port_net
    set buffer [[lindex [$net getITerms] 0] getInst]
  }
  if {$buffer ne ""} {
    set_dont_touch [$buffer getName]
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place

estimate_parasitics -placement
set report [file join [stage_dir place] report.txt]
report_slack $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
