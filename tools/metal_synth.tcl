# Resynthesis of a metal-only patch onto the spare kinds, run as:
# gatesyn tools/metal_synth.tcl, with PATCH_SOURCE, PATCH_NETLIST and PATCH_CELLS

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach group {AO OA SIMPLE} {
  lappend libraries $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $libraries

# only the spare kinds that the plan still finds free
set allowed $env(PATCH_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $allowed [get_name $cell]] < 0} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
unset_dont_use $allowed

read_rtl -top patch $env(PATCH_SOURCE)
synthesize
write_netlist -flat $env(PATCH_NETLIST)
