# Final timing with each corner's parasitics

source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]

# Read the extracted parasitics into each corner
# One read for all corners left the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_clock_arrival
report_sram_clocks
report_slvt "final"
puts [format "timing: final, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
