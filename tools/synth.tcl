# Synthesis of datca_cim with gatesyn, run as: gatesyn tools/synth.tcl

set top datca_cim
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# libraries
# LVT comes first, so its flops and buffers are the default choice and the
# time unit is ps. The SRAM views come last because they are in ns.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
read_liberty $libraries

set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# cell choice
# Every flop must have a scan twin for the swap after the floorplan, so only
# DFFHQNx1 to x3 stay. The x1p and xp cells are barred as in the platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*
}

# sources
read_rtl -top $top {*}$env(SYNTH_SOURCES)

# Modules are kept only to name the cells by unit; logic is still optimized
# across their borders and the netlist is written flat.
set_keep_hierarchy -all -across

# register rules
# Registers keep their names and polarity and none are merged, so the
# sign-off register checks and the equivalence job can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesis sizes against plain flops, but every flop becomes a scan flop
# after the floorplan, with about 50 ps more clock-to-output, and placement
# adds wire. At 677.9 ps, 60 ps more setup uncertainty here left that room
# (runs 002 to 005). At 625 ps the same 60 ps took SLVT to 26 to 29% of the
# cells, over the 25% limit, so synthesis keeps 30 ps and the layout's
# sizing finds the rest (run 037).
set_clock_uncertainty -setup 50 [all_clocks]

# Clock gates come from rtl/clock_gate.sv only. An enable that is constant
# would let synthesis drop its gate, so every instance is held.
set_dont_touch [get_cells -hierarchical *u_icg]

# build
file delete -force $out/stages
# High effort builds at medium too and keeps the better. At 625 ps and the
# same margin its worst path came 66 ps closer than medium's by the estimate.
synthesize -stages $out/stages -effort high

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_design_area > $out/area.txt

# netlist
write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv

# cell counts
write_cell_counts -netlist $out/$top.v -top $top $out/cells.txt

# Vt share
set total 0
set slvt 0
set counts [open $out/cells.txt]
while {[gets $counts line] >= 0} {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(\w+)$} $line -> count vt]} {
    incr total $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $counts
set share [expr {100.0 * $slvt / $total}]
set report [open $out/vt_share.txt w]
puts $report [format "standard cells %d\nSLVT cells %d\nSLVT share %.1f%%" $total $slvt $share]
close $report

# cells per unit
array set per_unit {}
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_\w+|fakeram_\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    set unit top
    regexp {^(u_[^./]+)} $name -> unit
    incr per_unit($unit)
  }
}
close $netlist
set report [open $out/units.txt w]
foreach unit [lsort [array names per_unit]] {
  puts $report [format "%-20s %8d" $unit $per_unit($unit)]
}
close $report

# equivalence reference
write_reference -findings $out/reference.findings $out/reference.v

# SLVT limit
if {$share > 25.0} {
  error [format "SLVT share %.1f%% is over the 25%% limit" $share]
}
