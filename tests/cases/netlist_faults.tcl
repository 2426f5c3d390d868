# ---------------------------------------------------------------------------
# netlist_faults.tcl   Stitched database with scan, Vt and output faults
# ---------------------------------------------------------------------------

read_db $::env(GOOD_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# Chain elements from the description, in order
set elements [dict create]
set handle [open $::env(GOOD_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[regexp {^  (flop|lockup) (\S+)} $line -> kind name]} {
    dict lappend elements $chain [list $kind $name]
  }
}
close $handle

proc flops {chain} {
  return [lmap element [dict get $::elements $chain] {
    if {[lindex $element 0] ne "flop"} continue
    lindex $element 1
  }]
}

# First scan flop of a chain at or after a position
proc scan_flop {chain position} {
  foreach name [lrange [flops $chain] $position end] {
    set inst [$::block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "chain $chain has no SDFH flop after $position"
}

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Chain 2 ends 12 flops early: its scan_out gate takes an earlier flop
set early [$block findInst [lindex [flops 2] end-12]]
set gate  [$block findInst scan_out_gate_2]
[$gate findITerm A] disconnect
[$gate findITerm A] connect [[$early findITerm QN] getNet]
puts "FAULT chain 2 ends at [$early getName]"

# Chain 3 is cut: one scan input left open
set cut [scan_flop 3 800]
[$cut findITerm SI] disconnect
puts "FAULT chain 3 open at [$cut getName]/SI"

# Chain 5 has a falling-edge flop in its middle
set falling [scan_flop 5 800]
set master  [[$falling getMaster] getName]
$falling swapMaster [$db findMaster [regsub {^SDFH} $master SDFL]]
puts "FAULT chain 5 [$falling getName] is now [[$falling getMaster] getName]"

# Chain 8 loses its first lockup latch
foreach element [dict get $elements 8] {
  if {[lindex $element 0] eq "lockup"} {
    set latch [$block findInst [lindex $element 1]]
    break
  }
}
set before [[$latch findITerm D] getNet]
set after  [[$latch findITerm Q] getNet]
foreach iterm [$after getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $before
  }
}
puts "FAULT chain 8 bypasses [$latch getName]"
odb::dbInst_destroy $latch
odb::dbNet_destroy $after

# Every lockup latch moves to the south-west corner of the core
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst setLocation [$core xMin] [$core yMin]
    incr moved
  }
}
puts "FAULT $moved lockup latches moved to the south-west corner"

# Three cells in ten move to SLVT
set moved 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[incr index] % 10 >= 3 || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} continue
  set slvt [$db findMaster ${base}SL]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr moved
  }
}
puts "FAULT $moved cells moved to SLVT"

# host_rx_ready loses its driver
foreach iterm [[[$block findBTerm host_rx_ready] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    puts "FAULT host_rx_ready undriven, [[$iterm getInst] getName] disconnected"
    $iterm disconnect
  }
}

# The die loses a tenth of its height
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
  [expr {[$die yMin] + 9 * [$die dy] / 10}]]
puts "FAULT die height cut to [expr {9 * [$die dy] / 10}]"

write_db $::env(BAD_ODB)
