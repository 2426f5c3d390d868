# ---------------------------------------------------------------------------
# scan_restitch.tcl   Scan chains reordered along the clock tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/4_1_cts.odb
read_kit_liberty_corners

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold in shift on the placement stitch, which also times the design, so
# that the arrivals below can be read
report_worst_slack -min
report_tns -min

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Driver of a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock input of a tree cell
proc clock_input {inst} {
  switch -glob [[$inst getMaster] getName] {
    ICG*    { return [$inst findITerm CLK] }
    BUF*    -
    INV*    -
    CKINV*  { return [$inst findITerm A] }
  }
  error "clock net of [$inst getName] is driven by [[$inst getMaster] getName]"
}

# Clock port and inversion count of a clock pin, as at placement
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
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set iterm [clock_input $inst]
  }
}

# Early and late arrival of the rising clock at a pin, in ps, for each
# corner: {ss_early ss_late ff_early ff_late}
proc corner_arrivals {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  array set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (ss|ff) } [$path tag] -> corner]} continue
      set time [expr {[$path arrival] * 1e12}]
      set key $corner,$side
      if {![info exists found($key)] ||
          ($side eq "min" && $time < $found($key)) || ($side eq "max" && $time > $found($key))} {
        set found($key) $time
      }
    }
    $paths finish
  }
  foreach key {ss,min ss,max ff,min ff,max} {
    if {![info exists found($key)]} {
      return {}
    }
  }
  return [list $found(ss,min) $found(ss,max) $found(ff,min) $found(ff,max)]
}

# Tree node of a clock net: the driver instance's name, or the port's. Each
# node records its parent and its late less its early arrival, which is the
# credit that a common clock path gives a hold check.
proc tree_node {net} {
  set net_name [$net getName]
  if {[info exists ::node_of($net_name)]} {
    return $::node_of($net_name)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set port [[lindex [$net getBTerms] 0] getName]
    set ::node_arrival($port) {0.0 0.0 0.0 0.0}
    set ::node_of($net_name) $port
    return $port
  }
  set inst [$driver getInst]
  set node [$inst getName]
  set ::node_of($net_name) $node
  set ::parent($node) [tree_node [[clock_input $inst] getNet]]
  set ::node_arrival($node) [corner_arrivals $node/[[$driver getMTerm] getName]]
  if {$::node_arrival($node) eq {}} {
    set ::node_arrival($node) $::node_arrival($::parent($node))
  }
  lassign $::node_arrival($node) ss_early ss_late ff_early ff_late
  set ::credit($node) [list [expr {$ss_late - $ss_early}] [expr {$ff_late - $ff_early}]]
  return $node
}

proc ancestors {node} {
  set path {}
  while {[info exists ::parent($node)]} {
    lappend path $node
    set node $::parent($node)
  }
  return $path
}

# ---------------------------------------------------------------------------
# Scan elements
# ---------------------------------------------------------------------------

# Nets of the scan enable, from its port through buffers
proc scan_enable_nets {} {
  set found [dict create]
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
        if {$onward ne "NULL"} {
          lappend pending $onward
        }
      }
    }
  }
  return $found
}
set enable_nets [scan_enable_nets]

# A TAP flop takes the chain on the pin of its mux's scan pair whose partner
# carries scan_en, since repair may have swapped A1 and A2.
proc mux_scan_input {mux} {
  foreach {pin partner} {A2 A1 A1 A2} {
    set net [[$mux findITerm $partner] getNet]
    if {$net ne "NULL" && [dict exists $::enable_nets [$net getName]]} {
      return [$mux findITerm $pin]
    }
  }
  error "[$mux getName] has no scan pair on scan_en"
}

