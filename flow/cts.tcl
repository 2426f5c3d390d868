# ---------------------------------------------------------------------------
# cts.tcl   Clock trees, macro branch and hold repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/3_2_placed.odb
read_kit_liberty_corners
read_sdc constraints/func.sdc

# The flow leaves scan_en free, so that shift paths get hold repair. Its
# timing is judged in shift mode at 10 ns, not against the functional clock.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire (51 ohm/um) is far above M5 (19 ohm/um), where
# the trunks are routed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the twelve macros on a tree of their own and
# balance it against the flops. They are taken off core_clk here and hung
# on the register tree afterwards with a planned early offset.
set macro_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {[[$clock_pin getNet] getName] ne "core_clk"} {
    error "macro [$inst getName] is clocked by [[$clock_pin getNet] getName], not core_clk"
  }
  $clock_pin disconnect
  dict lappend macro_groups [lindex [split [$inst getName] .] 0] $inst
}
if {[llength [concat {*}[dict values $macro_groups]]] != 12} {
  error "expected 12 macros on core_clk"
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Root nets keep the default rule, since a double-spaced rule can stop
# post-tree repair with ODB-0445. Dummy loads are left out, because with two
# corners loaded the builder finds no master for its dummy cell (CTS-0118).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Early macro branch
# ---------------------------------------------------------------------------

# Every ungated net of the core_clk tree, from the port down through the
# tree buffers
proc core_tree_nets {} {
  set found {}
  set pending [list [$::block findNet core_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$term isOutputSignal]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
        lappend pending $output
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getName]
    }
  }
  return ""
}

proc arrival {pin_name side} {
  return [get_property [get_pins $pin_name] arrival_${side}_rise]
}

# Mean arrival at the core_clk flops, late at SS and early at FF
set sums {max 0.0 min 0.0}
set flop_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
foreach pin $flop_pins {
  foreach side {max min} {
    dict set sums $side [expr {[dict get $sums $side] + [get_property $pin arrival_${side}_rise]}]
  }
}
set flop_mean_max [expr {[dict get $sums max] / [llength $flop_pins]}]
set flop_mean_min [expr {[dict get $sums min] / [llength $flop_pins]}]
puts [format "CLOCK core_clk flop mean arrival %.1f ps late at SS, %.1f ps early at FF" \
  $flop_mean_max $flop_mean_min]

# The hold budget into a macro is drawn up at FF, so the 40 ps offset is
# met there. Each group of four gets one buffer at its centre, fed from the
# tree net whose driver arrival brings the macro pins closest to that.
set offset 40.0
set target [expr {$flop_mean_min - $offset}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tree_nets [core_tree_nets]
puts "CLOCK core_clk tree has [llength $tree_nets] ungated nets"

dict for {group macros} $macro_groups {
  set x 0
  set y 0
  foreach macro $macros {
    set pin_box [[$macro findITerm clk] getBBox]
    incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$x / [llength $macros]}]
  set y [expr {$y / [llength $macros]}]

  set buffer [odb::dbInst_create $block $buffer_master ${group}_macro_clk_buf]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${group}_macro_clk]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach macro $macros {
    [$macro findITerm clk] connect $branch
  }

  # Candidates within reach of the group, by their driver's arrival. The
  # buffer and its wire add about the same delay at every candidate, so the
  # first guess is corrected by what is measured.
  set candidates {}
  foreach net $tree_nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set box [$net getTermBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {($dx + $dy) > 40 * $dbu} continue
    lappend candidates [list $net [arrival $driver min]]
  }
  if {![llength $candidates]} {
    error "no core_clk tree net within 40 um of the $group macros"
  }

  set correction 15.0
  set tried {}
  set best {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set chosen {}
    foreach candidate $candidates {
      lassign $candidate net driver_arrival
      if {[lsearch -exact $tried $net] >= 0} continue
      set error [expr {abs($driver_arrival + $correction - $target)}]
      if {$chosen eq "" || $error < [lindex $chosen 2]} {
        set chosen [list $net $driver_arrival $error]
      }
    }
    if {$chosen eq ""} break
    lassign $chosen net driver_arrival
    lappend tried $net

    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement

    set early 0.0
    set late  0.0
    foreach macro $macros {
      set pin_name "[$macro getName]/clk"
      set early [expr {$early + [arrival $pin_name min]}]
      set late  [expr {$late  + [arrival $pin_name max]}]
    }
    set early [expr {$early / [llength $macros]}]
    set late  [expr {$late  / [llength $macros]}]
    set correction [expr {$early - $driver_arrival}]
    puts [format "CLOCK %s macros on %s: %.1f ps early at FF, %.1f ps at SS" $group \
      [$net getName] [expr {$flop_mean_min - $early}] [expr {$flop_mean_max - $late}]]
    set miss [expr {abs($early - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss]
    }
    if {$miss <= 10.0} break
  }

  set input [$buffer findITerm A]
  if {[$input getNet] ne [lindex $best 0]} {
    $input disconnect
    $input connect [lindex $best 0]
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Setup is bounded to sizing and swaps on the worst 5% of endpoints, since
# the RTL, not this stage, has to close the placed -530 ps.
repair_timing -setup -sequence vt_swap,sizeup,swap -repair_tns 5 -skip_last_gasp

# The HB delay cells, barred with every *xp* cell by the platform, take the
# place of buffer chains on hold paths.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -allow_setup_violations

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set tree_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    clkbuf_* { incr tree_buffers }
    hold*    { incr hold_buffers }
  }
}
puts "CELLS [llength [$block getInsts]], tree buffers $tree_buffers, hold buffers $hold_buffers"

write_db $build/4_1_cts.odb
