# ---------------------------------------------------------------------------
# report_stage.tcl   Setup, hold and clocks of one mode and corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build  $::env(BUILD_DIR)
set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)

read_db $build/$stage.odb
read_kit_liberty_corner $corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Slack by clock
# ---------------------------------------------------------------------------

set report [open $build/timing_${stage}_${mode}_[string tolower $corner].txt w]
foreach clock {core_clk mac_clk tck} {
  foreach {check delay} {setup max hold min} {
    # Paths of one search are freed by the next, so each is read at once
    set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    set failing [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "TIMING %-5s %-2s %-8s %-5s WNS %9s ps  TNS %11.1f ps  failing %d" \
      $mode $corner $clock $check $wns $tns [llength $failing]]
    puts $line
    puts $report $line
  }
}

# ---------------------------------------------------------------------------
# Clock arrival at the registers
# ---------------------------------------------------------------------------

foreach clock {core_clk mac_clk tck} {
  set latest  {}
  set earliest {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend latest   [get_property $pin arrival_max_rise]
    lappend earliest [get_property $pin arrival_min_rise]
  }
  set count [llength $latest]
  set mean [expr {[tcl::mathop::+ {*}$latest] / $count}]
  set line [format "CLOCK  %-5s %-2s %-8s %6d registers, late arrival %.1f to %.1f ps (mean %.1f), early from %.1f ps" \
    $mode $corner $clock $count [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest] $mean \
    [tcl::mathfunc::min {*}$earliest]]
  puts $line
  puts $report $line
}
close $report

report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
