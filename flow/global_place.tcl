# After global placement

source [file join $::env(FLOW_ROOT) flow scan_chains.tcl]
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]
source [file join $::env(FLOW_ROOT) flow constraint_check.tcl]
