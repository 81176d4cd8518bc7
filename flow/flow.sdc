# Flow constraints

source [file join $::env(FLOW_ROOT) constraints func.sdc]

# Free scan_en, so that the flow also repairs its net and the shift paths.
unset_case_analysis [get_ports scan_en]
