# ---------------------------------------------------------------------------
# check_floorplan.tcl   Floorplan and scan targets of the placed darter_wqf
# ---------------------------------------------------------------------------

set build      [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/darter_wqf"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/3_2_placed.odb"}]
set floor_odb  [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/2_3_scan.odb"}]

set failures 0
set checks   0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "PASS $message"
}

proc check {condition message} {
  incr ::checks
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Every error below, a missing file or an unread value included, fails.
if {[catch {

read_db $placed_odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio  [expr {double([$die dx]) / [$die dy]}]
check {abs($core_ratio - 1.6) <= 0.02 && abs($die_ratio - 1.6) <= 0.02} \
  [format "aspect ratio %.3f (core), %.3f (die), 1.6 +-0.02, long side west to east" $core_ratio $die_ratio]

# Utilization at the floorplan: the scan netlist and macros before placement
set floor_db [odb::dbDatabase_create]
odb::read_db $floor_db $floor_odb
set floor_block [[$floor_db getChip] getBlock]
set floor_core  [$floor_block getCoreArea]
set used 0.0
foreach inst [$floor_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$floor_core dx]) * [$floor_core dy])}]
check {abs($utilization - 52.0) <= 1.0} [format "utilization at the floorplan %.2f%%, 52 +-1" $utilization]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set halo   [expr {round(2.0 * $dbu)}]
set grid   [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 12} "[llength $macros] macros, 12 expected"

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  lassign [$macro getLocation] x y

  check {$x % $grid == 0 && $y % $grid == 0} "$name on the manufacturing grid"

  # Flush with each core edge or at least 14 um from it
  foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                           south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap != 0 && $gap < 14 * $dbu} {
      fail [format "%s is %.3f um from the %s core edge, neither flush nor 14 um" $name [um $gap] $side]
    }
  }
  incr checks

  # Pins are on the west edge of the LEF view, east once mirrored. The space
  # in front of them must be free of other macros for 8 um and lie inside
  # the core, where the logic that takes them is placed.
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name orientation $orient, R0 or MY expected"
    continue
  }
  if {$orient eq "R0"} {
    set front [list [expr {[$box xMin] - 8 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + 8 * $dbu}] [$box yMax]]
  }
  lassign $front front_x1 front_y1 front_x2 front_y2
  set facing [expr {$front_x1 >= [$core xMin] && $front_x2 <= [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $front_x2 && $front_x1 < [$other_box xMax] &&
        [$other_box yMin] < $front_y2 && $front_y1 < [$other_box yMax]} {
      set facing 0
    }
  }
  check $facing "$name ($orient) has its pins facing free core"

  # Keep-out: no row and no cell within the halo
  set keep_x1 [expr {[$box xMin] - $halo}]
  set keep_y1 [expr {[$box yMin] - $halo}]
  set keep_x2 [expr {[$box xMax] + $halo}]
  set keep_y2 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_x2 && $keep_x1 < [$row_box xMax] &&
        [$row_box yMin] < $keep_y2 && $keep_y1 < [$row_box yMax]} {
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $keep_x2 && $keep_x1 < [$cell_box xMax] &&
        [$cell_box yMin] < $keep_y2 && $keep_y1 < [$cell_box yMax]} {
      incr intruders
    }
  }
  check {$intruders == 0} "$name keep-out of 2 um holds no row or cell ($intruders found)"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set sides {
  north {host_* core_clk core_rst_n}
  south {desc_*}
  west  {pt_in_* mac_clk mac_rst_n}
  east  {pt_out_* scan_* tck tms tdi tdo trst_n}
}
set layers {north {M3 M5 M7} south {M3 M5 M7} west {M2 M4 M6} east {M2 M4 M6}}
set misplaced {}
set bterms [$block getBTerms]
foreach bterm $bterms {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name (no interface)"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      switch $side {
        north { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
        west  { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
      }
      if {!$on_edge || $layer ni [dict get $layers $side]} {
        lappend misplaced "$name ($layer, $side expected)"
      }
      if {[$shape xMin] < [$die xMin] || [$shape xMax] > [$die xMax] ||
          [$shape yMin] < [$die yMin] || [$shape yMax] > [$die yMax]} {
        lappend misplaced "$name (outside the die)"
      }
    }
  }
}
check {[llength $misplaced] == 0} "[llength $bterms] pins on their interface's edge and layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Every setting of the flow that names a signal routing layer stays on M7 or below
set settings {}
foreach file [concat [glob flow/*.mk] [glob flow/*.tcl]] {
  set text [read [set handle [open $file]]]
  close $handle
  foreach {match layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text] {
    lappend settings "$file MAX_ROUTING_LAYER $layer"
  }
  foreach {match layer} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text] {
    lappend settings "$file set_routing_layers $layer"
  }
}
check {[llength $settings] > 0} "routing layer settings found: [llength $settings]"
foreach setting $settings {
  set layer [lindex $setting end]
  check {[regexp {^M([1-7])$} $layer]} "top routing layer $layer in [lrange $setting 0 1]"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Clock port of a clock pin, through gates, buffers and inverters, and whether
# the pin sees the port inverted
proc clock_root {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName] has no clock" }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    switch -glob [[$driver getMaster] getName] {
      ICG*   { set iterm [$driver findITerm CLK] }
      BUF*   { set iterm [$driver findITerm A] }
      INV*   -
      CKINV* { set iterm [$driver findITerm A]; incr inversions }
      default { error "clock net [$net getName] is driven by [[$driver getMaster] getName]" }
    }
  }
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

# The scan load of a net, through buffers: a flop's SI, a TAP scan mux, a
# lockup latch or a scan_out gate
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} { return [list flop $inst] }
    if {[mux_scan_pin $inst $pin]} {
      return [list flop [$::block findInst [regsub {_scan_mux$} [$inst getName] {}]]]
    }
    if {$pin eq "D" && [string match DLL* $master]} { return [list lockup $inst] }
    if {[string match scan_out_gate_* [$inst getName]]} { return [list end $inst] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] has no output"
}

set all_flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]] || [string match {DFF*} [[$inst getMaster] getName]]} {
    lappend all_flops [$inst getName]
  }
}

set lengths {}
set on_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  set count 0
  set previous_root ""
  set latch_pending 0
  set rising_seen 0
  set problems {}
  set last_flop ""
  while {1} {
    if {$net eq "NULL"} { lappend problems "open"; break }
    set found [scan_load $net]
    if {$found eq ""} { lappend problems "no scan load on [$net getName]"; break }
    lassign $found kind inst
    if {$kind eq "end"} {
      set gated [[$inst findITerm Y] getNet]
      if {[lsearch -exact [lmap bterm [$gated getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        lappend problems "ends on [$inst getName], not scan_out\[$chain\]"
      }
      break
    }
    if {$kind eq "lockup"} {
      set latch_pending 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inverted
    set falling [expr {($inverted + [string match SDFL* [[$inst getMaster] getName]]) % 2}]
    if {$previous_root ne "" && $root ne $previous_root && !$latch_pending} {
      lappend problems "no lockup between $previous_root and $root at [$inst getName]"
    }
    if {$falling && $rising_seen} {
      lappend problems "falling-edge [$inst getName] behind a rising-edge flop"
    }
    if {!$falling} { set rising_seen 1 }
    set previous_root $root
    set latch_pending 0
    set last_flop [$inst getName]
    lappend on_chains [$inst getName]
    incr count
    if {$count > [llength $all_flops]} { lappend problems "loop"; break }
    set net [output_net $inst]
  }
  if {[string match *stage* $last_flop]} {
    lappend problems "ends on the synchronizer stage $last_flop"
  }
  lappend lengths $count
  check {[llength $problems] == 0} "chain $chain: $count flops[expr {[llength $problems] ? ": [lrange $problems 0 4]" : ""}]"
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check {$spread <= 10} "chain lengths $lengths differ by $spread, 10 at most"
set missing [llength $all_flops]
set duplicated [expr {[llength $on_chains] - [llength [lsort -unique $on_chains]]}]
foreach name [lsort -unique $on_chains] { incr missing -1 }
check {$missing == 0 && $duplicated == 0} \
  "[llength $all_flops] flops, $missing not on a chain, $duplicated on two"

# ---------------------------------------------------------------------------
# Power feed points
# ---------------------------------------------------------------------------

# Sign-off reads the bump points from the committed copy, so it must match
# the points that the power grid stage wrote for this outline.
proc toml_body {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend lines $line
  }
  close $file
  return $lines
}

set power_committed [expr {[info exists ::env(POWER_TOML)] ? $::env(POWER_TOML) : "signoff/darter_wqf.power.toml"}]
set power_written [toml_body $build/power_sources.toml]
set power_copy    [toml_body $power_committed]
check {[llength $power_written] == 3 && $power_written eq $power_copy} \
  "bump feed points in $power_committed match $build/power_sources.toml"

} message]} {
  fail "could not complete: $message"
}

puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  puts "CHECK_FLOORPLAN FAIL"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
