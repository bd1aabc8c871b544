# Fresh timer session on the hand-off views: HANDOFF_DIR, MODE, CORNER

set platform $::env(FLOW_HOME)/platforms/asap7
set dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit_corner [string toupper $corner]

# kit and SRAM views
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
  }
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$ram.lib
}

# delivered netlist
# The kit's tap cells have no timing view, so the netlist reader makes black
# boxes of them with a warning each, ahead of the lines that are judged.
read_verilog [file join $dir datca_cim.v]
link_design datca_cim

# delivered parasitics and constraints
puts "read_back: reading the delivered parasitics and constraints"
read_spef [file join $dir datca_cim.spef]
if {[catch {read_sdc [file join $dir $mode.sdc]} message]} {
  puts "Error: read_sdc stopped: $message"
  exit 1
}

foreach side {max min} {
  puts [format "read_back: %s %s worst %s slack %.2f ps" $mode $corner $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts "read_back: $mode $corner done"
