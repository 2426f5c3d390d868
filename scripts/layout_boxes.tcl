# ---------------------------------------------------------------------------
# layout_boxes.tcl   Instance boxes of a database, by unit
# ---------------------------------------------------------------------------

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match *.* $name]} {
    set unit [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {}]
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

close $out
