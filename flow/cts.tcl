# ---------------------------------------------------------------------------
# cts.tcl   Clock trees, macro branch and functional repair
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

set root_nets {core_clk mac_clk tck}

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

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
# Leaf drivers
# ---------------------------------------------------------------------------

# Synthesis gives one ICG to each enable, and its registers lie anywhere in
# the unit (a median half-perimeter of 77 um, up to 357 um). Built as a tree
# of its own below the gate, such a group put the gate 300 ps ahead of its
# flops, and the enable lost those 300 ps. Each gate is therefore cloned so
# that every copy drives one local group directly, and the free-running
# registers get a buffer for each local group. The tree is then built to
# these leaf drivers alone, so every register sits one driver below it.
#
# ICGx3 and BUFx3 have the same delay within 1 ps from 4 to 16 fF at SS, so
# gated and free-running registers arrive together. A group is split until
# its estimated load is at most 12 fF, where ICGx3 gives 63 ps of slew at SS
# and about 40 ps at TT.
set group_size 16
set group_load 12.0
set pin_cap    0.45
set wire_cap   0.19
set leaf_gate   [master ICGx3_ASAP7_75t_R]
set leaf_buffer [master BUFx3_ASAP7_75t_R]

# Clock pins on a net as {iterm x y}
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "clock pin [[$term getInst] getName]/[[$term getMTerm] getName] has no shape"
    }
    lappend loads [list $term $x $y]
  }
  return $loads
}

# Split at the median of the longer side until each part is small enough
proc split_loads {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {[llength $loads] * $::pin_cap + ($width + $height) / double($::dbu) * $::wire_cap}]
  if {[llength $loads] <= $::group_size && $load <= $::group_load} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# New cell driving the given loads from a net of its own
proc drive_loads {master name input_net loads} {
  set inst [odb::dbInst_create $::block $master $name]
  set net  [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    } elseif {[$term isInputSignal] && $input_net ne ""} {
      $term connect $input_net
    }
  }
  foreach load $loads {
    set term [lindex $load 0]
    $term disconnect
    $term connect $net
  }
  return $inst
}

set gate_count  0
set clone_count 0
set free_count  0
foreach root $root_nets {
  set root_net [$block findNet $root]
  set gates {}
  set free  {}
  foreach load [net_loads $root_net] {
    set inst [[lindex $load 0] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free $load
    }
  }

  # Gate copies, the original keeping the part nearest to it. Gates of
  # the pass-through bands are fixed there and stay in place.
  foreach gate $gates {
    incr gate_count
    set parts [split_loads [net_loads [[$gate findITerm GCLK] getNet]]]
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set distance {}
    for {set index 0} {$index < [llength $parts]} {incr index} {
      lassign [centre [lindex $parts $index]] x y
      set span [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance eq "" || $span < $distance} {
        set nearest $index
        set distance $span
      }
    }
    $gate swapMaster $leaf_gate
    if {![$gate isFixed] && [$gate getPlacementStatus] ne "FIRM"} {
      place_at $gate {*}[centre [lindex $parts $nearest]]
    }
    foreach part [lreplace $parts $nearest $nearest] {
      incr clone_count
      set clone [drive_loads $leaf_gate clock_gate_clone_$clone_count "" $part]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      place_at $clone {*}[centre $part]
    }
  }

  # Buffers for the free-running registers
  if {[llength $free]} {
    foreach part [split_loads $free] {
      incr free_count
      set buffer [drive_loads $leaf_buffer clock_leaf_buffer_$free_count $root_net $part]
      place_at $buffer {*}[centre $part]
    }
  }
}
puts "LEAVES $gate_count clock gates with $clone_count copies, $free_count buffers for free-running registers"

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The SDC drives every input with BUFx2. On the wire to a root buffer in the
# middle of the block that cost 100 ps and a 190 ps slew at SS, so each clock
# port gets a large buffer at its pin, and the tree is built from its output.
# The buffer is held in place while the tree is built, because the builder
# otherwise moves a driver to the centre of its loads.
set core [$block getCoreArea]
set port_buffer_master [master BUFx24_ASAP7_75t_L]
set tree_roots   {}
set port_buffers {}
foreach root $root_nets {
  set root_net [$block findNet $root]
  set buffer [drive_loads $port_buffer_master ${root}_port_buffer $root_net [net_loads $root_net]]
  set pin_box [[lindex [[$block findBTerm $root] getBPins] 0] getBBox]
  set width  [$port_buffer_master getWidth]
  set height [$port_buffer_master getHeight]
  set x [expr {min(max([$pin_box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin_box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend port_buffers $buffer
  lappend tree_roots ${root}_port_buffer_clk
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Only the port buffers' nets are named, so the builder neither buffers the
# leaf nets again nor sets the gates apart as macros with trees of their
# own. BUFx16f keeps each level near 32 ps at SS with twelve leaf drivers,
# against 37 ps for BUFx12. Root nets keep the default rule, since a
# double-spaced rule can stop post-tree repair with ODB-0445. Dummy loads are
# left out, because with two corners loaded the builder finds no master for
# its dummy cell (CTS-0118).
set tree_sinks {}
foreach root $tree_roots {
  foreach load [net_loads [$block findNet $root]] {
    lappend tree_sinks [list [lindex $load 0] $root]
  }
}

clock_tree_synthesis -clk_nets $tree_roots \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -no_insertion_delay -apply_ndr none -dont_use_dummy_load

# Open sinks after the tree
#
# The builder leaves the clock pin of one of the 4,816 leaf drivers
# (clock_gate_clone_1334) unconnected, without a message. Each sink left
# open is joined to the nearest leaf net of its own tree, and more than a
# few stop the stage.
set open_sinks 0
foreach sink $tree_sinks {
  lassign $sink term root
  if {[$term getNet] ne "NULL"} continue
  lassign [$term getAvgXY] found x y
  set nearest {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_$root [$inst getName]]} continue
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list [[$inst findITerm Y] getNet] $distance]
    }
  }
  if {$nearest eq ""} {
    error "no leaf net of $root for the open sink [[$term getInst] getName]"
  }
  $term connect [lindex $nearest 0]
  incr open_sinks
  puts [format "SINK %s/%s joined to %s, %.1f um away" [[$term getInst] getName] \
    [[$term getMTerm] getName] [[lindex $nearest 0] getName] [expr {[lindex $nearest 1] / double($dbu)}]]
}
if {$open_sinks > 4} {
  error "$open_sinks clock sinks left open by the tree builder"
}

foreach buffer $port_buffers {
  $buffer setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register clock arrival, late at SS or early at FF
proc mean_arrival {clock side} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc report_arrival {label} {
  foreach clock $::root_nets {
    set pins  [all_registers -clock $clock -edge_triggered -clock_pins]
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    puts [format "CLOCK %-6s %-8s %6d registers, SS %.1f to %.1f (mean %.1f), FF %.1f to %.1f (mean %.1f) ps" \
      $label $clock [llength $pins] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $pins]}] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $pins]}]]
  }
}

