# Timing of one mode on the final database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
set mode $::env(REPORT_MODE)

# Read the final database with each corner's parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
read_parasitics

# Read the mode's own constraints, then the parasitics again for the loads that they set
set ::clock_tree_built 1
source [file join $::env(FLOW_ROOT) constraints $mode.sdc]
read_parasitics

# Report each corner
report_clock_arrival "$mode, "
report_sram_clocks "$mode, "
foreach corner $::env(CORNERS) {
  foreach {path_delay check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [$end slack]}]
    }
    set worst [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    puts [format "timing: %s at %s, %s worst %.1f ps, total %.0f ps over %d endpoints" $mode $corner $check \
      [expr {[[lindex $worst 0] slack] * 1e12}] [expr {$total * 1e12}] [llength $ends]]
  }
}
set report $::env(REPORTS_DIR)/7_timing_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
puts "timing: the worst paths are in $report"
