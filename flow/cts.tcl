source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db [file join $::flow(RESULTS) place place.odb]
read_sdc $::flow(SDC)
source $::flow(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::flow(DONT_USE_CELLS)
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# a new buffer from one net to another, placed in microns
proc add_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pad_ahead {inst master name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [$inst findITerm A]
  set upstream [$input getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  set box [$inst getBBox]
  return [add_buffer $master $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $upstream $net]
}

# tree
clock_tree_synthesis -buf_list $::flow(CTS_BUF_LIST) -max_skew $::flow(CTS_MAX_SKEW)

# SRAM clocks
# The SRAM clock pins stay in the tree. This builder gives each SRAM a leaf
# buffer of its own within the spread of the flops, and builds no separate
# macro tree.
estimate_parasitics -placement
set target [expr {[mean [dict get [sink_arrivals clk] flop]] + $::flow(SRAM_CLOCK_LATEST)}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] <= $target} {
    continue
  }
  set leaf_net [[$inst findITerm clk] getNet]
  if {[llength [$leaf_net getITerms]] != 2} {
    continue
  }
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set input [$leaf findITerm A]
  set feed [$input getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_driver [$iterm getInst]
    }
  }
  if {[string match BUF* [[$feed_driver getMaster] getName]]} {
    $input disconnect
    $input connect [[$feed_driver findITerm A] getNet]
    incr moved
  }
}
puts "cts: $moved SRAM leaf buffers fed from one level higher"

# AXI clock
# axi_clk gets delay at its root until its flops land within
# AXI_CLOCK_MATCH / 2 of the mean clk arrival.
estimate_parasitics -placement
set core_mean [mean [dict get [sink_arrivals clk] flop]]
set axi_mean [mean [dict get [sink_arrivals axi_clk] flop]]
puts [format "cts: mean arrival clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
foreach kind {flop sram} {
  set values [dict get [sink_arrivals clk] $kind]
  puts [format "cts: clk %s from %.1f to %.1f ps" $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set axi_root {}
foreach iterm [[$block findNet axi_clk] getITerms] {
  set axi_root [$iterm getInst]
}
set axi_delays {}
set count 0
while {$core_mean - $axi_mean > $::flow(AXI_CLOCK_MATCH) / 2.0} {
  incr count
  set axi_root [pad_ahead $axi_root $::flow(AXI_DELAY_BUFFER) axi_clock_delay_$count]
  lappend axi_delays $axi_root
  detailed_placement
  estimate_parasitics -placement
  set axi_mean [mean [dict get [sink_arrivals axi_clk] flop]]
}
puts [format "cts: axi_clk delayed by %d buffers to %.1f ps" $count $axi_mean]
foreach inst $axi_delays {
  set_dont_touch [$inst getName]
}

# The tree is saved before any timing repair: the scan chains are ordered
# on it next (stitch.tcl), and setup and hold are repaired after that
# (repair.tcl).
detailed_placement
check_placement -verbose

save_stage cts

# report
estimate_parasitics -placement
set report [file join [stage_dir cts] report.txt]
report_slack $report
report_insertion $report
report_clock_skew >> $report