# Element index i: flop_name(i), input(i), output(i), tree(i), falling(i), x(i),
# y(i), clock(i) (the clock net), node(i) (its leaf driver) and the clock
# arrival at its pin
set count 0
set untimed 0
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
      set scan_input [mux_scan_input $mux]
    }
    DFF* -
    DH* -
    DL* {
      if {[string match scan_lockup_* $name]} continue
      error "$name ($master) is not a scan element"
    }
    default continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [clock_root $clock_pin] root inversions
  set i $count
  set by_name($name) $i
  set flop_name($i) $name
  set input($i)   $scan_input
  set output($i)  [$inst findITerm QN]
  set tree($i)    $root
  set falling($i) [expr {([string match SDFL* $master] + $inversions) % 2}]
  lassign [$clock_pin getAvgXY] found x($i) y($i)
  set clock($i)   [$clock_pin getNet]
  set node($i)    [tree_node $clock($i)]
  set arrival($i) [corner_arrivals $name/CLK]

  # A clock gate whose enable is held by case analysis passes no edge, and
  # its flops take the arrival of the nearest timed tree cell above
  if {$arrival($i) eq {}} {
    set arrival($i) $node_arrival($node($i))
    incr untimed
  }
  incr count
}
set flop_count $count

# A few flops under a gate whose enable is held may go untimed, but not a
# whole tree
if {$untimed > $flop_count / 100} {
  error "$untimed of $flop_count scan flops have no clock arrival"
}

# ---------------------------------------------------------------------------
# Chains of the placement stitch
# ---------------------------------------------------------------------------

# Each chain is traced from its scan_in port through the buffers that repair
# put on the links, and its lockup latches are left out. The nets passed on
# the way are kept, so that what serves the old links alone can be removed.
proc scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[info exists ::input_of($key)]} {
      lappend loads [list element $::input_of($key) $iterm]
    } elseif {[string match scan_lockup_* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [list lockup $inst $iterm]
    } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend loads [list end $inst $iterm]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set onward [[$inst findITerm Y] getNet]
      if {$onward ne "NULL"} {
        lappend ::old_nets $onward
        lappend loads {*}[scan_load $onward]
      }
    }
  }
  return $loads
}

for {set i 0} {$i < $flop_count} {incr i} {
  set key "[[$input($i) getInst] getName]/[[$input($i) getMTerm] getName]"
  set input_of($key) $i
}

set old_nets {}
set old_orders {}
set old_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    lappend old_nets $net
    set loads [scan_load $net]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] kind target iterm
    if {$kind eq "end"} {
      set gate($chain) $target
      break
    } elseif {$kind eq "lockup"} {
      incr old_lockups
      set net [[$target findITerm Q] getNet]
    } else {
      lappend order $target
      set net [$output($target) getNet]
    }
    if {[llength $order] > $flop_count} {
      error "chain $chain does not end"
    }
  }
  lappend old_orders $order
}
set traced [llength [concat {*}$old_orders]]
if {$traced != $flop_count || [llength [lsort -unique [concat {*}$old_orders]]] != $flop_count} {
  error "$traced elements traced on the chains, $flop_count scan elements"
}

# ---------------------------------------------------------------------------
# Hold estimate of a link
# ---------------------------------------------------------------------------

# Common clock path of two leaf drivers: its credit at SS and at FF
proc common_credit {node_a node_b} {
  if {[info exists ::common($node_a,$node_b)]} {
    return $::common($node_a,$node_b)
  }
  set credit {0.0 0.0}
  set above [ancestors $node_b]
  foreach node [ancestors $node_a] {
    if {$node in $above} {
      set credit $::credit($node)
      break
    }
  }
  set ::common($node_a,$node_b) $credit
  return $credit
}

# Hold slack of a pin at SS and at FF in ps, the worse of its two edges
proc hold_slacks {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  array set worst {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (ss|ff) } [$path tag] -> corner]} continue
      set slack [expr {[$path slack] * 1e12}]
      if {![info exists worst($corner)] || $slack < $worst($corner)} {
        set worst($corner) $slack
      }
    }
    $paths finish
  }
  if {![info exists worst(ss)] || ![info exists worst(ff)]} {
    return {}
  }
  return [list $worst(ss) $worst(ff)]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Direct links of the placement stitch between two rising-edge flops of one
