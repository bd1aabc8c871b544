# Sourced by place.tcl after global placement.

set block [ord::get_db_block]
set chain_count $::flow(SCAN_CHAINS)

# clock domain of a net: back through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[[$pin getMTerm] getName] in {A CLK} && [$pin getNet] ne "NULL"} {
        set port [clock_port [$pin getNet]]
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# scan flops by domain
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  switch $domain {
    clk {lappend core_flops $inst}
    axi_clk {lappend axi_flops $inst}
    default {error "scan_stitch: [$inst getName] is clocked from '$domain'"}
  }
}

set axi_count [llength $axi_flops]

# Each domain is walked in a snake through vertical stripes, so that the
# chains cut from the walk cover compact areas and short hops.
set core [$block getCoreArea]
set stripe_width [expr {([$core xMax] - [$core xMin]) / (3 * $chain_count)}]

proc snake_order {flops core stripe_width} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stripe [expr {int($x / $stripe_width)}]
    set along [expr {$stripe % 2 ? [$core yMax] - $y : $y}]
    lappend keyed [list [expr {$stripe * 1.0e9 + $along}] $inst]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

# Chain ends are timed against half a clock period at the scan pins, which
# sit low on the west edge. Each chain therefore begins and ends on a flop
# next to its own pins, and the long hops out to its area and back are
# ordinary flop to flop paths with a whole period.
proc nearest_flop {candidates port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set best {}
  set best_distance 1e30
  foreach inst $candidates {
    set flop [$inst getBBox]
    set distance [expr {abs([$flop xMin] - [$box xMin]) + abs([$flop yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc remove_item {items item} {
  set index [lsearch -exact $items $item]
  return [lreplace $items $index $index]
}

set last_chain [expr {$chain_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head($chain) [nearest_flop $core_flops "scan_in\[$chain\]"]
  set core_flops [remove_item $core_flops $head($chain)]
  if {$chain == $last_chain && [llength $axi_flops]} {
    set tail($chain) [nearest_flop $axi_flops "scan_out\[$chain\]"]
    set axi_flops [remove_item $axi_flops $tail($chain)]
  } else {
    set tail($chain) [nearest_flop $core_flops "scan_out\[$chain\]"]
    set core_flops [remove_item $core_flops $tail($chain)]
  }
}

# The core walk runs from the east back to the southwest corner, and the
# AXI flops, which sit there, follow it. So only the last chain holds both
# domains, and it changes clock once, shortly before its end, through a
# lockup latch.
set walk [concat [lreverse [snake_order $core_flops $core $stripe_width]] [snake_order $axi_flops $core $stripe_width]]
set total [expr {[llength $walk] + 2 * $chain_count}]
set lockup_master [[ord::get_db] findMaster $::flow(LOCKUP_CELL)]
set gate_master [[ord::get_db] findMaster $::flow(SCAN_OUT_GATE_CELL)]
set port_buffer_master [[ord::get_db] findMaster $::flow(PORT_BUFFER)]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open [file join [stage_dir place] scan_chains.txt] w]
set first 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set inner [expr {[llength $walk] / $chain_count + ($chain < [llength $walk] % $chain_count)}]
  set members [concat [list $head($chain)] [lrange $walk $first [expr {$first + $inner - 1}]] [list $tail($chain)]]
  incr first $inner
  set length [llength $members]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  set previous_flop {}
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"

  foreach flop $members {
    if {$previous_flop ne "" && [clock_port [[$previous_flop findITerm CLK] getNet]] ne [clock_port [[$flop findITerm CLK] getNet]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set box [$flop getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      puts $chain_file "  [$latch getName]"
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_flop $flop
    puts $chain_file "  [$flop getName]"
  }

  # The last flop of a chain is a data register without reset, so its output
  # is gated with scan_en. scan_out then reads 0 in functional mode instead
  # of an unknown value after reset.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set box [$previous_flop getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated

  # The port buffers are placed before the gates' outputs are known to be
  # constant in functional mode, where buffer_ports would skip them.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set output [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $output
  $port connect $output
  set_dont_touch [get_cells scan_out_buffer_$chain]
}
close $chain_file

puts "scan_stitch: $total flops ($axi_count on axi_clk) in $chain_count chains"
global_connect
