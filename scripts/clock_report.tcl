# Clock arrival at flops and SRAM clock pins, and hold-buffer area, at SS

set platform $::env(FLOW_HOME)/platforms/asap7
set results build/flow
if {[info exists ::env(RESULTS)]} {
  set results $::env(RESULTS)
}

# limits, ps and percent of cell area
set limit_insertion(clk) 380.0
set limit_insertion(axi_clk) 450.0
set limit_skew 60.0
# Release 2.0 holds the hold buffers under 3%, inside the statement of
# work's 7%.
set limit_hold_percent 3.0

# layout database: CLOCK_DEF, else the routed one, else the clock tree's
if {[info exists ::env(CLOCK_DEF)]} {
  set def $::env(CLOCK_DEF)
} else {
  set def ""
  foreach candidate [list $results/eco/datca_cim.def $results/route/datca_cim.def $results/repair/repair.def $results/cts/cts.def] {
    if {[file exists $candidate]} {
      set def $candidate
      break
    }
  }
}
if {$def eq "" || ![file exists $def]} {
  puts "clock_report: FAIL, no layout after the clock tree or routing (CLOCK_DEF '$def')"
  exit 1
}
set stage_dir [file dirname $def]
set report_path $stage_dir/clock_report.txt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_path $::env(CLOCK_REPORT)
}

# slow corner views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$ram.lef
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

read_def $def
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
# A routed database is read with the router's SPEF where there is one, or
# else extracted. Before routing the wires are estimated from placement, with
# the clock on M5 as the clock tree stage assumes.
source $platform/setRC.tcl
set spef [file rootname $def].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "from $spef"
} elseif {[string match *route* $def] || [string match *eco* $def]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# sink arrivals by domain and kind
# Clock gates are part of the tree, so only their outputs' sinks count.
set failures {}
set sink_lines {}
set unclocked 0
set tied 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set kind [expr {[string match fakeram* $cell] ? "sram" : "flop"}]
  set clocks [get_property $pin clocks]
  # A spare register's clock is tied low until a metal change uses it.
  if {[llength $clocks] == 0 && [string match spare_g*_low [get_full_name [get_nets -of_objects $pin]]]} {
    incr tied
    continue
  }
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set domain [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend failures "no arrival at [get_full_name $pin]"
    continue
  }
  lappend arrivals($domain,$kind) $arrival
  lappend arrivals($domain,all) $arrival
  lappend sink_lines "[get_full_name [get_cells -of_objects $pin]] $arrival"
}
if {$unclocked} {
  lappend failures "$unclocked sink pins have no single clock"
}

# hold buffers
# Hold repair names its cells hold*, and takes buffers or the kit's delay
# cells. Taps, fill and macros are left out of the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# report
# The SRAM views give their clock pins no internal latency (no clock-tree
# path inside the macro), so an SRAM's latency is its pin's arrival.
set lines {}
set figures {}
lappend lines "Clock arrival at SS (ps), propagated clocks, from the pin to each sink"
lappend lines "layout $def, parasitics $parasitics"
lappend lines "SRAM latency is the clock pin's arrival, since the SRAM views have no internal clock latency."
lappend lines ""
lappend lines [format "%-8s %-6s %6s %7s %7s %7s %7s   %s" domain sinks count min mean max spread limits]
set kind_label {flop flops sram SRAMs all all}
foreach domain {clk axi_clk} {
  if {![info exists arrivals($domain,all)]} {
    lappend failures "no sinks on $domain"
    continue
  }
  foreach kind {flop sram all} {
    if {![info exists arrivals($domain,$kind)]} {
      lappend lines [format "%-8s %-6s %6d" $domain [dict get $kind_label $kind] 0]
      continue
    }
    set values $arrivals($domain,$kind)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {$high - $low}]
    set limits ""
    if {$kind eq "all"} {
      set limits [format "insertion %.0f, spread %.0f" $limit_insertion($domain) $limit_skew]
    }
    lappend lines [format "%-8s %-6s %6d %7.1f %7.1f %7.1f %7.1f   %s" $domain [dict get $kind_label $kind] \
      [llength $values] $low $mean $high $spread $limits]
    foreach {name value} [list min $low mean $mean max $high spread $spread] {
      lappend figures [format "FIGURE %s_%s_insertion_%s_ps %.1f" $domain $kind $name $value]
    }
    if {$kind ne "all"} {
      continue
    }
    if {$high > $limit_insertion($domain)} {
      lappend failures [format "%s insertion %.1f ps is over %.0f ps" $domain $high $limit_insertion($domain)]
    }
    if {$spread > $limit_skew} {
      lappend failures [format "%s skew %.1f ps, SRAM pins included, is over %.0f ps" $domain $spread $limit_skew]
    }
  }
}
set hold_percent [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
if {$cell_area <= 0} {
  lappend failures "no standard cells in $def"
}
if {$hold_percent >= $limit_hold_percent} {
  lappend failures [format "hold buffers take %.2f%% of cell area, not under %.0f%%" $hold_percent $limit_hold_percent]
}
lappend lines ""
lappend lines [format "hold buffers: %d cells, %.2f of %.2f um2 of standard-cell area, %.2f%% (limit %.0f%%)" \
  $hold_count $hold_area $cell_area $hold_percent $limit_hold_percent]
lappend lines [format "spare registers with a tied clock, not counted as sinks: %d" $tied]
lappend figures [format "FIGURE hold_buffer_count %d" $hold_count]
lappend figures [format "FIGURE hold_buffer_area_percent %.2f" $hold_percent]

foreach failure $failures {
  lappend lines "miss: $failure"
}
lappend lines [expr {[llength $failures] ? "clock_report: FAIL" : "clock_report: pass"}]

# each sink's arrival, for a metal-only plan
if {[info exists ::env(CLOCK_SINKS)]} {
  set sinks [open $::env(CLOCK_SINKS) w]
  puts $sinks "# clock pin arrival at SS (ps) of each sink of $def"
  puts $sinks [join $sink_lines "\n"]
  close $sinks
}

set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join [concat [lrange $lines 0 end-1] $figures [lrange $lines end end]] "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
