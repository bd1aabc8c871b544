source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db [file join $::flow(RESULTS) floorplan floorplan.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, M5 straps over the rows, and an M8/M9 mesh
# whose M9 straps are the supply pins. M6 and M7 carry no straps, which
# leaves them to the clock trunk and the long signal wires; M5 joins M8
# through stacked vias instead.
# The stacks are held to 8 rows of cuts. A stack as tall as the M8 strap
# leaves an M6 pad over the 0.64 um width limit, and V7 cuts at the ends of
# its M7 pad with no enclosure. M8 straps come every 8.64 um per net instead
# of 17.28 to make up for the fewer cuts.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: the SRAM supply pins are horizontal bars on M4 across the
# whole macro, so M5 straps over each macro pick them all up.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {0.54 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file join [stage_dir pdn] $net.rpt]
}

save_stage pdn
