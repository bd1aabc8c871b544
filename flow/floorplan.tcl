source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::flow(NETLIST)
link_design $::flow(DESIGN)
read_sdc $::flow(SDC)

# core size from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::flow(CORE_UTILIZATION) / 100.0}]
set aspect $::flow(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The core height is a multiple of 2.16 um, which is 8 rows and 45 M4
# tracks, so that macros flush with the north edge have their pins on track.
set site_width 0.054
set y_step 2.16
set core_height [expr {round(sqrt($core_area / $aspect) / $y_step) * $y_step}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]

# From RTL freeze on the outline is the frozen netlist's and no longer
# follows the netlist's area.
if {$::flow(CORE_WIDTH) ne "" && $::flow(CORE_HEIGHT) ne ""} {
  set core_width $::flow(CORE_WIDTH)
  set core_height $::flow(CORE_HEIGHT)
}

set margin_x $::flow(CORE_MARGIN_X)
set margin_y $::flow(CORE_MARGIN_Y)
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, at %.0f%% a core of %.1f um2" \
  $cell_area $macro_area $::flow(CORE_UTILIZATION) $core_area]
puts [format "floorplan: core %.3f x %.3f um (%.4f:1), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::flow(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro lookup
proc unit_macros {unit cell count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match "*${unit}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: $unit has [llength $found] $cell macros, expected $count"
  }
  return [lsort -dictionary $found]
}

proc site_up {x} {
  return [expr {$::core_lx + ceil(($x - $::core_lx) / $::site_width - 1e-6) * $::site_width}]
}

proc site_down {x} {
  return [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width + 1e-6) * $::site_width}]
}

# A column hangs from y_top; stacked macros keep a small gap so that their
# supply pins on M4 do not touch.
proc place_column {names x y_top orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set y [expr {$y_top - double([$master getHeight]) / $dbu}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set y_top [expr {$y - $::flow(MACRO_STACK_GAP)}]
  }
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set channel $::flow(MACRO_CHANNEL)

# Pilot store on the west: two facing pairs of columns, four macros each,
# flush with the west and north edges. The outer column of each pair is
# mirrored, so that its pins face the channel.
set pilot_store [unit_macros u_pilot_store fakeram_256x64 16]
lassign [master_size [lindex $pilot_store 0]] ram_width store_height
set x $core_lx
foreach column {0 1 2 3} orientation {MY R0 MY R0} {
  place_column [lrange $pilot_store [expr {4 * $column}] [expr {4 * $column + 3}]] $x $core_uy $orientation
  set x [site_up [expr {$x + $ram_width + ($orientation eq "MY" ? $channel : $::flow(MACRO_BACK_GAP))}]]
}
set pilot_store_east $x

# Buffer on the east: two groups of three facing pairs, one flush with the
# north edge and one with the south edge, weighting between them.
set eq_buffer [unit_macros u_eq_buffer fakeram_256x128 12]
lassign [master_size [lindex $eq_buffer 0]] buffer_width buffer_height
if {$buffer_width != $ram_width} {
  error "floorplan: the buffer's SRAMs are $buffer_width um wide, the pilot store's $ram_width um"
}
set x [site_down [expr {$core_ux - $ram_width}]]
foreach column {5 4 3 2 1 0} orientation {R0 MY R0 MY R0 MY} {
  place_column [list [lindex $eq_buffer $column]] $x $core_uy $orientation
  place_macro -macro_name [lindex $eq_buffer [expr {$column + 6}]] \
    -location [list $x $core_ly] -orientation $orientation -exact
  set buffer_west $x
  set x [site_down [expr {$x - $ram_width - ($orientation eq "R0" ? $channel : $::flow(MACRO_BACK_GAP))}]]
}

# Power map: one facing pair between the lanes and the buffer, close enough
# to weighting that its unregistered outputs reach it in one cycle.
set power_map [unit_macros u_power_map fakeram_256x64 8]
set map_east [site_down [expr {$buffer_west - $::flow(MACRO_FIELD_GAP) - $ram_width}]]
set map_west [site_down [expr {$map_east - $channel - $ram_width}]]
place_column [lrange $power_map 0 3] $map_west $core_uy MY
place_column [lrange $power_map 4 7] $map_east $core_uy R0

puts [format "floorplan: pilot store to x %.2f, lanes %.2f um wide, power map from x %.2f, buffer from x %.2f" \
  $pilot_store_east [expr {$map_west - $pilot_store_east}] $map_west $buffer_west]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows are cut around the macros. Each row piece gets a tap at both ends, so
# that the short rows in the macro channels are tapped as well.
tapcell -tapcell_master $::flow(TAP_CELL) -endcap_master $::flow(TAP_CELL) \
  -distance $::flow(TAP_DISTANCE) \
  -halo_width_x $::flow(MACRO_HALO_X) -halo_width_y $::flow(MACRO_HALO_Y)

# Pins. The clocks come from the clock controller beside the southwest
# corner. West pins stay below the pilot store and east pins between the
# buffer groups, in line with the logic that serves them.
set pin_hor $::flow(PIN_LAYER_HOR)
set pin_ver $::flow(PIN_LAYER_VER)
set clock_x $::flow(CLOCK_PIN_X)
place_pin -pin_name clk -layer $pin_ver -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name axi_clk -layer $pin_ver -location [list [expr {$clock_x + 1.0}] 0] -force_to_die_boundary

set store_south [expr {$core_uy - 4 * $store_height - 3 * $::flow(MACRO_STACK_GAP)}]
set buffer_south_top [expr {$core_ly + $buffer_height}]
set buffer_north_bottom [expr {$core_uy - $buffer_height}]
set half [expr {$die_width / 2}]


# A pin file gives each signal pin's layer and centre (the hand-off's pin
# order); every signal pin must be in it.
proc place_held_pins {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set held {}
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "pin,*" $line]} {
      continue
    }
    lassign [split $line ,] pin edge layer x y
    if {[$block findBTerm $pin] eq "NULL"} {
      error "floorplan: the pin file names $pin, which the netlist does not have"
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set held $pin 1
  }
  close $file
  set missing {}
  foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial] && ![dict exists $held [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "floorplan: [llength $missing] signal pins have no position in $path: [lrange $missing 0 9]"
  }
  puts "floorplan: [dict size $held] pins held at the positions of [file tail $path]"
}

if {$::flow(PIN_FILE) ne ""} {
  place_held_pins [file join $flow_dir outline $::flow(PIN_FILE)]
} else {
  set_io_pin_constraint -pin_names [get_ports {fft_*}] -region top:0-$half
  set_io_pin_constraint -pin_names [get_ports {eq_*}] -region top:$half-$die_width
  set_io_pin_constraint -pin_names [get_ports {dm_*}] -region right:$buffer_south_top-$buffer_north_bottom
  set_io_pin_constraint -pin_names [get_ports {s_axi_*}] -region bottom:[expr {$clock_x + 4.0}]-$half
  set_io_pin_constraint -pin_names [get_ports {rst_n axi_rst_n scan_en scan_in* scan_out*}] -region left:0-$store_south
  place_pins -hor_layers $pin_hor -ver_layers $pin_ver
}

save_stage floorplan
