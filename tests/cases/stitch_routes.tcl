# ---------------------------------------------------------------------------
# stitch_routes.tcl   Routed copy of a database with stitch route faults
# ---------------------------------------------------------------------------

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# One via for each pair of neighbouring layers, by its bottom layer
set vias [dict create]
foreach via [$tech getVias] {
  set bottom [[$via getBottomLayer] getName]
  if {![dict exists $vias $bottom] && [regexp {^M[1-6]$} $bottom]} {
    dict set vias $bottom $via
  }
}

proc stack {encoder from to} {
  set level [string range $from 1 end]
  set last  [string range $to 1 end]
  while {$level < $last} {
    $encoder addTechVia [dict get $::vias M$level]
    incr level
  }
  while {$level > $last} {
    incr level -1
    $encoder addTechVia [dict get $::vias M$level]
  }
}

# Centre of the first shape of a pin on a routing layer
proc pin_point {term} {
  if {[string match *dbITerm* $term]} {
    foreach shape [$term getGeometries] {
      lassign $shape layer box
      if {[regexp {^M[1-7]$} [$layer getName]]} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$layer getName]]
      }
    }
  } else {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [[$box getTechLayer] getName]]
      }
    }
  }
  error "no pin shape for $term"
}

# A star from the driver to each load: up to M2, along x on M2, along y on
# M3, and down to the load pin. Loads named in skip are left off.
set encoder [odb::dbWireEncoder]

proc star {net {skip {}}} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$iterm ni $skip} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq ""} {
    error "net [$net getName] has no driver"
  }
  lassign [pin_point $driver] x0 y0 layer0
  $::encoder begin [odb::dbWire_create $net]
  foreach load $loads {
    lassign [pin_point $load] x y layer
    $::encoder newPath [$::tech findLayer $layer0] ROUTED
    $::encoder addPoint $x0 $y0
    stack $::encoder $layer0 M2
    if {$x != $x0} {
      $::encoder addPoint $x $y0
    }
    stack $::encoder M2 M3
    if {$y != $y0} {
      $::encoder addPoint $x $y
    }
    stack $::encoder M3 $layer
  }
  $::encoder end
}

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------

# Nets that already have a route keep it
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  star $net
  incr routed
}
puts "ROUTED $routed nets with a star route"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The net from the first flop of chain 4 to the second
set first ""
foreach iterm [[[$block findBTerm "scan_in\[4\]"] getNet] getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  error "scan_in\[4\] does not reach a scan flop directly"
}
set target [[$first findITerm QN] getNet]

switch $::env(ROUTE_FAULT) {
  none {
  }
  unrouted {
    odb::dbWire_destroy [$target getWire]
    puts "FAULT net [$target getName] has no route"
  }
  open {
    set scan_inputs [lmap iterm [$target getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} continue
      set iterm
    }]
    if {[llength $scan_inputs] != 1} {
      error "net [$target getName] has [llength $scan_inputs] scan inputs"
    }
    odb::dbWire_destroy [$target getWire]
    star $target $scan_inputs
    puts "FAULT net [$target getName] is routed to every load but the scan input"
  }
  default {
    error "unknown ROUTE_FAULT $::env(ROUTE_FAULT)"
  }
}

write_db $::env(BAD_ODB)
