# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]
source [file join $::env(FLOW_ROOT) flow port_buffers.tcl]
source [file join $::env(FLOW_ROOT) flow clock_repairs.tcl]
set started [clock seconds]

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
  puts [format "eco: %s, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps, %d slew violations" \
    $step [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}

# Time the routed block as sign-off does
# The constraints place the port budgets at the mean clock arrival, which needs the parasitics. The
# parasitics are read again below, because the timer takes a load set after a read only at the next read.
extract 6_eco_before
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Give the resizer the global route estimate, then read the extracted parasitics over it
# The global router takes its routes from the guides that the routed database keeps. On run 08's database
# that estimate read setup -0.5 ps and hold +7.0 ps, where extraction reads -39.0 and -5.0 ps, so it serves
# only the nets that the repairs change and that the resizer estimates again.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join $::env(FLOW_ROOT) flow wire_rc.tcl]
global_route
estimate_parasitics -global_routing
read_parasitics 6_eco_before
report_figures "routed"

# Keep the routed database where nothing violates
# The script runs at the top level of its openroad session, so it ends there with exit: a return failed.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set hold_keep [expr {[info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : $hold_margin}]
set bare [bare_ports]
# Run 20 kept a routed block whose one control register had 61.9 ps of clock slew at TT, over sign-off's 60.
set clock_slew [clock_slew_misses $::env(CLOCK_SLEW_LIMIT)]
puts "eco: [llength $clock_slew] register clock pins over $::env(CLOCK_SLEW_LIMIT) ps of slew at slow\
  [lrange [lmap miss $clock_slew {lindex $miss 0}] 0 9]"
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] * 1e12 >= $hold_keep &&
    [sta::max_slew_violation_count] == 0 && [llength $bare] == 0 && [llength $clock_slew] == 0} {
  puts "eco: no setup, hold, slew or clock slew violation and no bare port, the routed database is kept as it is"
  exit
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

# Legalize the cells that are new or differ from the record, with every other cell held in place
proc place_changed_cells {cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Stop where a repair falls back to wire load models
# Without an estimate the resizer prints EST-0027 and times each net that it changes as if it had no wire.
# Run 08's slew repair found nothing that way, where sign-off found 15 scan enable pins over the limit.
proc with_parasitics {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} result options]
  set log [utl::teeStringEnd]
  if {$failed} {
    return -options $options $result
  }
  if {[regexp -line {^.*(EST-0027|no estimated parasitics|[Ww]ire load model).*$} $log line]} {
    utl::error FLW 151 "[lindex $args 0] ran without parasitics: $line"
  }
  return $result
}

# Track the nets that the repairs change
global_route -start_incremental

# Run the placer once ahead of the new buffers
# insert_buffer asks the placer for a legal place, and stops with a floating point exception in a session
# where the placer has not run.
place_changed_cells $cells

# Route the nets of new buffers globally and estimate them, ahead of the next round of useful skew
proc estimate_buffer_nets {prefixes} {
  global_route -end_incremental
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string match ${prefix}_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            est::estimate_parasitic_net [get_nets [$net getName]]
          }
        }
      }
    }
  }
  global_route -start_incremental
}

# Give registers that miss setup a later clock where the paths that they launch have the time
set skew_buffers [with_parasitics delay_late_registers eco_skew $setup_margin {estimate_buffer_nets eco_skew}]
puts [format "eco: %d useful skew buffers, setup worst %.1f ps, total %.0f ps" $skew_buffers \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Split clock leaf nets that reach far
set split_buffers [split_far_clock_sinks eco_clock_split]
estimate_buffer_nets eco_clock_split
puts "eco: $split_buffers buffers for clock sinks far from their leaf buffer"
set slew_buffers [split_slow_clock_sinks eco_clock_slew $::env(CLOCK_SLEW_LIMIT)]
estimate_buffer_nets eco_clock_slew
puts "eco: $slew_buffers buffers for clock pins over $::env(CLOCK_SLEW_LIMIT) ps of slew at slow, [llength \
  [clock_slew_misses $::env(CLOCK_SLEW_LIMIT)]] pins left over it"

# Repair slew and capacitance, setup by sizing, then hold with LVT buffers that keep the setup margin
# The slew margin is the global route stage's, which aims under 0.26 ns against the 0.32 ns limit.
with_parasitics repair_design -slew_margin 20 -cap_margin 5
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
  with_parasitics repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -sequence sizeup
}
# As at global route, the repair is called again, up to three times, while hold stays under the margin and
# improves, since one call can stop with RSZ-0064 on an endpoint that a second call repairs.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
set previous {}
for {set call 1} {$call <= 3} {incr call} {
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$worst >= $hold_margin || ($previous ne "" && $worst <= $previous)} {
    break
  }
  with_parasitics repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  puts [format "eco: hold repair call %d, worst %.1f ps" $call [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set previous $worst
}
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
cap_slvt $::env(SLVT_SHARE_LIMIT)

# Buffer the ports that meet logic directly
add_port_buffers $bare
global_connect
puts "eco: buffered [llength $bare] ports [lrange $bare 0 9]"

# Legalize the new and resized cells, with every other cell held in place
place_changed_cells $cells
report_figures "repaired, on the estimate of the changed nets"

# Collect the nets whose pins changed, moved or were resized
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

# Run the detailed router and return its log
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
proc route_detail {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1} message]
  set log [utl::teeStringEnd]
  return [list $failed $message $log]
}

