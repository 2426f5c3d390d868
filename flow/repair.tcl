# ---------------------------------------------------------------------------
# repair.tcl   Design and setup repair at SS, then legalization
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/3_1_place.odb
read_kit_liberty SS
read_sdc constraints/func.sdc

# The flow leaves scan_en free, so that repair_design buffers its net. Its
# timing is judged in shift mode at 10 ns, not against the functional clock.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ---------------------------------------------------------------------------
# Slew, capacitance and fanout
# ---------------------------------------------------------------------------

# A fanout limit makes repair_design split wide nets into trees. Buffered
# for slew alone, the slot table's broadcast nets became chains of 20 to 26
# buffers in series.
set_max_fanout 16 [current_design]
repair_design
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

# Threshold swaps, sizing, pin swaps and rebuffering on the worst 5% of
# failing endpoints, about 18 minutes at 130,000 cells. Rebuffering took
# over 40 minutes an endpoint while the wide nets were chains of buffers;
# on the fanout trees it cut TNS from -160 to -102 ns.
repair_timing -setup -sequence vt_swap,sizeup,swap,buffer -repair_tns 5 -skip_last_gasp

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Threshold-voltage mix, against the 25% SLVT limit
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "CELLS %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

write_db $build/3_2_placed.odb