# leaf driver, whose clocks differ by wire alone
set slacks_ss {}
set slacks_ff {}
foreach order $old_orders {
  for {set k 1} {$k < [llength $order]} {incr k} {
    set from [lindex $order [expr {$k - 1}]]
    set to   [lindex $order $k]
    if {$node($from) ne $node($to) || $falling($from) || $falling($to) ||
        [[$input($to) getMTerm] getName] ne "SI" || [$input($to) getNet] ne [$output($from) getNet]} continue
    set slacks [hold_slacks "$flop_name($to)/SI"]
    if {$slacks ne {}} {
      lappend slacks_ss [lindex $slacks 0]
      lappend slacks_ff [lindex $slacks 1]
    }
  }
}
if {[llength $slacks_ff] < 100} {
  error "[llength $slacks_ff] direct links under one leaf driver, too few to measure"
}

# A link is taken to need a hold buffer once its clock skew, net of the
# common path's credit, exceeds the median slack of these links less the
# 5 ps margin of repair and 2 ps more
set hold_allowance_ss [expr {[median $slacks_ss] - 7.0}]
set hold_allowance_ff [expr {[median $slacks_ff] - 7.0}]
puts [format "LINKS %d direct links under one leaf driver, median hold slack %.1f ps at SS and %.1f ps at FF" \
  [llength $slacks_ff] [median $slacks_ss] [median $slacks_ff]]

# A hold buffer is weighed as 8 um of stitch wire, and a lockup latch as
# 30 um, as at placement
set buffer_weight 8.0
set lockup_weight 30.0

# A lockup latch or a falling-edge launch gives the link half a period
proc needs_buffer {from to} {
  if {$::tree($from) ne $::tree($to) || $::falling($from) != $::falling($to)} {
    return 0
  }
  lassign $::arrival($from) ss_early_from ss_late_from ff_early_from ff_late_from
  lassign $::arrival($to) ss_early_to ss_late_to ff_early_to ff_late_to
  lassign [common_credit $::node($from) $::node($to)] credit_ss credit_ff
  return [expr {$ff_late_to - $ff_early_from - $credit_ff > $::hold_allowance_ff ||
                $ss_late_to - $ss_early_from - $credit_ss > $::hold_allowance_ss}]
}

