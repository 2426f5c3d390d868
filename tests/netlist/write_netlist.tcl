# ---------------------------------------------------------------------------
# write_netlist.tcl   Verilog netlist of a darter_wqf database
# ---------------------------------------------------------------------------

read_db $::env(NETLIST_ODB)

# Tap, filler and decap cells have no logic and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
