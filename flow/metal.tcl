# Metal-only change on release 2.0's routed layout: spares rewired, no cell moved

source [file join [file dirname [info script]] eco_common.tcl]

open_built_tree $::env(METAL_START) routed
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) \
  -clock $::flow(MIN_CLOCK_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dir [stage_dir eco]
set report [file join $dir report.txt]
file delete [file join $dir drc.rpt] [file join $dir congestion.rpt]

record_start_cells
global_route -start_incremental

# pin edits of the plan
set touched {}

proc metal_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $inst_name/$pin"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
  if {$pin eq "CLK"} {
    lappend ::new_clock_pins "$inst_name/$pin"
  }
}
set new_clock_pins {}

# the plan's edits, then those of each repair round so far
foreach patch $::env(METAL_PATCH) {
  source $patch
}
report_slack [file join $dir patched.txt]
puts "metal: [dict size $touched] nets whose pins changed"

reroute_nets [dict keys $touched] $dir
set overflow [overflow_count [file join $dir congestion.rpt]]
check_placement -verbose
write_results $dir

extract_for_timing [file join $dir datca_cim.spef]
report_slack $report
report_changes $report
set file [open $report a]
puts $file "nets routed again [dict size $touched]"
puts $file "global route overflow $overflow"
close $file
report_routing_counts $report $dir
report_tree_and_paths $report

# paths of the change: through the nets that it creates, and the arrival of
# each clock pin that it moved onto the tree
set file [open [file join $dir change_paths.txt] w]
foreach pin $new_clock_pins {
  puts $file [format "clock pin %s on %s arrival at SS %.1f ps" $pin [get_full_name [get_nets -of_objects [get_pins $pin]]] \
    [get_property [get_pins $pin] arrival_max_rise]]
}
close $file
set new_nets [get_nets {metal_net_* metal_register_* metal_repair_*}]
foreach {side corner} {max ss min ff} {
  report_checks -through $new_nets -path_delay $side -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end >> [file join $dir change_paths.txt]
  report_checks -through $new_nets -path_delay $side -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} >> [file join $dir change_paths.txt]
}