proc link_cost {from to} {
  if {[info exists ::cost($from,$to)]} {
    return $::cost($from,$to)
  }
  set cost [expr {(abs($::x($from) - $::x($to)) + abs($::y($from) - $::y($to))) / double($::dbu)}]
  if {$::tree($from) ne $::tree($to)} {
    set cost [expr {$cost + $::lockup_weight}]
  } elseif {[needs_buffer $from $to]} {
    set cost [expr {$cost + $::buffer_weight}]
  }
  set ::cost($from,$to) $cost
  return $cost
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# A synchronizer's second stage stays right behind its first, as at
# placement, so the pair moves as one unit. A unit is a list of elements,
# and its link to the next runs from its last element to the next's first.
proc unit_cost {from to} {
  return [link_cost [lindex $from end] [lindex $to 0]]
}

set window 40
set passes 3

# Each chain keeps its flops, its first unit and its last, and moves
# stretches of one to three units to a better place within the window, in
# either direction. A reversal of any stretch within the window follows,
# which undoes the zigzags that the moves leave. The inner loops read the
# cost cache directly, since a procedure call for each lookup doubled the
# run time.
proc improve {units} {
  upvar #0 cost cost
  set window $::window
  for {set pass 0} {$pass < $::passes} {incr pass} {
    set moves 0
    for {set i 1} {$i < [llength $units] - 1} {incr i} {
      foreach length {1 2 3} {
        set last [expr {$i + $length - 1}]
        if {$last >= [llength $units] - 1} break
        set before [lindex $units [expr {$i - 1}] end]
        set after  [lindex $units [expr {$last + 1}] 0]
        set head   [lindex $units $i 0]
        set tail   [lindex $units $last end]

        # Ends of the stretch when it is turned round
        set head_last  [lindex $units $i end]
        set tail_first [lindex $units $last 0]

        set inner 0.0
        set reversed 0.0
        for {set k $i} {$k < $last} {incr k} {
          set inner    [expr {$inner + [unit_cost [lindex $units $k] [lindex $units [expr {$k + 1}]]]}]
          set reversed [expr {$reversed + [unit_cost [lindex $units [expr {$k + 1}]] [lindex $units $k]]}]
        }
        set removed [expr {[link_cost $before $head] + [link_cost $tail $after] - [link_cost $before $after]}]
        set best {}
        set low  [expr {max(0, $i - $window)}]
        set high [expr {min([llength $units] - 2, $last + $window)}]
        for {set j $low} {$j <= $high} {incr j} {
          if {$j >= $i - 1 && $j <= $last} continue
          set left  [lindex $units $j end]
          set right [lindex $units [expr {$j + 1}] 0]
          if {![info exists cost($left,$right)]} { link_cost $left $right }
          if {![info exists cost($left,$head)]} { link_cost $left $head }
          if {![info exists cost($tail,$right)]} { link_cost $tail $right }
          set gain [expr {$removed - $cost($left,$head) - $cost($tail,$right) + $cost($left,$right)}]
          if {$gain > 1e-6 && ($best eq "" || $gain > [lindex $best 0])} {
            set best [list $gain $j 0]
          }
          if {$length == 1} continue
          if {![info exists cost($left,$tail_first)]} { link_cost $left $tail_first }
          if {![info exists cost($head_last,$right)]} { link_cost $head_last $right }
          set gain [expr {$removed - $cost($left,$tail_first) - $cost($head_last,$right) + $cost($left,$right) \
            - $reversed + $inner}]
          if {$gain > 1e-6 && ($best eq "" || $gain > [lindex $best 0])} {
            set best [list $gain $j 1]
          }
        }
        if {$best ne ""} {
          lassign $best gain j flip
          set stretch [lrange $units $i $last]
          if {$flip} {
            set stretch [lreverse $stretch]
          }
          set units [lreplace $units $i $last]
          set at [expr {$j < $i ? $j + 1 : $j + 1 - $length}]
          set units [linsert $units $at {*}$stretch]
          incr moves
          break
        }
      }
    }

    for {set i 0} {$i < [llength $units] - 3} {incr i} {
      set a [lindex $units $i end]
      set b_first [lindex $units [expr {$i + 1}] 0]
      set b_last  [lindex $units [expr {$i + 1}] end]
      set ab [link_cost $a $b_first]
      set inner 0.0
      set best {}
      set high [expr {min([llength $units] - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $high} {incr j} {
        set c [lindex $units $j]
        set previous [lindex $units [expr {$j - 1}]]
        set inner [expr {$inner + [unit_cost $c $previous] - [unit_cost $previous $c]}]
        set c_head [lindex $c 0]
        set c_tail [lindex $c end]
        set d [lindex $units [expr {$j + 1}] 0]
        set gain [expr {$ab + [link_cost $c_tail $d] - [link_cost $a $c_head] - [link_cost $b_last $d] - $inner}]
        if {$gain > 1e-6 && ($best eq "" || $gain > [lindex $best 0])} {
          set best [list $gain $j]
        }
      }
      if {$best ne ""} {
        set j [lindex $best 1]
        set units [concat [lrange $units 0 $i] [lreverse [lrange $units [expr {$i + 1}] $j]] \
          [lrange $units [expr {$j + 1}] end]]
        incr moves
      }
    }
    if {$moves == 0} break
  }
  return $units
}

# Second stage of a synchronizer, the scan element that its first stage
# feeds through at most six inverters, buffers or hold delay cells
proc follower {output} {
  set nets [list [$output getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $::by_name([$inst getName])
        }
        if {[regexp {^(.*)_scan_mux$} [$inst getName] -> flop] && $iterm ne [mux_scan_input $inst]} {
          return $::by_name($flop)
        }
        if {[string match INV* $master] || [string match BUF* $master] || [string match HB* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "no second stage behind [[$output getInst] getName]"
}

# The placement order lets a chain pass from branch to branch of the tree,
# since the flops of one leaf driver lie in neighbouring passes of the snake
# and farther apart on the chain than the window reaches. Two more starts
# therefore gather the units under each leaf driver, or under each driver
# one level above, in their placement order, and take the branches in the
# order in which the placement stitch first reached them. The first and last
# units stay where they are, near the scan pins.
proc by_branch {units level} {
  if {[llength $units] < 3} {
    return $units
  }
  set members [dict create]
  foreach unit [lrange $units 1 end-1] {
    set branch $::node([lindex $unit 0])
    for {set k 0} {$k < $level && [info exists ::parent($branch)]} {incr k} {
      set branch $::parent($branch)
    }
    dict lappend members $branch $unit
  }
  set order [list [lindex $units 0]]
  dict for {branch list} $members {
    lappend order {*}$list
  }
  lappend order [lindex $units end]
  return $order
}

proc order_cost {units} {
  set cost 0.0
  for {set k 1} {$k < [llength $units]} {incr k} {
    set cost [expr {$cost + [unit_cost [lindex $units [expr {$k - 1}]] [lindex $units $k]]}]
  }
  return $cost
}

set start [clock seconds]
set chains {}
set pairs 0
set starts [dict create placement 0 leaf 0 branch 0]
foreach order $old_orders {
  set falling_units {}
  set units {}
  set seconds {}
  foreach i $order {
    if {$i in $seconds} continue
    if {[regexp {(^|\.)u_[a-z_]*(sync|reset)\.stage} $flop_name($i)]} {
      set second [follower $output($i)]
      if {$second ni $order} {
        error "second stage $flop_name($second) of $flop_name($i) is on another chain"
      }
      lappend seconds $second
      set unit [list $i $second]
      incr pairs
    } else {
      set unit [list $i]
    }
    if {$falling($i)} {
      lappend falling_units $unit
    } else {
      lappend units $unit
    }
  }

  # The cheapest of the three starts, each improved
  set best [improve $units]
  set best_start placement
  foreach {level start_name} {0 leaf 1 branch} {
    set candidate [improve [by_branch $units $level]]
    if {[order_cost $candidate] < [order_cost $best]} {
      set best $candidate
      set best_start $start_name
    }
  }
  dict incr starts $best_start
  lappend chains [concat $falling_units $best]

  # Costs are kept for one chain at a time
  array unset cost
}
puts [format "ORDER %d s, %d synchronizers kept as pairs, chains from the placement, leaf and branch starts: %d, %d, %d" \
  [expr {[clock seconds] - $start}] $pairs \
  [dict get $starts placement] [dict get $starts leaf] [dict get $starts branch]]

# ---------------------------------------------------------------------------
# Old links
# ---------------------------------------------------------------------------

# Pin-to-pin stitch wire of an order, with the scan_in port
proc pin_distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  return [expr {(abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])) / double($::dbu)}]
}

proc stitch_wire {chain order} {
  set length [pin_distance [$::block findBTerm "scan_in\[$chain\]"] $::input([lindex $order 0])]
  for {set k 1} {$k < [llength $order]} {incr k} {
    set length [expr {$length + [pin_distance $::output([lindex $order [expr {$k - 1}]]) $::input([lindex $order $k])]}]
  }
  return $length
}

proc buffered_links {order} {
  set count 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    incr count [needs_buffer [lindex $order [expr {$k - 1}]] [lindex $order $k]]
  }
  return $count
}

set old_wire 0.0
set old_estimate 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set old_wire [expr {$old_wire + [stitch_wire $chain [lindex $old_orders $chain]]}]
  incr old_estimate [buffered_links [lindex $old_orders $chain]]
}

# Net names, since a net may be destroyed while another still names it
set old_nets [lsort -unique [lmap net $old_nets {$net getName}]]
for {set i 0} {$i < $flop_count} {incr i} {
  $input($i) disconnect
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set gate_input [$gate($chain) findITerm A]
  lappend old_nets [[$gate_input getNet] getName]
  $gate_input disconnect
}

# A buffer or lockup latch left without a load served the old links alone,
# and goes with its net. The flops' own nets stay.
set removed [dict create buffers 0 lockups 0 hold 0]
proc prune {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inst_name [$inst getName]
  if {[string match scan_lockup_* $inst_name]} {
    set upstream [[$inst findITerm D] getNet]
    dict incr ::removed lockups
  } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set upstream [[$inst findITerm A] getNet]
    dict incr ::removed buffers
    if {[string match hold* $inst_name]} {
      dict incr ::removed hold
    }
  } else {
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    prune [$upstream getName]
  }
}
foreach net_name $old_nets {
  prune $net_name
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    error "lockup latch [$inst getName] is still connected after the old links were removed"
  }
}

