# ---------------------------------------------------------------------------
# setup_repair.tcl   Functional setup repair after the scan stages
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/4_2_shift.odb
read_kit_liberty_corners

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port budgets are read once the wires are estimated, because they count
# from the mean clock arrival at the registers. scan_en stays free as in
# the tree stage, so that hold repair below also sees the shift paths.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

report_worst_slack -max
report_tns -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

# The tree stage repairs only the worst endpoints, and the restitch and the
# shift hold buffers then load the flops' outputs again. Every endpoint is
# repaired here, once the netlist of the scan stages is complete.
repair_timing -setup

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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

puts "CELLS [llength [[ord::get_db_block] getInsts]]"

write_db $build/4_3_setup.odb
