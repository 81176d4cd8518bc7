# Useful skew

# Each round puts one more buffer on the clock net of every group of registers that misses setup while the
# paths it launches have the time to spare. Port and crossing registers keep their place at the mean arrival.
# The buffers are held against repair like the rest of the tree.
source [file join $::env(FLOW_ROOT) flow clock_report.tcl]

proc slack_of {inst pins} {
  set worst 1e9
  foreach name $pins {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin ne ""} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set skew_cell BUFx4_ASAP7_75t_L
set skew_margin 20.0
set skew_rounds 6
set fixed {}
foreach name [concat [port_registers] {*}[crossing_registers core_clk ctl_clk] {*}[crossing_registers ctl_clk core_clk]] {
  dict set fixed $name 1
}
set ::skew_buffers 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
  update_arrivals
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }

  # Find the groups to delay
  set delayed {}
  dict for {net registers} $groups {
    set arriving 1e9
    set leaving 1e9
    set movable 1
    if {[clock_driver [$block findNet $net]] eq ""} {
      continue
    }
    # The database escapes brackets in instance names, and the timer's names do not.
    foreach inst $registers {
      if {[dict exists $fixed [string map {\\ {}} [$inst getName]]/CLK]} {
        set movable 0
        break
      }
      set arriving [expr {min($arriving, [slack_of $inst {D SI}])}]
      set leaving [expr {min($leaving, [slack_of $inst QN])}]
    }
    if {$movable && $arriving < 0 && $leaving > $skew_margin - $arriving} {
      lappend delayed $net
    }
  }
  if {[llength $delayed] == 0} {
    break
  }

  # Put a buffer between each group and its clock net
  # Other loads of the net, such as the next level of the tree, stay where they are.
  set added {}
  foreach net $delayed {
    incr ::skew_buffers
    set driver [clock_driver [$block findNet $net]]
    lassign [$driver getLocation] x y
    set pins [lmap inst [dict get $groups $net] {get_pins [$inst getName]/CLK}]
    insert_buffer -load_pins $pins -buffer_cell $skew_cell -buffer_name clock_skew_$::skew_buffers \
      -location [list [expr {$x / $micron}] [expr {$y / $micron + 0.27}]]
    lappend added [clock_driver [[[lindex [dict get $groups $net] 0] findITerm CLK] getNet]]
  }

  # Connect the new buffers' supply pins ahead of holding them, since global_connect passes over held cells
  global_connect
  foreach buffer $added {
    $buffer setDoNotTouch 1
  }
  estimate_parasitics -placement
  puts [format "skew: round %d delayed %d register groups, setup worst %.1f ps, total %.0f ps" $round \
    [llength $delayed] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}
puts "skew: $::skew_buffers buffers"
