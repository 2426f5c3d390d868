# ---------------------------------------------------------------------------
# views.tcl   Abstract, timing model and parasitics of one corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set views  $build/views
file mkdir $views

read_db $build/final/6_final.odb
read_kit_liberty_corner $corner

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners share one SPEF.
# The SS session extracts it and the FF session reads it.
set spef $views/darter_wqf.spef
if {$corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock ports into every
# arc, so the model is written from the functional constraints without
# set_driving_cell.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set lines {}
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    lappend lines $line
  }
}
set model_sdc $views/func_model.sdc
set target [open $model_sdc w]
puts $target [join $lines \n]
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The model holds the latency from the clock ports, not the source's
set_clock_latency -source 0 [all_clocks]
set name [string tolower $corner]
write_timing_model -library_name darter_wqf_$name $views/darter_wqf_$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/darter_wqf.lef
}
puts "VIEWS $corner written to $views"
