# ---------------------------------------------------------------------------
# moved_macro.tcl   Placed database with one macro moved off its spot
# ---------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# 5 um north leaves the macro neither flush with the south edge nor 14 um
# from it, and pushes its keep-out over placed cells.
set macro [$block findInst {u_xlat[1].u_ram.u_macro}]
if {$macro eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro $inst; break }
  }
}
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + 3 * $dbu / 2}] [expr {$y + 5 * $dbu}]
puts "MOVED [$macro getName]"
write_db $::env(BAD_ODB)
