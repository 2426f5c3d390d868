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
set floor_file  [setting TARGETS_FLOORPLAN $build/2_3_scan.odb]

set planned_cells   50000
set cell_tolerance  0.10
set utilization     52.0
set utilization_tol 1.0
set aspect_ratio    1.6
set aspect_tol      0.02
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
      INV*    -
      CKINV*  { set iterm [$driver findITerm A]; incr inversions }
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

# Scan loads of a net, followed through buffers and hold buffers (HB). Each load is a list of its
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
    } elseif {[mux_scan_pin $inst $pin]} {
      set flop [$::block findInst [string range [$inst getName] 0 end-9]]
      if {$flop eq "NULL"} {
        error "scan mux [$inst getName] has no flop"
      }
      lappend loads [list flop $flop $iterm $hop]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend loads [list lockup $inst $iterm $hop]
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      lappend loads [list end $inst $iterm $hop]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      set onward [$output getNet]
      if {$onward ne "NULL"} {
        lappend ::stitch_nets $onward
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

# Nets of the scan enable, from its port through buffers
proc scan_enable_nets {} {
  set found {}
  set pending [list [[$::block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set onward [[$inst findITerm Y] getNet]
        if {$onward ne "NULL"} { lappend pending $onward }
      }
    }
  }
  return $found
}

# A TAP scan mux takes the chain on the pin of its scan AND pair (A1, A2)
# whose partner carries the scan enable, since repair may swap the two.
proc mux_scan_pin {inst pin} {
  if {$pin ni {A1 A2} || ![string match *_scan_mux [$inst getName]]} {
    return 0
  }
  set partner [$inst findITerm [expr {$pin eq "A1" ? "A2" : "A1"}]]
  set net [$partner getNet]
  if {![info exists ::enable_nets]} {
    set ::enable_nets [scan_enable_nets]
  }
  return [expr {$net ne "NULL" && [dict exists $::enable_nets [$net getName]]}]
}

# A scan pin takes the chain: a scan input, a lockup latch, the scan_out
# gate, or a buffer whose output goes to scan pins alone
proc scan_pin {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {($pin eq "SI" && [string match SDF* $master]) ||
      [mux_scan_pin $inst $pin] ||
      ($pin eq "D" && [string match DLL* $master]) ||
      ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
    return 1
  }
  if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
    set onward [[$inst findITerm Y] getNet]
    if {$onward eq "NULL"} {
      return 0
    }
    foreach load [$onward getITerms] {
      if {![$load isOutputSignal] && ![scan_pin $load]} {
        return 0
      }
    }
    foreach port [$onward getBTerms] {
      if {![string match scan_out* [$port getName]]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# Routed wire of a net that serves scan pins alone. The route is read as a
# graph of points on layers, walked from the driver, and a segment counts
# when everything beyond it is a scan pin. Every pin must lie on the route.
proc stitch_route {net} {
  set points [dict create]
  set segments {}
  set current ""
  $::decoder begin [$net getWire]
  while {1} {
    set opcode [$::decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [[$::decoder getLayer] getName]
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT ||
        $opcode == $::odb::dbWireDecoder_VWIRE} {
      set current ""
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      lassign [$::decoder getPoint] x y
      set current [list $x $y $layer]
      dict set points $current 1
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$::decoder getPoint] x y
      set point [list $x $y $layer]
      dict set points $point 1
      if {$current ne "" && $current ne $point} {
        lappend segments [list $current $point]
      }
      set current $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$current eq ""} {
        error "net [$net getName] has a via with no point before it"
      }
      lassign $current x y
      set point [list $x $y $layer]
      dict set points $point 1
      lappend segments [list $current $point]
      set current $point
    }
  }

  # A branch may end on the middle of a segment, so segments are split at
  # every point of their layer that lies on them
  set rows [dict create]
  set columns [dict create]
  foreach point [dict keys $points] {
    lassign $point x y layer
    dict lappend rows "$layer $y" $x
    dict lappend columns "$layer $x" $y
  }
  set adjacent [dict create]
  foreach point [dict keys $points] {
    dict set adjacent $point {}
  }
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1 layer1
    lassign $to x2 y2 layer2
    set chain [list $from $to]
    if {$layer1 eq $layer2 && $y1 == $y2} {
      set low [expr {min($x1, $x2)}]
      set high [expr {max($x1, $x2)}]
      set inner [lsort -integer -unique [lmap x [dict get $rows "$layer1 $y1"] {
        if {$x <= $low || $x >= $high} continue
        set x
      }]]
      if {$x1 > $x2} {
        set inner [lreverse $inner]
      }
      set chain [concat [list $from] [lmap x $inner {list $x $y1 $layer1}] [list $to]]
    } elseif {$layer1 eq $layer2 && $x1 == $x2} {
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
      set inner [lsort -integer -unique [lmap y [dict get $columns "$layer1 $x1"] {
        if {$y <= $low || $y >= $high} continue
        set y
      }]]
      if {$y1 > $y2} {
        set inner [lreverse $inner]
      }
      set chain [concat [list $from] [lmap y $inner {list $x1 $y $layer1}] [list $to]]
    }
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set a [lindex $chain [expr {$index - 1}]]
      set b [lindex $chain $index]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend adjacent $a [list $b $length]
      dict lappend adjacent $b [list $a $length]
    }
  }

  # Pins by the points that fall on their shapes
  set pins {}
  foreach iterm [$net getITerms] {
    set shapes [lmap shape [$iterm getGeometries] {
      lassign $shape layer box
      list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $shapes [$iterm isOutputSignal] [scan_pin $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] $shapes [expr {[$bterm getIoType] eq "INPUT"}] \
      [string match scan_* [$bterm getName]]]
  }
  set root ""
  set kind [dict create]
  foreach pin $pins {
    lassign $pin name shapes driver scan
    set found 0
    dict for {point links} $adjacent {
      lassign $point x y layer
      foreach shape $shapes {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$layer eq $shape_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set found 1
          if {$driver} {
            set root $point
          } else {
            dict lappend kind $point [expr {$scan ? "scan" : "function"}]
          }
          break
        }
      }
    }
    if {!$found} {
      error "the route of net [$net getName] does not reach $name"
    }
  }
  if {$root eq ""} {
    error "net [$net getName] has no driver on its route"
  }

  # Breadth first from the driver, then back up from the far end
  set parent [dict create $root [list "" 0]]
  set order [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set point [lindex $order $index]
    foreach link [dict get $adjacent $point] {
      lassign $link next length
      if {![dict exists $parent $next]} {
        dict set parent $next [list $point $length]
        lappend order $next
      }
    }
  }
  dict for {point kinds} $kind {
    if {![dict exists $parent $point]} {
      error "the route of net [$net getName] is split"
    }
  }
  set scan [dict create]
  set function [dict create]
  set length 0
  foreach point [lreverse $order] {
    if {[dict exists $kind $point]} {
      foreach pin_kind [dict get $kind $point] {
        dict set $pin_kind $point 1
      }
    }
    lassign [dict get $parent $point] up hop
    if {$up eq ""} continue
    if {[dict exists $scan $point] && ![dict exists $function $point]} {
      set length [expr {$length + $hop}]
    }
    foreach pin_kind {scan function} {
      if {[dict exists [set $pin_kind] $point]} {
        dict set $pin_kind $up 1
      }
    }
  }
  return $length
}

# Each item runs on its own. An error, such as a missing file or an unread
# line, fails that item and leaves the others to run.
proc item {title body} {
  if {[catch {uplevel #0 $body} message]} {
    report 0 "$title: could not complete: $message"
  }
}

if {$odb_file eq ""} {
  report 0 "database: none given (TARGETS_ODB)"
} elseif {[catch {read_db $odb_file} message]} {
  report 0 "database $odb_file: $message"
} else {

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
puts "DATABASE $odb_file"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

item "aspect ratio" {
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  set core_ratio [expr {double([$core dx]) / [$core dy]}]
  set die_ratio  [expr {double([$die dx]) / [$die dy]}]
  report [expr {abs($core_ratio - $aspect_ratio) <= $aspect_tol && abs($die_ratio - $aspect_ratio) <= $aspect_tol}] \
    [format "aspect ratio %.3f (core), %.3f (die), %.1f +-%.2f, long side west to east, %.1f x %.1f um die" \
      $core_ratio $die_ratio $aspect_ratio $aspect_tol [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# The scan netlist and the macros at the floorplan, before placement
item "utilization at the floorplan" {
  if {![file exists $floor_file]} {
    error "$floor_file does not exist"
  }
  set floor_db [odb::dbDatabase_create]
  odb::read_db $floor_db $floor_file
  set floor_block [[$floor_db getChip] getBlock]
  set floor_core  [$floor_block getCoreArea]
  set used 0.0
  foreach inst [$floor_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set floor_share [expr {100.0 * $used / (double([$floor_core dx]) * [$floor_core dy])}]
  report [expr {abs($floor_share - $utilization) <= $utilization_tol}] \
    [format "utilization at the floorplan %.2f%%, %.0f +-%.0f, %s" $floor_share $utilization $utilization_tol \
      [file tail $floor_file]]
}

# ---------------------------------------------------------------------------
# Threshold voltage mix
# ---------------------------------------------------------------------------

# Tap and filler cells carry no logic and are left out
item "SLVT" {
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
}

# ---------------------------------------------------------------------------
# Synthesized size
# ---------------------------------------------------------------------------

# The netlist is flat, so every line is a header, a declaration, an
# assignment, an instance or one of its pins
item "synthesized netlist" {
  set handle [open $synth_file]
  set text [read $handle]
  close $handle

  set synth_cells 0
  set synth_buffers 0
  set synth_macros 0
  set modules 0
  set header 0
  set strangers {}
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    if {$header} {
      set header [expr {![regexp {\);\s*$} $line]}]
    } elseif {[regexp {^module\s} $line]} {
      incr modules
      set header [expr {![regexp {\);\s*$} $line]}]
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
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
    } elseif {![regexp {^\s*$|^\s*\.[A-Za-z0-9_]+\(.*\)(,|\);)?$|^\s*\);$|^\s*(input|output|inout|wire)\s.*;$|^\s*assign\s.*;$|^\s*\(\*.*\*\)$|^\s*/\*.*\*/$|^endmodule$} $line]} {
      error "$synth_file line $line_number not understood: [string range $line 0 79]"
    }
  }
  if {$modules != 1} {
    error "$synth_file holds $modules modules, one flat module expected"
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
}

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

set described [dict create]
set described_flops [dict create]
item "chain description $chains_file" {
  set handle [open $chains_file]
  set line_number 0
  set chain -1
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+)$} $line -> chain port_in port_out flops]} {
      if {$port_in != $chain || $port_out != $chain || [dict exists $described $chain]} {
        error "line $line_number: $line"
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
      error "line $line_number not understood: $line"
    }
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

item "chain count" {
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr inputs
    } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      incr outputs
    }
  }
  report [expr {$inputs == $chain_count && $outputs == $chain_count && [dict size $described] == $chain_count}] \
    "$inputs scan_in and $outputs scan_out ports, [dict size $described] chains described, $chain_count expected"
}