# ---------------------------------------------------------------------------
# New links
# ---------------------------------------------------------------------------

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set new_wire 0.0
set new_estimate 0
set description [open $build/scan_chains.txt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [concat {*}[lindex $chains $chain]]
  if {[lsort -integer $order] ne [lsort -integer [lindex $old_orders $chain]]} {
    error "chain $chain lost or gained elements in the new order"
  }
  set new_wire [expr {$new_wire + [stitch_wire $chain $order]}]
  incr new_estimate [buffered_links $order]
  lset chains $chain $order
  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order]"

  set driver_net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set driver_tree ""
  set index 0
  foreach i $order {
    # Lockup latch, transparent while the launching clock is low
    if {$driver_tree ne "" && $tree($i) ne $driver_tree} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm D]   connect $driver_net
      [$latch findITerm CLK] connect $driver_clock
      [$latch findITerm Q]   connect $latched
      lassign [[$driver_pin getInst] getLocation] x_latch y_latch
      $latch setLocation $x_latch $y_latch
      $latch setPlacementStatus PLACED
      puts $description "  lockup [$latch getName] $driver_tree"
      set driver_net $latched
      incr lockups
    }

    $input($i) connect $driver_net
    puts $description "  flop $flop_name($i) $tree($i) [expr {$falling($i) ? "falling" : "rising"}]"

    set driver_net   [$output($i) getNet]
    set driver_pin   $output($i)
    set driver_tree  $tree($i)
    set driver_clock $clock($i)
    incr index
  }
  [$gate($chain) findITerm A] connect $driver_net
  puts $description "end chain $chain"
}
close $description

# ---------------------------------------------------------------------------
# Legalization and report
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -min
report_tns -min

set lengths [lmap order $chains {llength $order}]
puts [format "REMOVED %d link buffers (%d of them hold buffers) and %d lockup latches of the placement stitch" \
  [dict get $removed buffers] [dict get $removed hold] [dict get $removed lockups]]
puts [format "RESTITCH %d flops in %d chains of %d to %d, %d lockup latches against %d, %.0f um of stitch wire against %.0f" \
  $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $lockups $old_lockups $new_wire $old_wire]
puts "HOLD estimate of $new_estimate links that need a hold buffer, against $old_estimate"

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "CELLS [llength [$block getInsts]], hold buffers $hold_buffers"

write_db $build/4_1_stitch.odb
