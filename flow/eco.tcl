source [file join [file dirname [info script]] eco_common.tcl]

open_built_tree [file join $::flow(RESULTS) spare datca_cim.odb] routed
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) \
  -clock $::flow(MIN_CLOCK_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dir [stage_dir eco]
set report [file join $dir report.txt]
file delete [file join $dir drc.rpt] [file join $dir congestion.rpt]

extract_for_timing [file join $dir routed.spef]
set setup [worst_slack max ss]
set hold [worst_slack min ff]
report_slack [file join $dir before.txt]

if {$setup < $::flow(ECO_SETUP_MARGIN) || $hold < $::flow(ECO_HOLD_MARGIN)} {
  # cells as routed
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }

  remove_fillers
  global_route -start_incremental
  repair_setup_and_hold $::flow(ECO_SETUP_MARGIN) $::flow(ECO_HOLD_MARGIN)

  # A hold buffer ahead of write data shared by two pilot store columns
  # drove both SRAM pins and broke the slew limit at sign-off, so loads are
  # mended again before the nets are routed.
  repair_design
  detailed_placement

  # Nets of new, resized or moved cells lose their wires and are routed
  # again; the rest keep theirs.
  set touched {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    if {[dict exists $routed [$inst getName]] && [dict get $routed [$inst getName]] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file [file join $dir congestion.rpt]
  set overflow [overflow_count [file join $dir congestion.rpt]]
  detailed_route -output_drc [file join $dir drc.rpt] -verbose 1

  filler_placement $::flow(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  puts [format "eco: setup %.2f ps and hold %.2f ps need no repair" $setup $hold]

  # The wires stay as the spare stage routed them, so its overflow and its
  # router markers stand.
  set overflow ""
  set file [open [file join $::flow(RESULTS) spare report.txt]]
  while {[gets $file line] >= 0} {
    regexp {^global route overflow (\d+)$} $line -> overflow
  }
  close $file
  if {$overflow eq ""} {
    error "eco: no overflow line in the spare stage's report"
  }

  # The router writes its report even when it is empty, so a missing one
  # means the spare stage's markers cannot be counted.
  set spare_markers [file join $::flow(RESULTS) spare drc.rpt]
  if {![file exists $spare_markers]} {
    error "eco: the spare stage left no router report, $spare_markers"
  }
  file copy -force $spare_markers [file join $dir drc.rpt]
  puts "eco: [drc_count [file join $dir drc.rpt]] router markers carried from the spare stage"
}

# Written before extraction, which drops the router's patches.
write_db [file join $dir datca_cim.odb]
write_def [file join $dir datca_cim.def]
write_verilog -remove_cells $::flow(FILL_CELLS) [file join $dir datca_cim.v]
write_verilog -include_pwr_gnd [file join $dir datca_cim_physical.v]

extract_for_timing [file join $dir datca_cim.spef]
report_slack $report
set file [open $report a]
puts $file "global route overflow $overflow"
close $file
report_routing_counts $report $dir
report_hold_buffers $report
report_insertion $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
