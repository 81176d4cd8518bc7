# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]
source [file join $::env(FLOW_ROOT) flow port_buffers.tcl]
source [file join $::env(FLOW_ROOT) flow clock_repairs.tcl]

# Read the routed database with both corners
set routed $::env(ECO_SOURCE)/6_final.odb
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(FLOW_ROOT) flow layer_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Rename every net that shares its name with an instance
# SPEF readers take such a net's nodes for the instance's pins and leave the net without parasitics.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: renamed $renamed nets that shared a name with an instance"

# Give each port's net the port's name
# The tree stage's port buffers left the port's name on the net behind the buffer, and the netlist then
# gave that net and the port one name, with two drivers.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set inner [$block findNet [$bterm getName]]
  if {$inner ne "NULL"} {
    $inner rename [string map {[ _ ] {}} [$bterm getName]]_inner
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "eco: gave $renamed port nets the names of their ports"

# Connect the supply pins of held cells, which global_connect passes over
set released {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        $inst setDoNotTouch 0
        lappend released $inst
        break
      }
    }
  }
}
global_connect
foreach inst $released {
  $inst setDoNotTouch 1
}
puts "eco: connected the supply pins of [llength $released] held cells"

# Keep the routed database as the result unless a repair follows
# Extraction drops the router's patches, so a database is never written after it unless it is routed again.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extract with the platform's rules, and read the result into each corner
define_process_corner -ext_model_index 0 X
proc read_parasitics {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_parasitics $name
}

proc report_figures {step} {
  report_clock_arrival "$step, "
  report_slvt $step
  puts [format "eco: %s, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps" $step \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

# Time the routed block as sign-off does
# The constraints place the port budgets at the mean clock arrival, which needs the parasitics, and the
# parasitics are read again after them, because the timer takes a load set after a read only at the next read.
extract 6_eco_before
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
read_parasitics 6_eco_before
report_figures "routed"

# Keep the routed database where nothing violates
set bare [bare_ports]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [llength $bare] == 0} {
  puts "eco: no setup or hold violation and no bare port, the routed database is kept as it is"
  return
}

# Record every cell and the pins of every net
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [pins_of $net]
  }
}

# Repair on the extracted parasitics
# Repair stops with RSZ-0074, or crashes in the global router, until the global router has run once, which
# routes nothing on a database whose nets all have wires. Setup is repaired by sizing and Vt swaps alone,
# because a rebuffering move asks for a global route that a net with detailed wires does not have. Repair
# takes up the wires of each net that it changes.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Give registers that miss setup a later clock where the paths that they launch have the time
# The new clock nets carry no parasitics until the block is extracted again after routing.
set skew_buffers [delay_late_registers eco_skew $setup_margin {}]
puts [format "eco: %d useful skew buffers, setup worst %.1f ps, total %.0f ps" $skew_buffers \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Split clock leaf nets that reach far
set split_buffers [split_far_clock_sinks eco_clock_split]
puts "eco: $split_buffers buffers for clock sinks far from their leaf buffer"

# Repair slew and capacitance
# Hold buffers and resizing after the tree's repair left 26 scan enable pins at up to 0.37 ns of slew.
repair_design -slew_margin 5 -cap_margin 5

if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -sequence sizeup
}
if {[sta::worst_slack_cmd min] * 1e12 < $hold_margin} {
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $slvt_cells
  set_dont_use $::env(DONT_USE_CELLS)
}
cap_slvt $::env(SLVT_SHARE_LIMIT)

# Buffer the ports that meet logic directly
add_port_buffers $bare
global_connect
puts "eco: buffered [llength $bare] ports [lrange $bare 0 9]"

# Legalize the new and resized cells, with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
      [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Count the nets whose pins changed, moved or were resized
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  }
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [pins_of $net])} {
    dict set changed [$net getName] 1
  }
}
puts "eco: $added cells added, [dict size $changed] nets changed"

# Route the block again on the repaired placement
# The detailed router routed every net again over the wires that had stayed in place, and met 870,000
# shorts in its first pass, so every signal wire is taken up and the block is routed from a fresh global route.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
set ::supply_check_cells 1
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]

# Write the repaired database, then time it
write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract 6_eco_after
report_figures "after the ECO"
