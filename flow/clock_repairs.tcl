# Clock repairs after the tree: useful skew and buffers for far clock sinks
# Sourced by the global route stage and by the ECO. Each proc holds the buffers that it adds against repair,
# like the rest of the tree, and returns their number.

proc pin_slack {name min_max} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_$min_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Give registers that miss setup a later clock where the paths that they launch have the time
# The misses left after the tree are multiplier products whose paths on to the accumulators have over 200 ps
# to spare. Each round puts one buffer on the clock pins of such registers, shared by those on one clock net,
# at their centroid. Port and crossing registers keep the mean arrival that the port budgets and the
# crossings count from. setup_margin is in ps. After each round the command given as update brings the
# parasitics up to date, and the whole block is timed again, because arrivals kept from before the new
# buffers read 1.5 ns of false misses.
proc delay_late_registers {prefix setup_margin update} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set fixed {}
  set held [concat [port_registers] {*}[crossing_registers core_clk ctl_clk] {*}[crossing_registers ctl_clk core_clk]]
  foreach name $held {
    dict set fixed $name 1
  }
  set skew_cell BUFx4_ASAP7_75t_L
  set skew_room 45.0
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    # Take the names first, since a later timing query frees the path ends.
    set names {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 \
        -endpoint_path_count 1] {
      lappend names [get_full_name [[get_property $end endpoint] instance]]
    }
    set groups {}
    foreach name [lsort -unique $names] {
      set inst [get_cells $name]
      if {![string match SDF* [get_property $inst ref_name]] || [dict exists $fixed $name/CLK]} {
        continue
      }
      if {[pin_slack $name/QN max] > $skew_room} {
        set clock_net [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]
        dict lappend groups [$clock_net getName] [get_pins $name/CLK]
      }
    }
    if {[dict size $groups] == 0} {
      break
    }
    set added {}
    dict for {net pins} $groups {
      incr count
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x / double($micron) / [llength $pins]}]
        set y [expr {$y + $pin_y / double($micron) / [llength $pins]}]
      }
      insert_buffer -load_pins $pins -buffer_cell $skew_cell -buffer_name ${prefix}_$count \
        -net_name ${prefix}_clock_$count -location [list $x $y]
      set first [lindex $pins 0]
      foreach iterm [[[[sta::sta_to_db_inst [$first instance]] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend added [$iterm getInst]
        }
      }
    }
    global_connect
    foreach buffer $added {
      $buffer setDoNotTouch 1
    }
    eval $update
    sta::delays_invalid
    puts [format "skew: %s round %d delayed %d register groups, setup worst %.1f ps, total %.0f ps" \
      $prefix $round [dict size $groups] [expr {[sta::worst_slack_cmd max] * 1e12}] \
      [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  }
  return $count
}

# Split clock leaf nets that reach far
# The control port's gated tree clocks registers that placement pulled up to 150 um from their leaf buffer,
# which gave 133 ps of clock slew at TT against sign-off's 60 ps. Sinks more than 40 um from their driver
# get a buffer of their own, shared with the far sinks within 30 um of them, three quarters of the way from
# the driver to their centroid. On run 07's global route, all six such groups were port registers of
# ctl_clk, and the worst slew at their clock pins at SS was 146 ps. A BUFx4 at the centroid took it to 59 ps
# but made them 95 ps later than the clock's mean (sign-off allows 5% of the period, 98 ps); a BUFx6f three
# quarters of the way gave 51 ps of slew and 62 ps from the mean, a BUFx12f there 55 and 66, a BUFx12f half
# way 77 and 54. The buffers are held against repair like the rest of the tree. Returns their number.
proc split_far_clock_sinks {prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set added {}
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks $inst
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $micron} {
        lappend far $sink
      }
    }
    while {[llength $far] > 0} {
      lassign [[lindex $far 0] getLocation] seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign [$sink getLocation] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= 30 * $micron} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set x 0.0
      set y 0.0
      foreach sink $group {
        lassign [$sink getLocation] sink_x sink_y
        set x [expr {$x + $sink_x / double($micron) / [llength $group]}]
        set y [expr {$y + $sink_y / double($micron) / [llength $group]}]
      }
      set x [expr {$driver_x / double($micron) + 0.75 * ($x - $driver_x / double($micron))}]
      set y [expr {$driver_y / double($micron) + 0.75 * ($y - $driver_y / double($micron))}]
      incr count
      set pins [lmap sink $group {get_pins [string map {\\ {}} [$sink getName]]/CLK}]
      insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name ${prefix}_$count \
        -net_name ${prefix}_net_$count -location [list $x $y]
      set new_net [[[lindex $group 0] findITerm CLK] getNet]
      $new_net setSigType CLOCK
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend added [$iterm getInst]
        }
      }
    }
  }
  # Connect the new buffers' supply pins ahead of holding them, since global_connect passes over held cells
  global_connect
  foreach buffer $added {
    $buffer setDoNotTouch 1
  }
  sta::delays_invalid
  return $count
}

# Register clock pins over the flow's clock slew limit
# Sign-off limits clock slew to 60 ps at TT, a corner that the flow does not load. On run 20's routed block
# the one pin over it read 61.9 ps at TT and 69.2 ps at SS, so the flow holds clock pins to CLOCK_SLEW_LIMIT
# (ps) at its slow corner, which leaves about 6 ps at TT. The timer gives slews in ps. Returns the pins as a
# list of {pin slew}.
proc clock_slew_misses {limit} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/CLK]
    if {$pin eq ""} {
      utl::error FLW 170 "no timing pin for [$inst getName]/CLK"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      utl::error FLW 171 "no slew at [get_full_name $pin]"
    }
    if {$slew > $limit} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return $misses
}

# Give the clock pins over the limit a buffer of their own, one for each clock net, three quarters of the way
# from the net's driver to their centroid, as for far sinks. Returns the number of buffers.
proc split_slow_clock_sinks {prefix limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set groups {}
  foreach miss [clock_slew_misses $limit] {
    lassign $miss name slew
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    puts [format "clock: %s slew %.1f ps over the %.0f ps limit at slow" $name $slew $limit]
  }
  set count 0
  set added {}
  dict for {net sinks} $groups {
    set driver ""
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 172 "clock net $net has no driver"
    }
    lassign [$driver getLocation] driver_x driver_y
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set x [expr {$x + $sink_x / double($micron) / [llength $sinks]}]
      set y [expr {$y + $sink_y / double($micron) / [llength $sinks]}]
    }
    set x [expr {$driver_x / double($micron) + 0.75 * ($x - $driver_x / double($micron))}]
    set y [expr {$driver_y / double($micron) + 0.75 * ($y - $driver_y / double($micron))}]
    incr count
    set pins [lmap sink $sinks {get_pins [string map {\\ {}} [$sink getName]]/CLK}]
    insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name ${prefix}_$count \
      -net_name ${prefix}_net_$count -location [list $x $y]
    set new_net [[[lindex $sinks 0] findITerm CLK] getNet]
    $new_net setSigType CLOCK
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend added [$iterm getInst]
      }
    }
  }
  global_connect
  foreach buffer $added {
    $buffer setDoNotTouch 1
  }
  sta::delays_invalid
  return $count
}
