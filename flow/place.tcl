# ---------------------------------------------------------------------------
# place.tcl   Timing-driven global placement and scan stitch
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)

read_db $build/2_3_scan.odb
read_kit_liberty SS
read_sdc constraints/func.sdc

# The flow leaves scan_en free, so that repair_design buffers its net. Its
# timing is judged in shift mode at 10 ns, not against the functional clock.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The scan flops are still unstitched here, so the chains can follow the
# placement rather than the other way round.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
remove_buffers

# One timing-driven iteration, which only weights nets and undoes its
# repairs. Each iteration rebuffers the whole netlist, about 40 minutes at
# 150,000 cells, and repair.tcl buffers the placed netlist once instead.
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow {30} \
  -density 0.60 -pad_left 1 -pad_right 1

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

write_db $build/3_1_place.odb
