# Scan chains in clock-tree order, after the tree and before timing repair

source [file join [file dirname [info script]] settings.tcl]

open_built_tree [file join $::flow(RESULTS) cts cts.odb]

# Chains are ordered by clock arrival alone. With scan_en timed, every scan
# input that is connected sends the timer through the scan paths again, and
# the stage took over 25 minutes, so scan_en is held at 0 here as in func.sdc.
set_case_analysis 0 [get_ports scan_en]
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set dir [stage_dir stitch]
set chain_count $::flow(SCAN_CHAINS)

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc center {inst} {
  global center_of
  if {![info exists center_of($inst)]} {
    set box [$inst getBBox]
    set center_of($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $center_of($inst)
}

# The tree cells below a clock net: buffers and inverters (A to Y) and clock
# gates (CLK to GCLK). Other loads are sinks.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[string match BUF* $master] || [string match INV* $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

# arrival at a flop's clock pin (SS, late)
proc clock_arrival {inst} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
}

# Summary of the scan flops below a clock net: mean clock arrival, count,
# bounding box and whether the net is a leaf (no tree cell below it).
proc subtree_summary {net} {
  global subtree
  if {[info exists subtree($net)]} {
    return $subtree($net)
  }
  set sum 0.0
  set count 0
  set leaf 1
  set box {1e30 1e30 -1e30 -1e30}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [center $inst] x y
      set sum [expr {$sum + [clock_arrival $inst]}]
      incr count
      set box [merge_box $box [list $x $y $x $y]]
    } else {
      set output [tree_output $inst]
      if {$output ne "" && $output ne "NULL"} {
        set leaf 0
        lassign [subtree_summary $output] child_mean child_count child_box
        if {$child_count} {
          set sum [expr {$sum + $child_mean * $child_count}]
          incr count $child_count
          set box [merge_box $box $child_box]
        }
      }
    }
  }
  set subtree($net) [list [expr {$count ? $sum / $count : 0.0}] $count $box $leaf]
  return $subtree($net)
}

proc merge_box {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
}

# Manhattan distance from a point to a box, 0 inside it
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

proc flop_distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The index of the item nearest to where the walk stands, by a distance
# command that gets the walk's x and y and the item; an item for which it
# returns an empty string is passed over. -1 when none is left.
proc nearest_index {items distance} {
  lassign $::walk_position px py
  set best -1
  set best_distance 1e30
  set index 0
  foreach item $items {
    set item_distance [{*}$distance $px $py $item]
    if {$item_distance ne "" && $item_distance < $best_distance} {
      set best $index
      set best_distance $item_distance
    }
    incr index
  }
  return $best
}

