# SLVT cap at the floorplan

# Synthesis maps freely to SLVT, so bring the share within the cap before placement.
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]
report_slvt "floorplan"
cap_slvt $::env(SLVT_SHARE_LIMIT)
