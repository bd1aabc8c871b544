# Hand-off views of the final layout, one view a session (HANDOFF_VIEW)

source [file join [file dirname [info script]] settings.tcl]

set view $::env(HANDOFF_VIEW)
set final [file join $::flow(RESULTS) eco]
set dir [stage_dir handoff]

# The constraints of a mode, every line but set_driving_cell
proc read_constraints_for_model {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set kept {}
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
      continue
    }
    lappend kept $line
  }
  set ::clock_tree_built 1
  eval [join $kept "\n"]
}

# The pin order: each signal pin with its edge, layer and centre in um, in
# order along the edge (west and east from south to north, south and north
# from west to east).
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set along $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set along $x
        } else {
          set edge north
          set along $x
        }
        lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  set file [open $path w]
  puts $file "pin,edge,layer,x_um,y_um"
  foreach edge {west north east south} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name layer x y
      puts $file [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
    }
  }
  close $file
}

# The timer's SDC under a header of our own, with the reference pin of each
# clock named in it
proc write_handoff_sdc {written path mode} {
  set file [open $written]
  set text [read $file]
  close $file
  set references {}
  foreach line [split $text "\n"] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  set out [open $path w]
  puts $out "# datca_cim $mode mode, times in ps and loads in fF"
  puts $out "# Written by make handoff from the final layout. Port delays count from"
  puts $out "# the clock's arrival at the reference pin of a register near the mean"
  puts $out "# arrival of its domain, as the integration notes describe:"
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      puts $out "#   $clock at $pin"
    }
  }
  foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    # The timer names the slow library in each driver, which a session at
    # the fast corner does not have. The cell name alone finds either.
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $out $line
  }
  close $out
}

switch -- $view {
  abstract {
    read_libraries
    read_db [file join $final datca_cim.odb]
    # Every layer that the block uses, M1 to M9, is blocked over the whole
    # die apart from the pins, so the top level routes nothing across the
    # block and joins its supply on the M9 pin straps.
    write_abstract_lef -bloat_occupied_layers [file join $dir datca_cim.lef]
    foreach name {datca_cim.v datca_cim_physical.v datca_cim.spef datca_cim.gds} {
      file copy -force [file join $final $name] [file join $dir $name]
    }
    file copy -force [file join $::flow(RESULTS) stitch scan_chains.txt] [file join $dir scan_chains.txt]
    write_pin_order [file join $dir pin_order.csv]
  }
  func -
  shift {
    # The project's constraints place the port delays against the register
    # nearest the mean clock arrival, which a helper finds once the tree is
    # built. The timer writes them back out with that register's clock pin
    # as the reference, so the delivered file needs nothing else to read.
    read_libraries
    read_db [file join $final datca_cim.odb]
    foreach corner {ss ff} {
      read_spef -corner $corner [file join $final datca_cim.spef]
    }
    set ::clock_tree_built 1
    read_sdc [file join constraints $view.sdc]
    set written [file join $dir $view.written.sdc]
    write_sdc -no_timestamp $written
    write_handoff_sdc $written [file join $dir $view.sdc] $view
    file delete $written
  }
  ss -
  ff {
    read_libraries $view
    read_db [file join $final datca_cim.odb]
    read_constraints_for_model $::flow(SDC)
    read_spef [file join $final datca_cim.spef]
    write_timing_model -library_name datca_cim_$view [file join $dir datca_cim_$view.lib]
  }
  default {
    error "handoff: HANDOFF_VIEW is '$view', not abstract, ss, ff, func or shift"
  }
}
