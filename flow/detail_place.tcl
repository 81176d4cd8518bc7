# After detailed placement

# Check the cells' own supply pins against the rails too
set ::supply_check_cells 1
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]
