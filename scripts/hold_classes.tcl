# Hold buffers of a layout, classed by the path that each one repairs, at FF

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set results $::flow(RESULTS)
set db_path [env_or HOLD_DB [file join $results eco datca_cim.odb]]
set spef_path [env_or HOLD_SPEF [file join [file dirname $db_path] datca_cim.spef]]
set chains_path [env_or HOLD_CHAINS ""]
if {$chains_path eq ""} {
  foreach candidate [list [file join $results stitch scan_chains.txt] [file join $results place scan_chains.txt]] {
    if {[file exists $candidate]} {
      set chains_path $candidate
      break
    }
  }
}
set out [env_or HOLD_OUT [file dirname $db_path]]
foreach path [list $db_path $chains_path] {
  if {$path eq "" || ![file exists $path]} {
    puts "hold_classes: FAIL, missing input '$path'"
    exit 1
  }
}
file mkdir $out

# FF alone, so that arrivals and slacks are the hold corner's
read_libraries ff
read_db $db_path
set ::clock_tree_built 1
source $::flow(SDC)
source $::flow(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $spef_path]} {
  read_spef $spef_path
  set parasitics "routed parasitics $spef_path"
} else {
  estimate_parasitics -placement
  set parasitics "wires estimated from placement"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc area_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# the pin that drives a chain of hold buffers, through them
proc chain_driver {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
      return $driver
    }
    if {![is_hold [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
}

# the pins that a hold buffer drives, through further hold buffers
proc chain_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_hold [$iterm getInst]]} {
      lappend loads {*}[chain_loads [$iterm getInst]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# the number of hold buffers between a pin and the first other driver
proc buffers_ahead {iterm} {
  set count 0
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm" || ![is_hold [$driver getInst]]} {
      return $count
    }
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
}

# clock gate above a clock net: the first clock gate or port up the tree
proc clock_gate_of {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set gate none
  } elseif {[$driver getTypeName] eq "dbBTerm"} {
    set gate [$driver getName]
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [[$driver getInst] getName]
  } else {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set gate [clock_gate_of [$input getNet]]
  }
  set gate_of_net($net) $gate
  return $gate
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc clock_arrival {inst} {
  set pin [sta_pin [$inst findITerm CLK]]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# scan hops from the chain file
set hops {}
set hop_of_si [dict create]
set file [open $chains_path]
set previous ""
while {[gets $file line] >= 0} {
  if {[string match "chain *" $line]} {
    set previous ""
    continue
  }
  set name [string trim $line]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "hold_classes: FAIL, chain member $name is not in the layout"
    exit 1
  }
  if {$previous ne "" && [string match SDFH* [[$previous getMaster] getName]]
      && [string match SDFH* [[$inst getMaster] getName]]} {
    set launch_net [[$previous findITerm CLK] getNet]
    set capture_net [[$inst findITerm CLK] getNet]
    if {$launch_net eq $capture_net} {
      set kind "same leaf"
    } elseif {[clock_gate_of $launch_net] eq [clock_gate_of $capture_net]} {
      set kind "same gate"
    } else {
      set kind "other gate"
    }
    lassign [clock_arrival $previous] launch_early launch_late
    lassign [clock_arrival $inst] capture_early capture_late
    set si [$inst findITerm SI]
    set hop [dict create launch [$previous getName] capture [$inst getName] kind $kind \
      skew [expr {$capture_late - $launch_late}] buffers [buffers_ahead $si] \
      slack [get_property [sta_pin $si] slack_min]]
    lappend hops $hop
    dict set hop_of_si [pin_name $si] $kind
  }
  set previous $inst
}
close $file

# every hold buffer
set classes {"scan hop, same leaf" "scan hop, same gate" "scan hop, other gate" "SRAM input" "SRAM output" port functional}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set endpoints($class) {}
}
set file [open [file join $out flops.csv] w]
puts $file "flop,x_um,y_um,leaf,gate,arrival_ps"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set leaf [[$inst findITerm CLK] getNet]
  puts $file [format "%s,%.3f,%.3f,%s,%s,%.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$leaf getName] [clock_gate_of $leaf] [lindex [clock_arrival $inst] 1]]
}
close $file
set buffer_rows {}
set total_count 0
set total_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {![is_hold $inst]} {
    continue
  }
  set driver [chain_driver $inst]
  set loads [chain_loads $inst]
  set class ""
  foreach load $loads {
    if {[$load getTypeName] eq "dbITerm" && [dict exists $hop_of_si [pin_name $load]]} {
      set class "scan hop, [dict get $hop_of_si [pin_name $load]]"
      break
    }
  }
  if {$class eq ""} {
    foreach load $loads {
      if {[$load getTypeName] eq "dbITerm" && [[[$load getInst] getMaster] isBlock]} {
        set class "SRAM input"
        break
      }
    }
  }
  if {$class eq "" && $driver ne "" && [$driver getTypeName] eq "dbITerm" && [[[$driver getInst] getMaster] isBlock]} {
    set class "SRAM output"
  }
  if {$class eq ""} {
    if {$driver ne "" && [$driver getTypeName] eq "dbBTerm"} {
      set class port
    }
    foreach load $loads {
      if {[$load getTypeName] eq "dbBTerm"} {
        set class port
      }
    }
  }
  if {$class eq ""} {
    set class functional
  }
  incr count($class)
  set area($class) [expr {$area($class) + [area_of $inst]}]
  incr total_count
  set total_area [expr {$total_area + [area_of $inst]}]
  foreach load $loads {
    if {[$load getTypeName] eq "dbITerm"} {
      lappend endpoints($class) [pin_name $load]
    } else {
      lappend endpoints($class) [$load getName]
    }
  }
  set driver_name [expr {$driver eq "" ? "none" : ([$driver getTypeName] eq "dbBTerm" ? [$driver getName] : [pin_name $driver])}]
  lappend buffer_rows [list [$inst getName] [$master getName] $class $driver_name]
}

