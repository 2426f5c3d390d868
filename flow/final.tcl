# ---------------------------------------------------------------------------
# final.tcl   Filler cells, supply connection and final netlist
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)
file mkdir $build/final

read_db $build/5_2_route.odb
read_kit_liberty SS

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break the
# spacing to wires already on M1. The placer matches a filler's implant to
# its neighbours', so every Vt's fillers are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

global_connect

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

write_db  $build/final/6_final.odb
write_def $build/final/6_final.def

# Taps and fillers have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final/6_final.v

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "FINAL [llength [$block getInsts]] instances, $fillers fillers"
