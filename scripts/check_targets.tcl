# ---------------------------------------------------------------------------
# check_targets.tcl   darter_wqf targets that sign-off does not measure
# ---------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build       [setting BUILD_DIR build/darter_wqf]
set odb_file    [setting TARGETS_ODB ""]
set synth_file  [setting TARGETS_SYNTH $build/synth/1_synth.v]
set chains_file [setting TARGETS_CHAINS $build/scan_chains.txt]

set planned_cells   50000
set cell_tolerance  0.10
set slvt_limit      25.0
set chain_count     16
set chain_spread    10
set stitch_limit    4.0

set failures 0
set checks   0

proc report {passed message} {
  incr ::checks
  if {$passed} {
    puts "PASS $message"
  } else {
    incr ::failures
    puts "FAIL $message"
  }
}

proc first {items {count 5}} {
  if {[llength $items] <= $count} {
    return [join $items ", "]
  }
  return "[join [lrange $items 0 [expr {$count - 1}]] ", "] and [expr {[llength $items] - $count}] more"
}

# Clock port of a clock pin, and whether the pin sees it inverted, traced
# back through clock gates, buffers and inverters
proc clock_root {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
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
    switch -glob [[$driver getMaster] getName] {
      ICG*    { set iterm [$driver findITerm CLK] }
      BUF*    { set iterm [$driver findITerm A] }
      INV*    { set iterm [$driver findITerm A]; incr inversions }
      default { error "clock net [$net getName] is driven by [[$driver getMaster] getName]" }
    }
  }
}

proc center {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc manhattan {from to} {
  lassign [center $from] x1 y1
  lassign [center $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Scan loads of a net, followed through buffers. Each load is a list of its
# kind (flop, lockup or end), its instance, its pin and the wire hops, in
# database units, from the net's driver pin.
proc scan_loads {net from} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set hop    [manhattan $from $iterm]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend loads [list flop $inst $iterm $hop]
    } elseif {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
      set flop [$::block findInst [string range [$inst getName] 0 end-9]]
      if {$flop eq "NULL"} {
        error "scan mux [$inst getName] has no flop"
      }
      lappend loads [list flop $flop $iterm $hop]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend loads [list lockup $inst $iterm $hop]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      lappend loads [list end $inst $iterm $hop]
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      set onward [$output getNet]
      if {$onward ne "NULL"} {
        foreach load [scan_loads $onward $output] {
          lset load 3 [expr {[lindex $load 3] + $hop}]
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

# Centre-line length of a routed wire. The decoder repeats the junction
# point at the start of every branch.
set decoder [odb::dbWireDecoder]

proc wire_length {wire} {
  $::decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set opcode [$::decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$::decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous x0 y0
        set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
      }
      set previous [list $x $y]
    }
  }
  return $length
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [list [$iterm getNet] $iterm]
    }
  }
  error "[$inst getName] has no output"
}

if {[catch {

if {$odb_file eq ""} {
  error "no database given (TARGETS_ODB)"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
puts "DATABASE $odb_file"

# ---------------------------------------------------------------------------
# Threshold voltage mix
# ---------------------------------------------------------------------------

# Tap and filler cells carry no logic and are left out
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $odb_file"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
report [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT %d of %d cells, %.1f%%, %.0f%% at most" $slvt $cells $slvt_share $slvt_limit]

# ---------------------------------------------------------------------------
# Synthesized size
# ---------------------------------------------------------------------------

set handle [open $synth_file]
set text [read $handle]
close $handle

set synth_cells 0
set synth_buffers 0
set synth_macros 0
set strangers {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} continue
  if {$master in {module input output inout wire assign}} continue
  if {[string match fakeram_* $master]} {
    incr synth_macros
  } elseif {[string match *_ASAP7_75t_* $master]} {
    incr synth_cells
    if {[string match BUF* $master] || [string match TIE* $master]} {
      incr synth_buffers
    }
  } else {
    lappend strangers $master
  }
}
if {[llength $strangers] > 0} {
  error "$synth_file instantiates [first [lsort -unique $strangers]], neither kit cells nor macros"
}
if {$synth_cells == 0} {
  error "no kit cells found in $synth_file"
}
set synth_logic [expr {$synth_cells - $synth_buffers}]
set low  [expr {round($planned_cells * (1.0 - $cell_tolerance))}]
set high [expr {round($planned_cells * (1.0 + $cell_tolerance))}]
report [expr {$synth_logic >= $low && $synth_logic <= $high}] \
  [format "synthesized netlist %d cells, %d without buffers and ties, planned %d (%d to %d), %d macros" \
    $synth_cells $synth_logic $planned_cells $low $high $synth_macros]

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

set described [dict create]
set handle [open $chains_file]
set line_number 0
set chain -1
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+)$} $line -> chain port_in port_out flops]} {
    if {$port_in != $chain || $port_out != $chain || [dict exists $described $chain]} {
      error "$chains_file line $line_number: $line"
    }
    dict set described $chain {}
    dict set described_flops $chain $flops
  } elseif {$chain >= 0 && [regexp {^  flop (\S+) (\S+) (rising|falling)$} $line -> name tree edge]} {
    dict lappend described $chain [list flop $name]
  } elseif {$chain >= 0 && [regexp {^  lockup (\S+) (\S+)$} $line -> name tree]} {
    dict lappend described $chain [list lockup $name]
  } elseif {$chain >= 0 && $line eq "end chain $chain"} {
    set chain -1
  } elseif {[string trim $line] ne ""} {
    error "$chains_file line $line_number not understood: $line"
  }
}
close $handle

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set all_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend all_flops [$inst getName]
  }
}

