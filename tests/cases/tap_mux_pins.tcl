# ---------------------------------------------------------------------------
# tap_mux_pins.tcl   TAP scan mux with its input pins rewired
# ---------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match *_scan_mux [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set mux [$block findInst [lindex [lsort -dictionary $names] 0]]

# swap: the scan AND pair A1 and A2 exchanged, as repair may do
# off_pair: the chain moved onto the functional pair (B2 and A2 exchanged)
switch $::env(REWIRE) {
  swap     { set pins {A1 A2} }
  off_pair { set pins {A2 B2} }
}
lassign $pins first second
set first_net  [[$mux findITerm $first] getNet]
set second_net [[$mux findITerm $second] getNet]
[$mux findITerm $first] disconnect
[$mux findITerm $second] disconnect
[$mux findITerm $first] connect $second_net
[$mux findITerm $second] connect $first_net
puts "REWIRED [$mux getName] $first and $second"
write_db $::env(BAD_ODB)