report_arrival tree

# ---------------------------------------------------------------------------
# Insertion of mac_clk and tck
# ---------------------------------------------------------------------------

# In shift the three trees are timed together, so tck and mac_clk are
# delayed to the mean arrival of core_clk at SS by a chain of BUFx2 between
# the port and its buffer. One stage is measured first, and the chain is
# then made as long as that stage's delay says.
set delay_master [master BUFx2_ASAP7_75t_R]
set core_mean [mean_arrival core_clk max]

proc add_stages {root count} {
  set root_net [$::block findNet $root]
  lassign [[$::block findInst ${root}_port_buffer] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${root}_delay_[incr ::delay_stages($root)]
    set stage [drive_loads $::delay_master $name $root_net [net_loads $root_net]]
    place_at $stage $x $y
  }
  estimate_parasitics -placement
  return [mean_arrival $root max]
}

foreach root {mac_clk tck} {
  set ::delay_stages($root) 0
  set before [mean_arrival $root max]
  set gap [expr {$core_mean - $before}]
  if {$gap > 0} {
    set after [add_stages $root 1]
    set step [expr {$after - $before}]
    set count [expr {round($gap / $step) - 1}]
    if {$count > 0} {
      add_stages $root $count
    } elseif {$count < 0} {
      # Half a stage or less was missing: the port takes its buffer again
      set stage [$block findInst ${root}_delay_1]
      set stage_net [[$stage findITerm Y] getNet]
      foreach load [net_loads $stage_net] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect [$block findNet $root]
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      set ::delay_stages($root) 0
      estimate_parasitics -placement
    }
  }
  puts [format "CLOCK %s delayed by %d stages, mean %.1f ps at SS against %.1f for core_clk" \
    $root $::delay_stages($root) [mean_arrival $root max] $core_mean]
}

# ---------------------------------------------------------------------------
# Early macro branch
# ---------------------------------------------------------------------------

# The hold budget into a macro is drawn up at FF, so the 40 ps offset is
# met there. A macro's clock pin is 25 fF, so each macro gets a BUFx12 at
# its pin, and the four of a group share a BUFx12 at their centre. That
# buffer taps the tree through a BUFx4 a few levels above the leaf net
# nearest to the group, where the offset is measured and the tap moved up
# or down a level until it comes closest. Cell delay sets the offset, so at SS it comes out about
# twice as large.
set offset 40.0
set buffer_master [master BUFx12_ASAP7_75t_L]

proc macro_arrival {macros side} {
  set sum 0.0
  foreach macro $macros {
    set sum [expr {$sum + [get_property [get_pins "[$macro getName]/clk"] arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $macros]}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Tree nets from a leaf net up to the port buffer's net
proc tree_path {net} {
  set path [list $net]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] getName] eq "core_clk_port_buffer"} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend path $net
  }
  return $path
}

