# ---------------------------------------------------------------------------
# moved_macro.tcl   Placed database with one macro moved off its spot
# ---------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# 5 um north leaves a translation-cache macro neither flush with the south
# edge nor 14 um from it, and pushes its keep-out over placed cells.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *xlat* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort -dictionary $names] 1]]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 5 * $dbu}]
$macro setPlacementStatus FIRM
puts "MOVED [$macro getName]"
write_db $::env(BAD_ODB)
