# Shared by the spare-cell and metal-only stages

source [file join [file dirname [info script]] settings.tcl]

set spare_settings [open [file join [file dirname [info script]] spare.mk]]
while {[gets $spare_settings line] >= 0} {
  if {[regexp {^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set ::flow($name) $value
  }
}
close $spare_settings

proc record_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set ::start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
}

# Start cells are locked around each legalization, so that only new cells move
proc lock_start_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::start([$inst getName])] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# global routing overflow, from the congestion report that the router writes
proc overflow_count {congestion_report} {
  set overflow 0
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    while {[gets $file line] >= 0} {
      if {[regexp {violation type: Horizontal congestion|violation type: Vertical congestion} $line]} {
        incr overflow
      }
    }
    close $file
  }
  return $overflow
}

# Routes the nets in the list again: their wires go, the others keep theirs
proc reroute_nets {names dir} {
  foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file [file join $dir congestion.rpt]
  detailed_route -output_drc [file join $dir drc.rpt] -verbose 1
}

# The final database, DEF and netlists, written before extraction, which
# drops the router's patches
proc write_results {dir} {
  write_db [file join $dir datca_cim.odb]
  write_def [file join $dir datca_cim.def]
  write_verilog -remove_cells $::flow(FILL_CELLS) [file join $dir datca_cim.v]
  write_verilog -include_pwr_gnd [file join $dir datca_cim_physical.v]
}

# counts against the start layout, fill left out
proc report_changes {report} {
  set added 0
  set moved 0
  set resized 0
  set removed 0
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set present $name 1
    if {![info exists ::start($name)]} {
      incr added
      continue
    }
    lassign $::start($name) master x y
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[list {*}[$inst getOrigin]] ne [list $x $y]} {
      incr moved
    }
  }
  foreach name [array names ::start] {
    if {![dict exists $present $name] && ![string match FILLER* $name]} {
      incr removed
    }
  }
  set file [open $report a]
  puts $file "cells added $added"
  puts $file "cells removed $removed"
  puts $file "start cells moved $moved"
  puts $file "start cells resized $resized"
  close $file
}
