# Sourced by place.tcl before global placement.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# scan_out ports lose their ties; stitching drives them from the chains
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input_net {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input_net [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$input_net ne "" && [llength [$input_net getITerms]] == 1} {
      set tie [[lindex [$input_net getITerms] 0] getInst]
      if {[string match {TIE*} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $input_net
    }
  }
}

# The kit's scan flop has more pins than the plain one, so swapMaster
# refuses it: each flop is rebuilt under its own name with the same nets.
# SI loops back to the flop's own output until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $cell -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_core_rst_sync*} $name] || [string match {u_axi_rst_sync*} $name]} {
    lappend kept $name
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst getName] ni $kept
      && ![string match {SDFH*} [$master getName]] && ![string match {ICG*} [$master getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer flops kept, $plain sequential cells left unscanned"

global_connect
