# Timer run on a routed database at the period in CORE_PERIOD, with the
# parasitics that its stage extracted. Nothing is changed or written back.
source [file join [file dirname [info script]] settings.tcl]

open_built_tree $::env(RETIME_DB) routed
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RETIME_SPEF)
}

set dir $::env(RETIME_DIR)
file mkdir $dir
set report [file join $dir report.txt]
report_slack $report
report_insertion $report

# endpoints and paths, worst first
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -scenes ss > [file join $dir setup_ends.txt]
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -scenes ff > [file join $dir hold_ends.txt]
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -fields {slew cap fanout} -scenes ss > [file join $dir setup_paths.txt]

# Paths between the two clocks bound how far axi_clk may move against clk
# at the pins: a later axi_clk takes its margin from AXI-to-core setup and
# core-to-AXI hold, an earlier one from the other two.
set file [open [file join $dir crossings.txt] w]
foreach {from to} {axi_clk clk clk axi_clk} {
  foreach {side corner} {max ss min ff} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      error "retime: no $side path from $from to $to"
    }
    puts $file [format "crossing %s %s %s %s %.2f" $from $to $side $corner [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $file
