# ---------------------------------------------------------------------------
# detail_route.tcl   Detailed route from the global route
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)
file mkdir $build/reports

read_db $build/5_1_grt.odb
read_kit_liberty SS

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# A trial run may bound the router with DROUTE_END_ITER, the last iteration
# that it runs, counted from 0. The violations left are then written to the
# report like any others.
set end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iteration $::env(DROUTE_END_ITER)
}

# Signals stay on M2 to M7, clocks on M4 to M7. The router takes its layer
# bounds from the same setting.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter $end_iteration -drc_report_iter_step 5 -verbose 1

# The database is written ahead of the checks, so that a failing report
# cannot lose the route
write_db $build/5_2_route.odb

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_antennas
report_design_area

# The router's own log gives the wire length
set block [ord::get_db_block]
puts "ROUTE [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
