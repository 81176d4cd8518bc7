# Threshold swap on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]
set started [clock seconds]

# Read the ECO database with its extraction in both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIM_SOURCE)/6_final.odb
set block [ord::get_db_block]
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TRIM_SOURCE)/6_final.spef
  }
}
read_parasitics
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
read_parasitics

proc report_trim {step} {
  report_slvt $step
  puts [format "trim: %s, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps" $step \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}
report_trim "routed ECO database"

# Swap LVT logic cells on paths under the margin to their SLVT twins
# An SLVT cell has its LVT twin's footprint and pins, so the wires stay as routed and only the GDS changes.
# Flip-flops, clock cells and held cells keep their threshold, so the clock arrivals do not move.
# find_timing_paths takes the constraints' unit (ps); the sta:: slack queries give seconds.
set margin $::env(TRIM_SETUP_MARGIN)
set hold_keep [expr {$::env(ECO_HOLD_KEEP) * 1e-12}]
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  set chosen {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $chosen $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $master] || [[$inst getMaster] isSequential] ||
          [regexp {^(ICG|DHL|DLL)} $master]} {
        continue
      }
      set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
      if {$twin ne "NULL"} {
        dict set chosen [$inst getName] [list $inst $master $twin]
      }
    }
  }
  if {[llength $paths] == 0 || [dict size $chosen] == 0} {
    break
  }

  # Keep each swap that leaves hold at its keep threshold
  set kept 0
  foreach {name entry} $chosen {
    lassign $entry inst master twin
    set before [sta::worst_slack_cmd min]
    $inst swapMaster $twin
    set after [sta::worst_slack_cmd min]
    if {$after < $hold_keep && $after < $before} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
      dict set swapped $name $master
      incr kept
    }
  }
  report_trim [format "round %d, %d paths under %.0f ps, %d cells to SLVT" $round [llength $paths] \
    $margin $kept]
  if {$kept == 0} {
    break
  }
}
puts "trim: [dict size $swapped] cells to SLVT [lrange [dict keys $swapped] 0 9]"
if {[sta::worst_slack_cmd max] < 0} {
  puts "trim: setup still misses after the swaps"
}

# Hold the share of SLVT cells within the cap
lassign [slvt_count] slvt cells
if {100.0 * $slvt / $cells > $::env(SLVT_SHARE_LIMIT)} {
  utl::error FLW 161 "the swaps took SLVT to $slvt of $cells cells, over $::env(SLVT_SHARE_LIMIT)%"
}

# Swap LVT logic cells with setup slack to spare to their RVT twins, for power
# An RVT cell has its LVT twin's footprint and pins, so the wires stay as routed, and the kit's typical
# Liberty gives it 20 to 50% less internal energy. It is slower, so a cell is swapped only where the worst
# setup path through its output has TRIM_RVT_SLACK to spare, and the swapped cells on any path that then
# falls under TRIM_RVT_FLOOR go back to LVT. A slower data cell only adds to hold. Clock cells, flip-flops
# and held cells keep their threshold. The ECO database has no RVT library, so its LEF is read here.
set rvt_library asap7sc7p5t_28_R_1x_220121a
if {[[ord::get_db] findLib $rvt_library] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/$rvt_library.lef
}
set rvt_slack $::env(TRIM_RVT_SLACK)
set rvt_floor $::env(TRIM_RVT_FLOOR)
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
set to_rvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name] || [$master isSequential] || [$inst isDoNotTouch] ||
      [regexp {^(ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _R]]
  if {$twin eq "NULL"} {
    continue
  }
  # Every output must drive a data net whose worst setup path has the slack to spare; a clock net has
  # no setup path through it, and its slack reads as infinite.
  set spare 1
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set spare 0
      break
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6 || $slack < $rvt_slack} {
      set spare 0
      break
    }
  }
  if {$spare && $outputs > 0} {
    dict set to_rvt [$inst getName] [list $inst $master $twin]
  }
}
foreach {name entry} $to_rvt {
  lassign $entry inst master twin
  $inst swapMaster $twin
}
report_trim [format "%d cells with %.0f ps to spare to RVT" [dict size $to_rvt] $rvt_slack]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $rvt_floor]
  set back 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_full_name [get_cells -of_objects $pin]} name] || ![dict exists $to_rvt $name]} {
        continue
      }
      lassign [dict get $to_rvt $name] inst master twin
      $inst swapMaster $master
      dict unset to_rvt $name
      incr back
    }
  }
  report_trim [format "RVT round %d, %d paths under %.0f ps, %d cells back to LVT" $round [llength $paths] \
    $rvt_floor $back]
  if {$back == 0} {
    break
  }
}
# A weaker driver can break a slew or capacitance limit: the driver of each net that the report lists goes
# back to LVT, and if limits are still broken after that, every cell does.
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
proc limits_broken {slew capacitance} {
  expr {[sta::max_slew_violation_count] > $slew || [sta::max_capacitance_violation_count] > $capacitance}
}
for {set round 1} {$round <= 5 && [limits_broken $slew_before $capacitance_before]} {incr round} {
  set back 0
  foreach name [limit_violators] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set inst_name [[$driver getInst] getName]
      if {[$driver isOutputSignal] && [dict exists $to_rvt $inst_name]} {
        lassign [dict get $to_rvt $inst_name] inst master twin
        $inst swapMaster $master
        dict unset to_rvt $inst_name
        incr back
      }
    }
  }
  report_trim [format "limit round %d, %d slew and %d capacitance violations, %d drivers back to LVT" $round \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $back]
  if {$back == 0} {
    break
  }
}
if {[limits_broken $slew_before $capacitance_before]} {
  puts "trim: the RVT swaps broke [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance limits, against $slew_before and $capacitance_before;\
    every cell goes back to LVT"
  foreach {name entry} $to_rvt {
    lassign $entry inst master twin
    $inst swapMaster $master
  }
  set to_rvt {}
  report_trim "RVT swaps undone"
}
puts "trim: [dict size $to_rvt] cells to RVT [lrange [dict keys $to_rvt] 0 9]"

# Write the database for the final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "trim: the stage took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
