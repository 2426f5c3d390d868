# ---------------------------------------------------------------------------
# report_timing.tcl   Placed timing of one mode, by clock and unit
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] libs.tcl]
set build $::env(BUILD_DIR)
set mode  $::env(MODE)

read_db $build/3_2_placed.odb
read_kit_liberty SS
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unit of a flat instance name: its first level, without generate indices
proc unit {pin} {
  set name [get_full_name $pin]
  if {![string match *.* $name]} {
    return top
  }
  return [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {}]
}

set report [open $build/timing_$mode.txt w]
foreach clock {core_clk mac_clk tck} {
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max -0.001 -sort_by_slack]
  set tns 0.0
  set units [dict create]
  foreach path $failing {
    set slack [get_property $path slack]
    set tns [expr {$tns + $slack}]
    set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
    dict incr units $key
  }
  set line [format "TIMING %-5s %-8s WNS %8s ps  TNS %10.1f ps  failing %d" \
    $mode $clock [expr {$wns eq "none" ? "none" : [format %.1f $wns]}] $tns [llength $failing]]
  puts $line
  puts $report $line
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "    %-50s %6d" $key $count]
  }
}

# Worst paths in full
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/paths_$mode.txt
