# Settings and libraries shared by the stage scripts

set flow_dir [file dirname [file normalize [info script]]]

set config [open [file join $flow_dir config.mk]]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    if {[info exists ::env($name)]} {
      set value $::env($name)
    }
    regsub -all {\$\(([A-Z_0-9]+)\)} $value {$::env(\1)} value
    set ::flow($name) [subst -nocommands -nobackslashes $value]
  }
}
close $config

set_thread_count $::flow(NUM_CORES)

proc stage_dir {stage} {
  set dir [file join $::flow(RESULTS) $stage]
  file mkdir $dir
  return $dir
}

proc read_libraries {} {
  set platform $::flow(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
  }

  # Slow corner only; the fast corner comes in with the clock tree.
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$ram.lib
  }
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
}
