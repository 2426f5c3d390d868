# ---------------------------------------------------------------------------
# detail_route_more.tcl   Detailed route carried on from a bounded one
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)
file mkdir $build/reports

read_db $build/5_2_route.odb
read_kit_liberty SS

# ---------------------------------------------------------------------------
# Nets without an access point
# ---------------------------------------------------------------------------

# A new pin access on a routed database can find pins that the wires around
# them leave no access point (DRT-1231), and the router then stops. The
# make target passes the pins of an earlier attempt here, and their nets
# lose their wires, so that the router's first passes route them again.
set block [ord::get_db_block]
set cleared {}
if {[info exists ::env(DROUTE_CLEAR)] && $::env(DROUTE_CLEAR) ne ""} {
  foreach pin [split $::env(DROUTE_CLEAR) ","] {
    set inst_name [join [lrange [split $pin "/"] 0 end-1] "/"]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set net [[$inst findITerm [lindex [split $pin "/"] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
}
puts "CLEARED [llength $cleared] nets: $cleared"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# With wires already in the database, the router's first three passes route
# only the nets that have none, and the passes after them repair
# violations, so a bounded route carries on where it stopped. The
# database is replaced only once it has been written whole.
set end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iteration $::env(DROUTE_END_ITER)
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter $end_iteration -drc_report_iter_step 5 -verbose 1

write_db $build/5_2_route.more.odb
file rename -force $build/5_2_route.more.odb $build/5_2_route.odb

check_antennas
puts "ROUTE [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
