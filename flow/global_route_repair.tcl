# After global route

source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]

# Bring the SLVT share within the cap after the flow's repair
estimate_parasitics -global_routing
cap_slvt $::env(SLVT_SHARE_LIMIT)

# Connect and check the supply pins of the cells that repair added
set ::supply_check_cells 1
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]

# Report the figures at global route
report_clock_arrival
report_slvt "global route"
puts [format "timing: global route, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