# Find the nets of the pins that a DRT-1231 line names
proc stranded_nets {text} {
  set block [ord::get_db_block]
  set names {}
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s()]+} $line] {
      set cut [string last / $word]
      if {$cut < 0} {
        continue
      }
      set inst_name [string range $word 0 [expr {$cut - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word [expr {$cut + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $names]
}

set route_started [clock seconds]
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$route_mode eq "incremental"} {
  # Route only the changed nets
  # The routed database keeps the guides of every net, and the detailed router routes each net that has
  # guides, over the wires that it already has. With all 750,081 guides left in place it met 881,645
  # violations at 30% of its first pass, so the guides of every unchanged net are taken up first and kept
  # aside for the nets whose wires are taken up later. Each of the router's first passes still works
  # through the whole block: on run 08's database the first took 52 minutes on 4 threads and 33 GB for
  # 517 changed nets and left 493 violations, and the second went no faster.
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set kept_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {[llength $guides] > 0} {
      dict set kept_guides [$net getName] $guides
      $net clearGuides
    }
  }
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "eco: took up the guides of [dict size $kept_guides] unchanged nets, $guided nets keep guides"

  # Route again after taking up the wires of nets with pins that the router cannot reach
  # The router stops with DRT-1231 on a pin without an access point, also on nets that the ECO did not
  # touch, and routes such nets once their wires are gone.
  for {set attempt 1} {1} {incr attempt} {
    lassign [route_detail] failed message log
    if {!$failed} {
      break
    }
    set stranded [stranded_nets "$log\n$message"]
    if {$attempt == 3 || [llength $stranded] == 0} {
      utl::error FLW 152 "detailed routing of the changed nets failed: $message"
    }
    foreach name $stranded {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $kept_guides $name]} {
        foreach guide [dict get $kept_guides $name] {
          lassign $guide layer via_layer x0 y0 x1 y1
          odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
      }
    }
    puts "eco: DRT-1231 on [llength $stranded] nets [lrange $stranded 0 9], routing again"
  }
} elseif {$route_mode eq "full"} {
  # Route the block again on the repaired placement
  # Every signal wire and guide is taken up and the block is routed from a fresh global route. This is the
  # default, because routing only the changed nets went at about the same pace and was never seen to finish.
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
  }
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  lassign [route_detail] failed message log
  if {$failed} {
    utl::error FLW 152 "detailed routing failed: $message"
  }
} else {
  utl::error FLW 153 "ECO_ROUTE is $route_mode, and must be incremental or full"
}
puts [format "eco: %s routing took %.1f minutes" $route_mode [expr {([clock seconds] - $route_started) / 60.0}]]

# Stop on violations that the router left
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  utl::error FLW 154 "the detailed router reported no violation count"
}
set violations [lindex $counts end]
if {$violations > 0} {
  utl::error FLW 155 "the detailed router left $violations violations, listed in $drc_report"
}
puts "eco: the detailed router left no violation"

filler_placement $::env(FILL_CELLS)
check_placement
set ::supply_check_cells 1
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]

# Write the repaired database, then time it
write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract 6_eco_after
report_figures "after the ECO"
puts [format "eco: the stage took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
