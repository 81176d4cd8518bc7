# Setup repair under the SLVT cap

source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]

estimate_parasitics -placement

# Buffer long nets
# The extraction lumps a long net's coupling at its far end, so run 08's 218 um SRAM read nets read twice
# their Elmore delay when routed (238 ps against 111 estimated). No net may run more than 150 um unbuffered.
repair_design -max_wire_length 150
estimate_parasitics -placement
report_slvt "before repair"

# Repair with LVT cells first
set_dont_use $slvt_cells
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer,clone,split"
report_slvt "after LVT repair"

# Let SLVT cells in where LVT ones are not enough
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -skip_last_gasp
  report_slvt "after SLVT repair"
}

# Bring the share back within the cap
cap_slvt $::env(SLVT_SHARE_LIMIT)
