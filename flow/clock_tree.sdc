# Clock tree and routing constraints

source [file join $::env(FLOW_ROOT) flow flow.sdc]

# Leave scan_en's own setup to the sign-off modes, where it is a constant: 0
# in func and 1 in shift. Timed at the functional port budget, its 7,900
# scan enable pins and the clock gates' test pins were repaired after the
# tree for a path that never switches at speed. Its hold is still repaired.
set_false_path -setup -from [get_ports scan_en]
