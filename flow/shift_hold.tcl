# ---------------------------------------------------------------------------
# shift_hold.tcl   Scan shift hold repair across the three trees
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/4_1_cts.odb
read_kit_liberty_corners

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Shift runs in a session of its own, because the functional constraints
# disable the scan-in checks and cut hold between tck and core_clk, and no
# later read of shift.sdc takes those exceptions back.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

report_worst_slack -min
report_tns -min

# The margin is that of the functional repair
repair_timing -hold -hold_margin 5

# Delay cells on the scan links and at the scan_out gates can leave a slow
# edge behind them, so slew is repaired after the hold buffers, and hold is
# repaired once more where that took delay away.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "CELLS [llength [[ord::get_db_block] getInsts]], hold buffers $hold_buffers"

write_db $build/4_2_shift.odb