set lengths {}
set on_chains {}
set stitch_length 0
set lockup_total 0
set tree_changes 0
set lockup_faults {}
set chain_faults {}
set description_faults {}
set rows {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set net  [$port getNet]
  set from $port
  set trace {}
  set count 0
  set lockups 0
  set changes 0
  set pending_lockup ""
  set previous ""
  set rising_seen 0
  set problems {}

  while {1} {
    if {$net eq "NULL"} {
      lappend problems "open after [expr {$previous eq "" ? "scan_in" : [lindex $previous 0]}]"
      break
    }
    set loads [scan_loads $net $from]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind inst iterm hop
    set stitch_length [expr {$stitch_length + $hop}]

    if {$kind eq "end"} {
      set gated [[$inst findITerm Y] getNet]
      if {$gated eq "NULL" || "scan_out\[$chain\]" ni [lmap bterm [$gated getBTerms] {$bterm getName}]} {
        lappend problems "ends at [$inst getName], not at scan_out\[$chain\]"
      } else {
        set hop [manhattan [$inst findITerm Y] [$block findBTerm "scan_out\[$chain\]"]]
        set stitch_length [expr {$stitch_length + $hop}]
      }
      break
    }

    if {$kind eq "lockup"} {
      if {$pending_lockup ne ""} {
        lappend problems "two lockup latches in a row at [$inst getName]"
      }
      set pending_lockup $inst
      lappend trace [list lockup [$inst getName]]
      incr lockups
      set from [$inst findITerm Q]
      set net  [$from getNet]
      continue
    }

    # A flop: its clock tree, edge and the latch in front of it
    set name [$inst getName]
    lassign [clock_root [$inst findITerm CLK]] tree inverted
    set falling [expr {([string match SDFL* [[$inst getMaster] getName]] + $inverted) % 2}]
    if {$falling && $rising_seen} {
      lappend problems "falling-edge $name behind a rising-edge flop"
    }
    if {!$falling} {
      set rising_seen 1
    }
    if {$previous ne ""} {
      lassign $previous previous_name previous_tree
      if {$tree ne $previous_tree} {
        incr changes
        if {$pending_lockup eq ""} {
          lappend lockup_faults "chain $chain: $previous_tree to $tree at $name with no lockup latch"
        } else {
          set latch_clock [$pending_lockup findITerm CLK]
          lassign [clock_root $latch_clock] latch_tree latch_inverted
          if {$latch_tree ne $previous_tree || $latch_inverted} {
            lappend lockup_faults "chain $chain: [$pending_lockup getName] is clocked from $latch_tree, not $previous_tree"
          }
        }
      }
    } elseif {$pending_lockup ne ""} {
      lappend problems "lockup latch ahead of the first flop"
    }
    lappend trace [list flop $name]
    lappend on_chains $name
    set previous [list $name $tree]
    set pending_lockup ""
    incr count
    if {$count > [llength $all_flops]} {
      lappend problems "loop"
      break
    }
    lassign [output_net $inst] net from
  }

  lappend lengths $count
  incr lockup_total $lockups
  incr tree_changes $changes
  if {[llength $problems] > 0} {
    lappend chain_faults "chain $chain: [first $problems 3]"
  }

  # The hand-off description must list the same elements in the same order
  if {![dict exists $described $chain]} {
    lappend description_faults "chain $chain is not described"
  } elseif {[dict get $described $chain] ne $trace} {
    set listed [dict get $described $chain]
    set position 0
    while {$position < [llength $trace] && [lindex $listed $position] eq [lindex $trace $position]} {
      incr position
    }
    lappend description_faults "chain $chain differs at element $position:\
      [expr {$position < [llength $listed] ? [lindex $listed $position] : "end"}] described,\
      [expr {$position < [llength $trace] ? [lindex $trace $position] : "end"}] in the database"
  } elseif {[dict get $described_flops $chain] != $count} {
    lappend description_faults "chain $chain header gives [dict get $described_flops $chain] flops, $count traced"
  }
  lappend rows [format "%-6d %6d %8d %8d" $chain $count $lockups $changes]
}

