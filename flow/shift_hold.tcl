# ---------------------------------------------------------------------------
# shift_hold.tcl   Scan shift hold repair across the three trees
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/4_1_stitch.odb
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

# ---------------------------------------------------------------------------
# scan_mode port
# ---------------------------------------------------------------------------

# scan_mode is held by case analysis in every mode, and repair_design leaves
# a constant net alone. Driven by the SDC's BUFx2, its wire to the scan_out
# gates and the TAP reset muxes reached 586 ps of slew at SS, so it gets a
# BUFx16f at its pin, and its case analysis is lifted while design rules are
# repaired below.
set block [ord::get_db_block]
set port_net [$block findNet scan_mode]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] scan_mode_port_buffer]
set buffered_net [odb::dbNet_create $block scan_mode_port_buffer_out]
foreach term [$port_net getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    $term connect $buffered_net
  }
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered_net
set pin_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
estimate_parasitics -placement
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
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 1 [get_ports scan_mode]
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
