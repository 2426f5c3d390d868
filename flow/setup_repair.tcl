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
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
# Setup is repaired with scan_en held at 0, as in func. With scan_en free
# the scan links from mac_clk lockup latches to tck flops are timed at the
# functional periods, which leave them no time, and the repair stops on
# them.
repair_timing -setup

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

# scan_en is freed for hold repair, so that it also sees the shift paths
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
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

report_worst_slack -min
report_tns -min
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "CELLS [llength [[ord::get_db_block] getInsts]]"

write_db $build/4_3_setup.odb