puts [format "%-6s %6s %8s %8s" chain flops lockups changes]
foreach row $rows {
  puts $row
}

report [expr {[llength $chain_faults] == 0}] \
  "$chain_count chains traced from scan_in to scan_out[expr {[llength $chain_faults] ? ": [first $chain_faults 3]" : ""}]"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
report [expr {$longest - $shortest <= $chain_spread}] \
  "chains of $shortest to $longest flops, [expr {$longest - $shortest}] apart, $chain_spread at most"

set unique  [lsort -unique $on_chains]
set twice   [expr {[llength $on_chains] - [llength $unique]}]
set missing {}
set chained [dict create]
foreach name $unique {
  dict set chained $name 1
}
foreach name $all_flops {
  if {![dict exists $chained $name]} {
    lappend missing $name
  }
}
report [expr {[llength $missing] == 0 && $twice == 0 && [llength $all_flops] > 0}] \
  "[llength $all_flops] flops, [llength $missing] on no chain[expr {[llength $missing] ? " ([first $missing])" : ""}], $twice on two"

report [expr {[llength $lockup_faults] == 0}] \
  "$tree_changes changes of clock tree, $lockup_total lockup latches[expr {[llength $lockup_faults] ? ": [first $lockup_faults 3]" : ""}]"

report [expr {[llength $description_faults] == 0}] \
  "chains match $chains_file[expr {[llength $description_faults] ? ": [first $description_faults 3]" : ""}]"

# ---------------------------------------------------------------------------
# Stitch wirelength
# ---------------------------------------------------------------------------

# Stitch links share their nets with functional loads, so a link is measured
# pin to pin, through any buffer on the way. The total is routed wire where
# every net is routed, else the half-perimeter of every net.
set routed 0
set unrouted 0
set wire_length 0
set half_perimeter 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } else {
    incr routed
    set wire_length [expr {$wire_length + [wire_length $wire]}]
  }
  set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
  foreach pin $pins {
    lassign [center $pin] x y
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]
    set y2 [expr {max($y2, $y)}]
  }
  set half_perimeter [expr {$half_perimeter + ($x2 - $x1) + ($y2 - $y1)}]
}

if {$routed > 0 && $unrouted > 0} {
  report 0 "stitch wirelength: $unrouted of [expr {$routed + $unrouted}] signal nets have no route"
} elseif {$routed > 0} {
  set share [expr {100.0 * $stitch_length / $wire_length}]
  report [expr {$share <= $stitch_limit}] [format \
    "stitch %.0f um pin to pin against %.0f um of routed signal wire, %.2f%%, under %.0f%%" \
    [expr {$stitch_length / double($dbu)}] [expr {$wire_length / double($dbu)}] $share $stitch_limit]
} else {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "[$inst getName] is not placed, so no wirelength can be estimated"
    }
  }
  set share [expr {100.0 * $stitch_length / $half_perimeter}]
  report [expr {$share <= $stitch_limit}] [format \
    "stitch %.0f um against %.0f um of signal nets, %.2f%%, under %.0f%% (placed: half-perimeter estimate, not routed)" \
    [expr {$stitch_length / double($dbu)}] [expr {$half_perimeter / double($dbu)}] $share $stitch_limit]
}

} message]} {
  report 0 "could not complete: $message"
}

puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  puts "CHECK_TARGETS FAIL"
  exit 1
}
puts "CHECK_TARGETS PASS"
