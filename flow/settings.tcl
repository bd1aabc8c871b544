# Settings and libraries shared by the stage scripts

set flow_dir [file dirname [file normalize [info script]]]

proc read_settings {path} {
  set settings [open $path]
  while {[gets $settings line] >= 0} {
    if {[regexp {^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      if {[info exists ::env($name)]} {
        set value $::env($name)
      }
      regsub -all {\$\(([A-Z_0-9]+)\)} $value {$::env(\1)} value
      set ::flow($name) [subst -nocommands -nobackslashes $value]
    }
  }
  close $settings
}

read_settings [file join $flow_dir config.mk]
read_settings [file join $flow_dir outline $::flow(OUTLINE).mk]

set_thread_count $::flow(NUM_CORES)

proc stage_dir {stage} {
  set dir [file join $::flow(RESULTS) $stage]
  file mkdir $dir
  return $dir
}

proc read_libraries {{corners {ss ff}}} {
  set platform $::flow(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
  }

  # Setup is judged at SS and hold at FF. The SRAMs have only a typical
  # view, so the same file serves both corners. One corner alone is read
  # without corner names, as the hand-off's timing views need.
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    set kit_corner [string toupper $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}$option \
          [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
      }
    }
    foreach ram {fakeram_256x64 fakeram_256x128} {
      read_liberty {*}$option $platform/lib/NLDM/$ram.lib
    }
  }
}

# Opens a database written after the clock tree: the libraries, the
# database, the constraints with the tree's clocks propagated and scan_en's
# hold paths, the kit's wire RC and the cells left out. Until the clock nets
# are routed, their wires are estimated on M5 (clock_wires "estimated");
# once routed, not.
proc open_built_tree {path {clock_wires estimated}} {
  read_libraries
  read_db $path
  set ::clock_tree_built 1
  uplevel #0 [list source $::flow(SDC)]
  uplevel #0 [list source $::flow(SCAN_ENABLE_SDC)]
  uplevel #0 [list source $::flow(PLATFORM_DIR)/setRC.tcl]
  switch -- $clock_wires {
    estimated { set_wire_rc -clock -layer M5 }
    routed {}
    default { error "open_built_tree: clock wires '$clock_wires', not estimated or routed" }
  }
  set_dont_use $::flow(DONT_USE_CELLS)
}

# Setup repair, then hold repair with the hold cells allowed, then
# legalization of what the two added
proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
  unset_dont_use $::flow(HOLD_CELLS)
  repair_timing -hold -hold_margin $hold_margin -skip_vt_swap
  set_dont_use $::flow(HOLD_CELLS)
  detailed_placement
}

# The tree and paths of a stage's report after repair: hold buffers, clock
# insertion and skew, the five worst endpoints of each group, and the worst
# path of each side with its slews, loads and fanouts
proc report_tree_and_paths {report} {
  report_hold_buffers $report
  report_insertion $report
  report_clock_skew >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_checks -path_delay max -fields {slew cap fanout} >> $report
  report_checks -path_delay min -fields {slew cap fanout} >> $report
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
}

# Setup at SS, hold at FF, then area. scripts/check_slack.py reads the
# two slack lines.
proc worst_slack {side corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc report_slack {report {access w}} {
  set file [open $report $access]
  foreach {side corner} {max ss min ff} {
    puts $file [format "worst slack %s %.2f" $side [worst_slack $side $corner]]
    puts $file [format "tns %s %.2f" $side [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
  }
  puts $file [format "slvt share %.1f%%" [slvt_share]]
  close $file
  report_design_area >> $report
}

# Standard cells are all but macros, fill and taps
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {!([$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP")}]
}

# SLVT share of the standard cells
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Clock arrival (SS, late) at the clock pins of a clock's registers, clock
# gates left out, split into flops and SRAMs.
proc sink_arrivals {clock} {
  set arrivals {flop {} sram {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set kind [expr {[string match fakeram* $cell] ? "sram" : "flop"}]
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_insertion {report} {
  set file [open $report a]
  puts $file "insertion at SS (late), ps: domain sinks count min mean max spread"
  foreach clock {clk axi_clk} {
    set arrivals [sink_arrivals $clock]
    set all {}
    foreach kind {flop sram} {
      set values [dict get $arrivals $kind]
      if {![llength $values]} {
        continue
      }
      lappend all {*}$values
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $file [format "insertion %s %s %d %.1f %.1f %.1f %.1f" $clock $kind [llength $values] $low [mean $values] $high [expr {$high - $low}]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $file [format "insertion %s all %d %.1f %.1f %.1f %.1f" $clock [llength $all] $low [mean $all] $high [expr {$high - $low}]]
  }
  close $file
}

# Hold repair names its buffers hold*. Their share is of the standard cell
# area, taps and fill left out.
proc report_hold_buffers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set file [open $report a]
  puts $file [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  close $file
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Supply faults: instance supply pins on no net, plus one for each supply
# net whose grid the connectivity check finds broken (its unconnected
# instances and shapes go to VDD.rpt and VSS.rpt in the stage folder).
proc supply_faults {dir} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr faults
      }
    }
  }
  # The connectivity check stops with an error on a broken grid, where a
  # count is wanted, so the error counts as one fault.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $dir $net.rpt]} connected] || !$connected} {
      incr faults
    }
  }
  return $faults
}

# The routing counts of a routed stage's report, each to be 0, which
# scripts/check_slack.py reads: router markers, unrouted nets, supply faults.
proc report_routing_counts {report dir} {
  set file [open $report a]
  puts $file "router drc [drc_count [file join $dir drc.rpt]]"
  puts $file "unrouted nets [unrouted_nets]"
  puts $file "supply faults [supply_faults $dir]"
  close $file
}

# markers in the router's report
# The router writes the report even when it is empty, so a missing one
# stops the stage rather than count as no markers.
proc drc_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Extracted parasitics reach the timer through a SPEF, one read per corner.
proc extract_for_timing {spef} {
  define_process_corner -ext_model_index 0 extraction
  extract_parasitics -ext_model_file [file join $::flow(PLATFORM_DIR) rcx_patterns.rules]
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
