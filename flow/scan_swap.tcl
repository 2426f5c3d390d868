# ---------------------------------------------------------------------------
# scan_swap.tcl   Scan flops, scan muxes and clock-gate test enables
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/2_2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# A new cell in the same band as the cell it serves
proc create_cell {master name neighbour} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set region [$neighbour getRegion]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name. SI is looped to the flop's own output until the chains are
# stitched after global placement, which keeps one huge tie net out of the
# placer.
set swapped [dict create]
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(L|R|SL)$} $old -> edge drive vt]} continue

  set name   [$inst getName]
  set clock  [pin_net $inst CLK]
  set data   [pin_net $inst D]
  set output [pin_net $inst QN]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set new [odb::dbInst_create $block [$db findMaster SDF$edge${drive}_ASAP7_75t_$vt] $name]
  if {$region ne "NULL"} {
    $region addInst $new
  }
  connect $new CLK $clock
  connect $new D   $data
  connect $new QN  $output
  connect $new SI  $output
  connect $new SE  $scan_en
  dict incr swapped $old
}

# ---------------------------------------------------------------------------
# TAP flops
# ---------------------------------------------------------------------------

# No ASAP7 scan flop has an asynchronous reset, and the kit has no 2:1 mux,
# so each TAP flop gets an AO22 that selects its scan input while scan_en is
# high. The scan input is the mux's A2 pin, looped like SI above.
set scan_en_low [odb::dbNet_create $block scan_en_low]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
connect $inverter A $scan_en
connect $inverter Y $scan_en_low

set muxes 0
foreach inst [$block getInsts] {
  if {![string match DFFASRHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set name  [$inst getName]
  set mux   [create_cell AO22x1_ASAP7_75t_R ${name}_scan_mux $inst]
  set muxed [odb::dbNet_create $block ${name}_scan_d]
  connect $mux B2 [pin_net $inst D]
  connect $mux B1 $scan_en_low
  connect $mux A1 $scan_en
  connect $mux A2 [pin_net $inst QN]
  connect $mux Y  $muxed
  connect $inst D $muxed
  incr muxes
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Synthesis ties the SE pin of every inferred gate low. In shift every gate
# must pass the clock, so SE goes to scan_en on all of them.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_en} {
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
  }
}

# Tie cells left with no load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [pin_net $inst [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

global_connect

dict for {master count} $swapped {
  puts "SWAP $master $count"
}
puts "SWAP TAP muxes $muxes, clock gates moved to scan_en $gates"

write_db $build/2_3_scan.odb
