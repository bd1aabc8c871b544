# Hand-off views of the final layout for chip integration.
#
# HANDOFF_VIEW selects what one session writes:
#   abstract  the LEF abstract, the netlists, the SPEF and the constraints
#   ss, ff    the Liberty timing view of that corner
#
# Each Liberty view is written in a session with only its own corner's
# libraries loaded: with both loaded, the fast view takes the slow corner's
# clock-to-output delays and hides hold misses at the top level. The
# constraints are read without their set_driving_cell line, because the
# model would count that driver's delay into every input arc, and the top
# level drives the ports with cells of its own.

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
    file copy -force [file join $::flow(RESULTS) place scan_chains.txt] [file join $dir scan_chains.txt]
    write_pin_order [file join $dir pin_order.csv]
    foreach mode {func shift} {
      file copy -force [file join constraints $mode.sdc] [file join $dir $mode.sdc]
    }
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
    error "handoff: HANDOFF_VIEW is '$view', not abstract, ss or ff"
  }
}
