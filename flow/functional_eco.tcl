# Functional ECO on a routed database: the patch plan, then place, repair and route what it touched

source [file join [file dirname [info script]] settings.tcl]

open_built_tree $::env(ECO_START) routed
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) \
  -clock $::flow(MIN_CLOCK_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dir [stage_dir eco]
set report [file join $dir report.txt]
file delete [file join $dir drc.rpt] [file join $dir congestion.rpt]

# start layout
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
remove_fillers

# patch
set touched {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set net [find_net $net_name]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

proc eco_touched {net_name} {
  touch [find_net $net_name]
}

set removed 0
source $::env(ECO_PATCH)

# nets that the removed cells leave without pins
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dropped
  }
}
global_connect
puts "eco: patch applied, $removed cells removed, $dropped nets dropped, [dict size $touched] nets touched"

# Start cells are locked around each legalization, so that only new cells
# move, and are kept from resizing, so that repair works only on the nets
# that the patch touched.
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    if {[info exists ::start([$inst getName])] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# repair on global routing
global_route -start_incremental
estimate_parasitics -global_routing
report_slack [file join $dir patched.txt]
repair_timing -setup -setup_margin $::flow(ECO_SETUP_MARGIN) -skip_vt_swap
unset_dont_use $::flow(HOLD_CELLS)
repair_timing -hold -hold_margin $::flow(ECO_HOLD_MARGIN) -skip_vt_swap
set_dont_use $::flow(HOLD_CELLS)
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED

# Every net on a cell that the start layout did not have, or whose pins the
# patch changed, loses its wires; the others keep theirs.
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file [file join $dir congestion.rpt]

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
detailed_route -output_drc [file join $dir drc.rpt] -verbose 1

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $::flow(FILL_CELLS)
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches.
write_db [file join $dir datca_cim.odb]
write_def [file join $dir datca_cim.def]
write_verilog -remove_cells $::flow(FILL_CELLS) [file join $dir datca_cim.v]
write_verilog -include_pwr_gnd [file join $dir datca_cim_physical.v]

# ECO counts against the start layout, fill left out
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![info exists start($name)]} {
    incr added
    continue
  }
  lassign $start($name) master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getOrigin]] ne [list $x $y]} {
    incr moved
  }
}

extract_for_timing [file join $dir datca_cim.spef]
report_slack $report
set file [open $report a]
puts $file "eco cells added $added"
puts $file "eco cells removed $removed"
puts $file "eco start cells moved $moved"
puts $file "eco start cells resized $resized"
puts $file "eco nets routed again $rerouted"
puts $file "global route overflow $overflow"
close $file
report_routing_counts $report $dir
report_tree_and_paths $report