set stitch_nets {}
set traced 0
item "scan chains" {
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
  set stitch_nets {}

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
      lappend stitch_nets $net
      if {[llength $loads] != 1} {
        lappend problems "[llength $loads] scan loads on net [$net getName]"
        break
      }
      lassign [lindex $loads 0] kind inst iterm hop
      set stitch_length [expr {$stitch_length + $hop}]

      # The gate reaches its port directly or through buffers of its own
      if {$kind eq "end"} {
        set from  [$inst findITerm Y]
        set gated [$from getNet]
        set port  [$block findBTerm "scan_out\[$chain\]"]
        while {$gated ne "NULL" && $port ni [$gated getBTerms]} {
          lappend stitch_nets $gated
          set loads [lmap iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
          }]
          set buffer [[lindex $loads 0] getInst]
          if {[llength $loads] != 1 || [llength [$gated getBTerms]] != 0 ||
              ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            set gated "NULL"
            break
          }
          set stitch_length [expr {$stitch_length + [manhattan $from [lindex $loads 0]]}]
          set from  [$buffer findITerm Y]
          set gated [$from getNet]
        }
        if {$gated eq "NULL"} {
          lappend problems "ends at [$inst getName], not at scan_out\[$chain\]"
        } else {
          lappend stitch_nets $gated
          set stitch_length [expr {$stitch_length + [manhattan $from $port]}]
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
  set traced 1
}

# ---------------------------------------------------------------------------
# Stitch wirelength
# ---------------------------------------------------------------------------

# Stitch links share their nets with functional loads. On a routed database
# the stitch is the routed wire beyond which there are scan pins alone, on
# every net that the chains pass, against the routed length of every net but
# the supplies. A placed database only gives an estimate: each link pin to
# pin, through any buffer on the way, against the half-perimeter of every net.
item "stitch wirelength" {
  if {!$traced} {
    error "the chains were not traced"
  }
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
    set routed_stitch 0
    foreach net [lsort -unique $stitch_nets] {
      set routed_stitch [expr {$routed_stitch + [stitch_route $net]}]
    }
    set share [expr {100.0 * $routed_stitch / $wire_length}]
    report [expr {$share <= $stitch_limit}] [format \
      "stitch %.0f um of routed wire on %d nets against %.0f um of routed signal wire, %.2f%%, under %.0f%% (pin to pin %.0f um)" \
      [expr {$routed_stitch / double($dbu)}] [llength [lsort -unique $stitch_nets]] \
      [expr {$wire_length / double($dbu)}] $share $stitch_limit [expr {$stitch_length / double($dbu)}]]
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
}

}

puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  puts "CHECK_TARGETS FAIL"
  exit 1
}
puts "CHECK_TARGETS PASS"
