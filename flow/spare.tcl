# Spare groups placed into the routed layout, ahead of the last timing repair

source [file join [file dirname [info script]] eco_common.tcl]

open_built_tree [file join $::flow(RESULTS) route datca_cim.odb] routed
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) \
  -clock $::flow(MIN_CLOCK_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir [stage_dir spare]
set report [file join $dir report.txt]
file delete [file join $dir drc.rpt] [file join $dir congestion.rpt]

record_start_cells
remove_fillers
global_route -start_incremental

# groups
set group {}
foreach item $::flow(SPARE_GROUP) {
  lassign [split $item :] master count
  lappend group $master $count
}
set row_height [expr {round(0.27 * $dbu)}]

# Cells start in three rows around the center, then legalization takes them
# to the nearest free sites.
proc spare_group {name x y} {
  set x0 [expr {round(($x - 3.0) * $::dbu)}]
  set y0 [expr {round($y * $::dbu) - $::row_height}]
  set tie_net [odb::dbNet_create $::block ${name}_low]
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $::flow(SPARE_TIE)] ${name}_tie]
  $tie setOrigin $x0 $y0
  $tie setPlacementStatus PLACED
  [$tie findITerm L] connect $tie_net
  # The tie-high stays unconnected until a change needs a constant one.
  set high [odb::dbInst_create $::block [[ord::get_db] findMaster $::flow(SPARE_TIE_HIGH)] ${name}_tiehi]
  $high setOrigin [expr {$x0 + [[$tie getMaster] getWidth]}] $y0
  $high setPlacementStatus PLACED
  set cursor [list [expr {$x0 + [[$tie getMaster] getWidth] + [[$high getMaster] getWidth]}] $y0]
  set index 0
  foreach {master count} $::group {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "spare: no master $master"
    }
    regexp {^([A-Z]+[0-9]*)} $master -> kind
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $::block $cell ${name}_[string tolower $kind]_$copy]
      lassign $cursor cx cy
      if {$cx - $x0 > round(3.6 * $::dbu)} {
        set cx $x0
        set cy [expr {$cy + $::row_height}]
      }
      $inst setOrigin $cx $cy
      $inst setPlacementStatus PLACED
      set cursor [list [expr {$cx + [$cell getWidth]}] $cy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }
}

source $::env(SPARE_PLAN)
global_connect

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

# only the tie nets are new, and only they are routed
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]]} {
    lappend tie_nets [$net getName]
  }
}
puts "spare: [llength $tie_nets] tie nets to route"
reroute_nets $tie_nets $dir
set overflow [overflow_count [file join $dir congestion.rpt]]

filler_placement $::flow(FILL_CELLS)
global_connect
check_placement -verbose
write_results $dir

extract_for_timing [file join $dir datca_cim.spef]
report_slack $report
report_changes $report
set file [open $report a]
puts $file "nets routed again [llength $tie_nets]"
puts $file "global route overflow $overflow"
close $file
report_routing_counts $report $dir
report_tree_and_paths $report
