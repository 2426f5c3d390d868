# ---------------------------------------------------------------------------
# route.tcl   Global route, repair on its wires and antenna check
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)
file mkdir $build/reports

read_db $build/4_4_hold.odb
read_kit_liberty_corners

# The router takes its clock nets from the timer. Setup is repaired with
# scan_en held at 0, as in func, and hold with scan_en free, as in the setup
# repair stage.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry only the
# power grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back for the detailed router. The lower layers keep a
# quarter for pin access. M6 and M7 have no pins under them and over the
# macros M6 is the only horizontal layer, where a quarter held back left
# overflow along the cache row.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values; the capacitance is M7's.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Overflow left after 30 extra iterations is accepted, so that a crowded
# layout still reaches detailed route and sign-off, which count what it
# leaves. The congestion report names the gcells that overflow.
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "GRT routed"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/grt_hold_routed.rpt
report_checks -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup_routed.rpt

# ---------------------------------------------------------------------------
# Repair on the route's wires
# ---------------------------------------------------------------------------

# Long nets that the placement estimate took straight run around the
# macros on the route, so slew, setup and hold are repaired again on the
# route's own wires, each repair followed by an incremental route of the
# nets that it touched. Setup repair is not limited to the tree stage's
# moves, which left twice the miss on an earlier database.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "GRT design repaired"
report_worst_slack -max
report_tns -max

repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "GRT setup repaired"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# The nets that the setup repair made were timed on straight wires, and
# their routes took back most of the worst slack that it gained, so setup
# is repaired once more on those routes.
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "GRT setup repaired again"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# The buffer trees of the first repair_design drive long detours once they
# are routed, so slew and capacitance are repaired again on the final wires.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_repaired.rpt

check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so the check is expected to find nothing. If it does, repair_antennas
# runs and stops for want of a diode.
if {[check_antennas]} {
  repair_antennas
}

write_guides $build/route.guide
write_db $build/5_1_grt.odb

# ---------------------------------------------------------------------------
# Timing on the global route's wires
# ---------------------------------------------------------------------------

# The routes live only in this session, so both corners are read on them
# here, before the detailed route is started.
estimate_parasitics -global_routing
puts "GRT hold repaired"
report_worst_slack -min
report_tns -min
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators
puts "CELLS [llength [[ord::get_db_block] getInsts]]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $build/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $build/reports/grt_hold.rpt