set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*core_clk* [$inst getName]]} {
    lappend leaf_nets [[$inst findITerm Y] getNet]
  }
}

dict for {group macros} $macro_groups {
  set loads {}
  set x 0
  set y 0
  foreach macro $macros {
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [drive_loads $buffer_master [$macro getName]_clk_buf "" [list [list $pin $pin_x $pin_y]]]
    place_at $buffer $pin_x $pin_y
    lappend loads [list [$buffer findITerm A] $pin_x $pin_y]
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $macros]}]
  set y [expr {$y / [llength $macros]}]
  set branch [drive_loads $buffer_master ${group}_macro_clk_buf "" $loads]
  place_at $branch $x $y

  # A BUFx4 at the tap keeps the branch's wire off the tree. Hung on the
  # tree net directly, that wire slowed every flop below the tap, and two
  # leaves of the tree came 88 ps apart at SS.
  set tap_buffer [drive_loads [master BUFx4_ASAP7_75t_R] ${group}_macro_tap "" \
    [list [list [$branch findITerm A] $x $y]]]
  set branch_input [$tap_buffer findITerm A]

  # Leaf net whose driver is nearest to the group
  set nearest {}
  foreach net $leaf_nets {
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  set path [tree_path [lindex $nearest 0]]

  set level [expr {min(3, [llength $path] - 1)}]
  set tried {}
  while {![dict exists $tried $level]} {
    if {[$branch_input getNet] ne "NULL"} {
      $branch_input disconnect
    }
    $branch_input connect [lindex $path $level]
    place_at $tap_buffer {*}[lrange [[net_driver [lindex $path $level]] getAvgXY] 1 2]
    estimate_parasitics -placement
    set early [expr {[mean_arrival core_clk min] - [macro_arrival $macros min]}]
    dict set tried $level $early
    if {$early < $offset - 10.0 && $level < [llength $path] - 1} {
      incr level
    } elseif {$early > $offset + 10.0 && $level > 1} {
      incr level -1
    }
  }

  # The level that came closest
  set best {}
  dict for {candidate early} $tried {
    if {$best eq "" || abs($early - $offset) < abs([lindex $best 1] - $offset)} {
      set best [list $candidate $early]
    }
  }
  if {[$branch_input getNet] ne [lindex $path [lindex $best 0]]} {
    $branch_input disconnect
    $branch_input connect [lindex $path [lindex $best 0]]
    place_at $tap_buffer {*}[lrange [[net_driver [lindex $path [lindex $best 0]]] getAvgXY] 1 2]
    estimate_parasitics -placement
  }
  puts [format "CLOCK %s macros on %s, %d levels above the leaves: %.1f ps early at FF, %.1f ps at SS" \
    $group [[lindex $path [lindex $best 0]] getName] [lindex $best 0] \
    [expr {[mean_arrival core_clk min] - [macro_arrival $macros min]}] \
    [expr {[mean_arrival core_clk max] - [macro_arrival $macros max]}]]
}

detailed_placement
estimate_parasitics -placement
report_arrival placed
report_clock_skew -setup

# ---------------------------------------------------------------------------
# Slew, capacitance and fanout
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The enables and test enables of the gate copies are new wide nets. The
# fanout limit of placement splits them into trees, as it did there.
set_max_fanout 16 [current_design]
repair_design
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Setup is bounded to the worst 5% of endpoints here, because the setup
# repair stage takes every endpoint once the chains are restitched.
# Rebuffering is in the sequence for the enable nets of the gate copies,
# which repair_design buffered for slew and fanout alone.
repair_timing -setup -sequence vt_swap,sizeup,swap,buffer -repair_tns 5 -skip_last_gasp

# The HB delay cells, barred with every *xp* cell by the platform, take the
# place of buffer chains on hold paths.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The 10 ps hold uncertainty of the SDC already covers the tree. The 5 ps
# margin on top stands for the move from estimated to extracted wires, which
# is small on the short local paths that hold repair lengthens. Hold repair
# may not take setup slack: allowed to, it put 700 ps of delay cells on a
# path into the queue-state macros.
repair_timing -hold -hold_margin 5

# Slew once more, since delay cells and upsized drivers leave slow edges on
# the long enable nets of the gate copies, then hold where that took delay
# away
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -hold -hold_margin 5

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
report_check_types -max_slew -max_capacitance -max_fanout -violators

set counts [dict create tree 0 gate 0 leaf 0 delay 0 hold 0]
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    clkbuf_*            { dict incr counts tree }
    clock_gate_clone_*  { dict incr counts gate }
    clock_leaf_buffer_* { dict incr counts leaf }
    *_delay_*           { dict incr counts delay }
    hold*               { dict incr counts hold }
  }
}
puts "CELLS [llength [$block getInsts]], tree buffers [dict get $counts tree],\
 gate copies [dict get $counts gate], leaf buffers [dict get $counts leaf],\
 root delays [dict get $counts delay], hold buffers [dict get $counts hold]"

write_db $build/4_1_cts.odb
