# ---------------------------------------------------------------------------
# floorplan.tcl   Outline, macros and pins of darter_wqf
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_kit_lefs
read_kit_liberty SS
read_verilog $build/synth/1_synth.v
link_design darter_wqf

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline is sized for the scan netlist, so every flop counts at the area
# of the scan flop that replaces it after the floorplan.
proc scan_master {name} {
  set name [regsub {^DFFHQN(x[0-9])} $name {SDFH\1}]
  return [regsub {^DFFLQN(x[0-9])} $name {SDFL\1}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set scan [[ord::get_db] findMaster [scan_master [$master getName]]]
  set cell_area [expr {$cell_area + [master_area $scan]}]
}

# The TAP keeps its asynchronous reset, so each of its flops gets an AO22 mux.
set mux_area [master_area [[ord::get_db] findMaster AO22x1_ASAP7_75t_R]]
set tap_flops [llength [get_cells -filter "ref_name =~ DFFASRHQN*"]]
set cell_area [expr {$cell_area + $tap_flops * $mux_area}]

set utilization  0.52
set aspect_ratio 1.6
set row_height   0.270
set site_width   0.054

# The core height is a multiple of 8 rows (2.16 um), so that a 42 um macro
# flush with the north edge still has its pins on the M4 tracks. The die adds
# a margin of the same 2.16 um on every side, where the edge rails get their
# vias, and has the 1.6 aspect ratio, which leaves the core slightly wider.
set margin    2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height    [expr {round(sqrt($core_area / $aspect_ratio) / (8 * $row_height)) * 8 * $row_height}]
set die_height [expr {$height + 2 * $margin}]
set die_width  [expr {round($die_height * $aspect_ratio / $site_width) * $site_width}]
set width      [expr {$die_width - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 (scan), macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $width $height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Keep-out ring around every macro, in which rows are cut
set halo 2.0

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Macros of one unit, by master and instance path, in index order
proc unit_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 4} {
    error "expected 4 $master macros matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# Two facing pairs in a row from x_left: the first macro of each pair is
# mirrored so that its pins, on the left edge in the LEF, face east into the
# channel, and the second faces west into the same channel. The pairs stand
# back to back, where the macros have no pins. x is kept on the site grid and
# y on the M4 track pitch, so that every macro pin lies on a track.
proc place_facing_pairs {names x_left y_bottom channel} {
  set master [[$::block findInst [lindex $names 0]] getMaster]
  set macro_width [expr {[$master getWidth] / double($::dbu)}]
  set x [snap $x_left $::site_width]
  set y [snap $y_bottom 0.048]
  foreach {first second} $names {
    place_macro_at $first $x $y MY
    set x [snap [expr {$x + $macro_width + $channel}] $::site_width]
    place_macro_at $second $x $y R0
    set x [expr {$x + $macro_width}]
  }
  return $x
}

# x and y are taken from the core origin
proc place_macro_at {name x y orientation} {
  set inst [$::block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round(($x + $::margin) * $::dbu)}] [expr {round(($y + $::margin) * $::dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %-36s %-2s %8.3f %8.3f %8.3f %8.3f" $name $orientation \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Queue state, north-west, flush with the north edge. The pass-through's
# first stage keeps the strip along the west edge.
set qstate_macros [unit_macros fakeram_256x64 *qstate*]
set qstate_height 42.0
place_facing_pairs $qstate_macros 20.0 [expr {$height - $qstate_height}] 12.0

# Prefetch buffer, north-east. The completion intake takes the band between
# it and the north edge, and the pass-through's second stage, the TAP and the
# descriptor output keep the east side.
set buffer_macros [unit_macros fakeram_256x128 *prefetch*]
set buffer_height 84.0
set buffer_width  [expr {4 * 16.72 + 2 * 16.0}]
place_facing_pairs $buffer_macros [expr {$width - 30.0 - $buffer_width}] \
  [expr {$height - 24.0 - $buffer_height}] 16.0

# Translation cache, centre-south, flush with the south edge, west of the
# descriptor output.
set xlat_macros [unit_macros fakeram_256x64 *xlat*]
set xlat_width  [expr {4 * 16.72 + 2 * 12.0}]
place_facing_pairs $xlat_macros [expr {0.45 * $width - $xlat_width / 2}] 0.0 12.0

# Overlaps would only surface at detailed placement
set placed [lmap name [concat $qstate_macros $buffer_macros $xlat_macros] {$block findInst $name}]
foreach first $placed {
  foreach second $placed {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ---------------------------------------------------------------------------
# Pass-through bands
# ---------------------------------------------------------------------------

# The first register stage sits along the west edge and the second along the
# east edge, so that the 577-bit bus crosses the block once, over the macros.
# The second-stage flops drive the output ports and are named after them.
proc band {name x_low x_high y_low y_high patterns} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region \
    [expr {round(($x_low + $::margin) * $::dbu)}] [expr {round(($y_low + $::margin) * $::dbu)}] \
    [expr {round(($x_high + $::margin) * $::dbu)}] [expr {round(($y_high + $::margin) * $::dbu)}]
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count < 577} {
    error "band $name: only $count cells match $patterns"
  }
  puts "BAND $name $count cells"
}

band passthru_first  0.0 10.0 0.0 $height {u_passthru.*first*}
band passthru_second [expr {$width - 10.0}] $width 24.0 $height {u_passthru.*second* pt_out_*}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pins are spread in bit order between two points of an edge, given from
# the core origin, alternating between two layers so that neighbours on one
# layer stay well apart.
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$::margin + $from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    # Each pin runs 0.4 um into the die at its layer's minimum width. The
    # deck allows only odd multiples of it, and a wider pin also bends the
    # wire that meets it.
    set wire [[[ord::get_db_tech] findLayer $layer] getWidth]
    set thickness [expr {$wire / double($::dbu)}]
    switch $edge {
      north { set location [list $along $::die_height]; set size [list $thickness 0.4] }
      south { set location [list $along 0];             set size [list $thickness 0.4] }
      west  { set location [list 0 $along];             set size [list 0.4 $thickness] }
      east  { set location [list $::die_width $along];  set size [list 0.4 $thickness] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North: doorbells and read requests over the queue-state side, completions
# over the buffer, from west to east
set north {M5 M7}
spread_pins [concat host_rx_valid host_rx_ready host_rx_last [bus host_rx_data 64]] \
  north 12.0 50.0 $north
spread_pins [concat host_rd_valid host_rd_ready [bus host_rd_len 3] [bus host_rd_tag 8] [bus host_rd_addr 64]] \
  north 52.0 100.0 $north
spread_pins {core_clk core_rst_n} north 104.0 106.0 {M5}
set buffer_left [expr {$width - 30.0 - $buffer_width}]
spread_pins [concat host_cpl_valid host_cpl_ready host_cpl_last host_cpl_err [bus host_cpl_tag 8]] \
  north [expr {$buffer_left - 8.0}] [expr {$buffer_left - 1.0}] $north
spread_pins [bus host_cpl_data 512] north $buffer_left [expr {$width - 30.0}] $north

# South: descriptors, east of the translation cache
spread_pins [concat desc_valid desc_ready [bus desc_data 576]] \
  south [expr {0.62 * $width}] [expr {$width - 12.0}] $north

# West: pass-through input over the full height, its clock and reset mid-edge
set west {M4 M6}
set middle [expr {$height / 2}]
set pt_in [concat pt_in_valid [bus pt_in_data 576]]
spread_pins [lrange $pt_in 0 288] west 2.0 [expr {$middle - 2.0}] $west
spread_pins {mac_clk mac_rst_n} west [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M4}
spread_pins [lrange $pt_in 289 end] west [expr {$middle + 2.0}] [expr {$height - 2.0}] $west

# East: TAP at the south end, pass-through output above it on M6. Each
# chain's scan pins stand on M4 at the height of its strip, since the chains
# are stitched in 16 horizontal strips of equal flop count.
spread_pins {tck trst_n tms tdi tdo} east 2.0 6.0 {M4}
spread_pins {scan_en scan_mode} east 6.0 8.0 {M4}
spread_pins [concat pt_out_valid [bus pt_out_data 576]] east 24.0 [expr {$height - 2.0}] {M6}
for {set chain 0} {$chain < 16} {incr chain} {
  set middle [expr {($chain + 0.5) * $height / 16}]
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] east \
    [expr {$middle - 0.5}] [expr {$middle + 0.5}] {M4}
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance 30 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/2_1_floorplan.odb