# report
set report [open [file join $out hold_classes.txt] w]
puts $report "Hold buffers by the path they repair, at FF"
puts $report "layout $db_path"
puts $report "scan chains $chains_path"
puts $report "$parasitics"
puts $report ""
puts $report [format "%-22s %7s %9s %9s" class buffers "area um2" "% cells"]
foreach class $classes {
  puts $report [format "%-22s %7d %9.1f %9.2f" $class $count($class) $area($class) [expr {100.0 * $area($class) / $cell_area}]]
}
puts $report [format "%-22s %7d %9.1f %9.2f" all $total_count $total_area [expr {100.0 * $total_area / $cell_area}]]
puts $report [format "standard-cell area %.1f um2" $cell_area]
puts $report ""

# hops by kind: count, hops with buffers, buffers, and the clock skew
# (capture late arrival less launch early arrival) in ps
puts $report "Scan hops at FF: skew is the capture flop's clock arrival less the launch flop's (late arrivals), ps"
puts $report [format "%-11s %6s %12s %8s %8s %8s %8s %8s" kind hops "with buffer" buffers "skew min" mean max "> 0"]
foreach kind {"same leaf" "same gate" "other gate"} {
  set n 0
  set buffered 0
  set buffers 0
  set skews {}
  set late 0
  foreach hop $hops {
    if {[dict get $hop kind] ne $kind} {
      continue
    }
    incr n
    set b [dict get $hop buffers]
    incr buffers $b
    if {$b > 0} {
      incr buffered
    }
    set skew [dict get $hop skew]
    lappend skews $skew
    if {$skew > 0} {
      incr late
    }
  }
  if {$n == 0} {
    puts $report [format "%-11s %6d" $kind 0]
    continue
  }
  puts $report [format "%-11s %6d %12d %8d %8.1f %8.1f %8.1f %8d" $kind $n $buffered $buffers \
    [tcl::mathfunc::min {*}$skews] [mean $skews] [tcl::mathfunc::max {*}$skews] $late]
}
puts $report ""
close $report

set file [open [file join $out hops.csv] w]
puts $file "launch,capture,kind,skew_ps,hold_buffers,slack_ps"
foreach hop $hops {
  puts $file [format "%s,%s,%s,%.2f,%d,%.2f" [dict get $hop launch] [dict get $hop capture] [dict get $hop kind] \
    [dict get $hop skew] [dict get $hop buffers] [dict get $hop slack]]
}
close $file
set file [open [file join $out buffers.csv] w]
puts $file "buffer,cell,class,driver"
foreach row $buffer_rows {
  puts $file [join $row ,]
}
close $file

# worst paths before repair: every hold buffer out, wires from placement
set names {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend names [$inst getName]
  }
}
if {[llength $names]} {
  remove_buffers {*}$names
}
set left 0
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    incr left
  }
}
estimate_parasitics -placement
set report [file join $out hold_classes.txt]
set file [open $report a]
puts $file "Before repair: [llength $names] hold buffers taken out, $left left, wires estimated from placement"
close $file
report_worst_slack -min >> $report
foreach class $classes {
  set pins {}
  foreach name [lsort -unique $endpoints($class)] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  set file [open $report a]
  puts $file ""
  puts $file "== $class: [llength $pins] endpoints that had hold buffers"
  close $file
  # A port's buffers drive the port buffer, which is no end point, so
  # those paths are found through their loads.
  set option [expr {$class eq "port" ? "-through" : "-to"}]
  if {[llength $pins]} {
    report_checks -path_delay min $option $pins -group_path_count 5 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay min $option $pins >> $report
  }
}
puts "hold_classes: $total_count hold buffers classed, [llength $hops] scan hops, report in $out"
