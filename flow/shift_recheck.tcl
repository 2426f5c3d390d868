# ---------------------------------------------------------------------------
# shift_recheck.tcl   Shift hold after the functional setup repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/4_3_setup.odb
read_kit_liberty_corners

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Shift is timed in a session of its own, as in the shift hold stage,
# because upsized and faster cells of the setup repair can take hold slack
# from the scan links
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -min

puts "CELLS [llength [[ord::get_db_block] getInsts]]"

write_db $build/4_4_hold.odb