proc point_distance {x y inst} {
  lassign [center $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# A branch's distance, or nothing when its mean arrival is below the floor
proc branch_distance {floor x y child} {
  if {[lindex $child 0] < $floor} {
    return ""
  }
  return [box_distance $x $y [lindex $child 3]]
}

# The flops of one leaf net: nearest first from where the walk stands, then
# shortened by reversing stretches of the path (2-opt), its first flop kept.
proc leaf_path {flops} {
  set path {}
  while {[llength $flops]} {
    set best [nearest_index $flops point_distance]
    lappend path [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    set ::walk_position [center [lindex $path end]]
  }
  set n [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $n - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
        set before [flop_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
        set after [flop_distance [lindex $path [expr {$i - 1}]] [lindex $path $j]]
        if {$j < $n - 1} {
          set before [expr {$before + [flop_distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
          set after [expr {$after + [flop_distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
        }
        if {$after < $before} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  if {$n} {
    set ::walk_position [center [lindex $path end]]
  }
  return $path
}

# Depth-first walk below a clock net. It returns the flops in order and
# leaves the position of the last one in ::walk_position. Flops that are
# not in the walk's set are skipped.
proc walk_tree {net wanted} {
  set flops {}
  set children {}
  set all_leaves 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[dict exists $wanted [$inst getName]]} {
        lappend flops $inst
      }
    } else {
      set output [tree_output $inst]
      if {$output ne "" && $output ne "NULL"} {
        lassign [subtree_summary $output] mean count box leaf
        if {$count} {
          lappend children [list $mean [$output getName] $output $box]
          if {!$leaf} {
            set all_leaves 0
          }
        }
      }
    }
  }
  set order [leaf_path $flops]
  # Then the branches, each the nearest to where the walk stands. Among leaf
  # nets below one tree cell, only those within SCAN_LEAF_TOLERANCE ps of
  # the latest one left may come next, so that no hop between two leaves
  # goes to a leaf later than that.
  set children [lsort -index 1 $children]
  while {[llength $children]} {
    set floor -1e30
    if {$all_leaves} {
      set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 0}]]
      set floor [expr {$latest - $::flow(SCAN_LEAF_TOLERANCE)}]
    }
    set best [nearest_index $children [list branch_distance $floor]]
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    lappend order {*}[walk_tree [lindex $child 2] $wanted]
  }
  return $order
}

# the chains that placement stitched: ends and lengths
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
      dict lappend chains $chain [string trim $line]
    }
  }
  close $file
  return $chains
}

set placed [read_chains [file join $::flow(RESULTS) place scan_chains.txt]]
if {[dict size $placed] != $chain_count} {
  error "stitch: placement wrote [dict size $placed] chains, not $chain_count"
}

# ends stay; every other scan flop is walked again
set ends {}
set lockup {}
dict for {chain names} $placed {
  set head($chain) [$block findInst [lindex $names 0]]
  set tail($chain) [$block findInst [lindex $names end]]
  dict set ends [lindex $names 0] 1
  dict set ends [lindex $names end] 1
  foreach name $names {
    if {[string match scan_lockup_* $name]} {
      lappend lockup [$block findInst $name]
    }
  }
}
if {[llength $lockup] > 1} {
  error "stitch: placement wrote [llength $lockup] lockup latches"
}

set wanted(clk) {}
set wanted(axi_clk) {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr flop_count
  if {[dict exists $ends [$inst getName]]} {
    continue
  }
  set clock [get_name [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]]
  if {$clock ni {clk axi_clk}} {
    error "stitch: [$inst getName] is clocked by '$clock'"
  }
  dict set wanted($clock) [$inst getName] 1
}

# The clk walk starts at the southwest corner, where the scan ports are.
set core [$block getCoreArea]
set ::walk_position [list [$core xMin] [$core yMin]]
set walk [walk_tree [$block findNet clk] $wanted(clk)]
set core_count [llength $walk]
lappend walk {*}[walk_tree [$block findNet axi_clk] $wanted(axi_clk)]
set expected [expr {[dict size $wanted(clk)] + [dict size $wanted(axi_clk)]}]
if {[llength $walk] != $expected || [llength [lsort -unique $walk]] != $expected} {
  error "stitch: the walk holds [llength $walk] flops, not $expected"
}

# Old links: each SI between the ends, the lockup latch's input and clock.
# Repair buffers that drove only such pins are taken out.
set freed {}
foreach inst $walk {
  set si [$inst findITerm SI]
  lappend freed [$si getNet]
  $si disconnect
}
dict for {chain names} $placed {
  set si [$tail($chain) findITerm SI]
  lappend freed [$si getNet]
  $si disconnect
}
foreach latch $lockup {
  lappend freed [[$latch findITerm D] getNet]
  [$latch findITerm D] disconnect
  [$latch findITerm CLK] disconnect
}
set removed 0
set destroyed {}
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [dict exists $destroyed $net]} {
    continue
  }
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || [$driver isDoNotTouch]} {
    continue
  }
  if {![string match BUF* [[$driver getMaster] getName]] && ![string match INV* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  incr removed
  lappend freed $input
}

# new links
set chain_file [open [file join $dir scan_chains.txt] w]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set inner [expr {[llength $walk] / $chain_count + ($chain < [llength $walk] % $chain_count)}]
  set members [concat [list $head($chain)] [lrange $walk $first [expr {$first + $inner - 1}]] [list $tail($chain)]]
  incr first $inner
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  set previous_flop {}
  foreach flop $members {
    if {$previous_flop ne ""} {
      set previous [[$previous_flop findITerm QN] getNet]
      set from_clock [get_name [get_property [sta::db_to_sta_pin [$previous_flop findITerm CLK]] clocks]]
      set to_clock [get_name [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] clocks]]
      if {$from_clock ne $to_clock} {
        if {![llength $lockup]} {
          error "stitch: chain $chain changes clock without a lockup latch"
        }
        set latch [lindex $lockup 0]
        set lockup {}
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        # beside the flop whose clock it takes, so that its clock pin stays
        # on that flop's leaf; the long wire, if any, is the latch's output
        set box [$previous_flop getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        set previous [[$latch findITerm Q] getNet]
        puts $chain_file "  [$latch getName]"
      }
      [$flop findITerm SI] connect $previous
    }
    puts $chain_file "  [$flop getName]"
    set previous_flop $flop
  }
}
close $chain_file
if {[llength $lockup]} {
  error "stitch: the lockup latch was not used"
}
if {$first != [llength $walk]} {
  error "stitch: $first of [llength $walk] walked flops were chained"
}
puts "stitch: $flop_count scan flops, $core_count on clk and [dict size $wanted(axi_clk)] on axi_clk walked, $removed placement buffers taken out"

# The new links are placement wires until routing; their loads are repaired
# before the timing stage.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage stitch
