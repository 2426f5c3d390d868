# ---------------------------------------------------------------------------
# scan_stitch.tcl   Sixteen placement-ordered scan chains with lockups
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# Clock port and inversion count of a clock pin, traced back through clock
# gates, buffers and inverters. Gated branches belong to their root.
proc clock_root {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      ICG*    { set iterm [$driver findITerm CLK] }
      BUF*    { set iterm [$driver findITerm A] }
      INV*    -
      CKINV*  { set iterm [$driver findITerm A]; incr inversions }
      default { error "clock net [$net getName] is driven by $master" }
    }
  }
}

# ---------------------------------------------------------------------------
# Scan elements
# ---------------------------------------------------------------------------

# Each element: name, scan input pin, output pin, clock tree, falling, x, y
set elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch -glob $master {
    SDFH* -
    SDFL* {
      set scan_input [$inst findITerm SI]
    }
    DFFASRHQN* {
      set mux [$block findInst ${name}_scan_mux]
      if {$mux eq "NULL"} {
        error "$name has no scan mux"
      }
      set scan_input [$mux findITerm A2]
    }
    DFF* -
    DH* -
    DL* {
      error "$name ($master) is not a scan element"
    }
    default continue
  }
  lassign [clock_root [$inst findITerm CLK]] tree inversions
  set falling [expr {([string match SDFL* $master] + $inversions) % 2}]
  lassign [$inst getLocation] x y
  lappend elements [list $name $scan_input [$inst findITerm QN] $tree $falling $x $y]
}
set flop_count [llength $elements]

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# Chains take horizontal strips of equal flop count, so every chain crosses
# both pass-through bands. Inside its strip a chain snakes in an even number
# of passes, so that its head and tail both lie on the east side, near the
# scan pins. The pass count balances the x steps against the y steps.
set core   [$block getCoreArea]
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set passes [expr {max(2, 2 * round(sqrt($flop_count * $height / (768.0 * $width)) / 2))}]

# The snake leaves zigzags where a pass holds uneven columns. Reversing any
# stretch of up to 400 flops, half a chain, that shortens it removes most of
# them and lets neighbouring passes trade flops. A change of clock tree
# counts as 30 um, the cost of its lockup latch.
proc link {a b} {
  lassign $a name_a input_a output_a tree_a falling_a xa ya
  lassign $b name_b input_b output_b tree_b falling_b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb) + ($tree_a eq $tree_b ? 0 : 30 * $::dbu)}]
}

proc shorten {order} {
  set count [llength $order]
  for {set round 0} {$round < 4} {incr round} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $order $i]
      set b [lindex $order [expr {$i + 1}]]
      set ab [link $a $b]
      set last [expr {min($count - 1, $i + 400)}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set c [lindex $order $j]
        set d [lindex $order [expr {$j + 1}]]
        if {[link $a $c] + [link $b $d] < $ab + [link $c $d]} {
          set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] \
            [lrange $order [expr {$j + 1}] end]]
          set b [lindex $order [expr {$i + 1}]]
          set ab [link $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

set by_height [lsort -integer -index 6 $elements]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $by_height $first $last]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pass_first [expr {$pass * [llength $strip] / $passes}]
    set pass_last  [expr {($pass + 1) * [llength $strip] / $passes - 1}]
    set row [lsort -integer -index 5 [lrange $strip $pass_first $pass_last]]
    if {$pass % 2 == 0} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }

  # Falling-edge flops go first. Behind a rising-edge flop of the same
  # clock they would take the bit in the same cycle and lose one.
  set falling [lsearch -all -inline -index 4 $order 1]
  set rising  [shorten [lsearch -all -inline -index 4 $order 0]]
  set order   [concat $falling $rising]

  lappend chains $order
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------

# A synchronizer's first stage may feed its second stage and nothing else,
# so the second stage follows it on the chain and takes the same net as its
# scan input. It is moved from wherever the strips put it.
proc follower {output} {
  set nets [list [$output getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return [$inst getName]
        }
        if {[regexp {^(.*)_scan_mux$} [$inst getName] -> flop] && [[$iterm getMTerm] getName] ne "A2"} {
          return $flop
        }
        if {[string match INV* $master] || [string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "no second stage behind [[$output getInst] getName]"
}

set pairs 0
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
  foreach element [lindex $chains $chain_index] {
    lassign $element name input output
    if {![regexp {(^|\.)u_[a-z_]*(sync|reset)\.stage} $name]} continue
    set second [follower $output]
    set moved {}
    set updated {}
    foreach order $chains {
      set position [lsearch -exact -index 0 $order $second]
      if {$position >= 0} {
        set moved [lindex $order $position]
        set order [lreplace $order $position $position]
      }
      lappend updated $order
    }
    if {$moved eq {}} {
      error "second stage $second of $name is on no chain"
    }
    set order [lindex $updated $chain_index]
    set position [lsearch -exact -index 0 $order $name]
    set chains [lreplace $updated $chain_index $chain_index [linsert $order [expr {$position + 1}] $moved]]
    incr pairs
  }
}
puts "SYNCHRONIZERS $pairs first stages followed by their second stage"

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc place_near {inst anchor} {
  lassign [[$anchor getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $port]
    $bterm connect $net
  }
  return $net
}

proc distance {a b} {
  set from [$a getBBox]
  set to   [$b getBBox]
  return [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / double($::dbu)}]
}

set scan_mode [port_net scan_mode]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master  [$db findMaster AND2x2_ASAP7_75t_R]
set stitch_length 0.0
set lockups 0
set description [open $::env(BUILD_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order]"

  set driver_net  [port_net "scan_in\[$chain\]"]
  set driver_pin  [$block findBTerm "scan_in\[$chain\]"]
  set driver_tree ""
  set driver_clock ""
  set index 0
  foreach element $order {
    lassign $element name scan_input output tree falling

    # Lockup latch, transparent while the launching clock is low
    if {$driver_tree ne "" && $tree ne $driver_tree} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
      set latched [new_net "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm D]   connect $driver_net
      [$latch findITerm CLK] connect $driver_clock
      [$latch findITerm Q]   connect $latched
      place_near $latch $driver_pin
      puts $description "  lockup [$latch getName] $driver_tree"
      set driver_net $latched
      set driver_pin [$latch findITerm Q]
      incr lockups
    }

    $scan_input disconnect
    $scan_input connect $driver_net
    set stitch_length [expr {$stitch_length + [distance $driver_pin $scan_input]}]
    puts $description "  flop $name $tree [expr {$falling ? "falling" : "rising"}]"

    set inst [$block findInst $name]
    set driver_net   [$output getNet]
    set driver_pin   $output
    set driver_tree  $tree
    set driver_clock [[$inst findITerm CLK] getNet]
    incr index
  }

  # The RTL ties scan_out low. Its tie is replaced by the tail gated with
  # scan_mode, so that the output stays constant outside scan.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  $out_port disconnect

  # A tie net left with the port's name would drive the port a second time
  # in the written netlist, so it takes a name of its own.
  if {$tied ne "NULL" && [$tied getName] eq [$out_port getName]} {
    $tied rename "scan_tie_$chain"
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [new_net "scan_out_$chain"]
  [$gate findITerm A] connect $driver_net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated
  $out_port connect $gated
  place_near $gate $driver_pin
  puts $description "end chain $chain"
}
close $description

# Tie cells that only served scan_out
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      break
    }
  }
}
global_connect

set lengths [lmap order $chains {llength $order}]
puts [format "STITCH %d flops in %d chains of %d to %d, %d passes, %d lockup latches, %.0f um of stitch wire" \
  $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $passes $lockups $stitch_length]
