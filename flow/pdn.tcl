# ---------------------------------------------------------------------------
# pdn.tcl   Power grid of darter_wqf from rails to M9 bumps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/2_1_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Bumps stand at a 50 um pitch for each rail, the VSS bumps 25 um from the VDD
# bumps in both directions. The M7, M8 and M9 straps run under the bump rows
# and columns, so each rail has one strap of each every 50 um.
set bump_pitch  50.0
set bump_offset 25.0

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$bump_offset - 0.544}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - 0.272}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_offset - 1.6}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - 0.8}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_offset - 1.6}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - 0.8}]

# pdngen's default via arrays break the cut spacing of V6 and V8, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the macro, reached from the core
# M5 straps that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Bump feed points
# ---------------------------------------------------------------------------

# Sign-off feeds each rail at points on its M9 straps under each 16 um bump
# pad. A bump stands where an M9 strap crosses an M8 strap of the same net.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set sources [open $build/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} {
  set columns {}
  set rows    {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      switch [[$shape getTechLayer] getName] {
        M9 { lappend columns [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]] }
        M8 { lappend rows [expr {([$shape yMin] + [$shape yMax]) / 2}] }
      }
    }
  }
  set points {}
  set pads 0
  foreach column [lsort -unique $columns] {
    lassign $column x bottom top
    foreach y [lsort -unique -integer $rows] {
      incr pads
      foreach along {-8 -4 0 4 8} {
        set point_y [expr {$y + $along * $dbu}]
        if {$point_y > $bottom && $point_y < $top} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$point_y / double($dbu)}]]
        }
      }
    }
  }
  if {$pads == 0} {
    error "$net has no M9 and M8 straps to feed"
  }
  puts $sources "$net = \[[join $points {, }]\]"
  puts "BUMPS $net $pads pads, [llength $points] points"
}
close $sources

write_db $build/2_2_pdn.odb
