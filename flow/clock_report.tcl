# Clock arrival figures

# Clock arrival at a clock pin in ps
# The late arrival is taken at the slow corner (max), the early one at the fast corner (min).
# Arrivals are read as they stand, so a batch of queries starts with update_arrivals.
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

proc clock_arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_pin_of {inst} {
  return [get_pins -of_objects $inst -filter "is_clock"]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers of each clock, by name of their clock pin
proc registers_by_clock {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match SDF* [get_property [$pin instance] ref_name]]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend found [get_name $clock] $pin
    }
  }
  return $found
}

# Clock pins of the registers that capture from inputs or launch to outputs
# The scan enable reaches every register and is left out.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk ctl_clk scan_en}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $end endpoint] instance]
    if {[string match SDF* [get_property $inst ref_name]]} {
      lappend pins [get_full_name [clock_pin_of $inst]]
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $end startpoint] instance]
    if {[string match SDF* [get_property $inst ref_name]]} {
      lappend pins [get_full_name [clock_pin_of $inst]]
    }
  }
  return [lsort -unique $pins]
}

# Registers at the ends of paths between two clocks
proc crossing_registers {from to} {
  set launch {}
  set capture {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [[get_property $end startpoint] instance]
    if {[string match SDF* [get_property $start ref_name]]} {
      lappend launch [get_full_name [clock_pin_of $start]]
    }
    set finish [[get_property $end endpoint] instance]
    if {[string match SDF* [get_property $finish ref_name]]} {
      lappend capture [get_full_name [clock_pin_of $finish]]
    }
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

# Mean arrival of core_clk minus that of ctl_clk at the crossing registers, in ps, for max and min
proc crossing_offset {} {
  update_arrivals
  lassign [crossing_registers core_clk ctl_clk] core_pins control_pins
  lassign [crossing_registers ctl_clk core_clk] more_control more_core
  set core_pins [lsort -unique [concat $core_pins $more_core]]
  set control_pins [lsort -unique [concat $control_pins $more_control]]
  if {[llength $core_pins] == 0 || [llength $control_pins] == 0} {
    return {{} {}}
  }
  set offsets {}
  foreach min_max {max min} {
    set core [lsearch -all -inline -not [lmap name $core_pins {clock_arrival [get_pins $name] $min_max}] {}]
    set control [lsearch -all -inline -not [lmap name $control_pins {clock_arrival [get_pins $name] $min_max}] {}]
    lappend offsets [expr {[average $core] - [average $control]}]
  }
  return $offsets
}

# Print latency, skew, port registers and crossings at both corners
proc report_clock_arrival {{label ""}} {
  update_arrivals
  set registers [registers_by_clock]
  set ports [port_registers]
  foreach clock [lsort [dict keys $registers]] {
    foreach {min_max corner} {max slow min fast} {
      set arrivals {}
      foreach pin [dict get $registers $clock] {
        set arrival [clock_arrival $pin $min_max]
        if {$arrival ne ""} {
          dict set arrivals [get_full_name $pin] $arrival
        }
      }
      set values [lsort -real [dict values $arrivals]]
      set mean [average $values]
      set worst 0.0
      set worst_pin ""
      foreach name $ports {
        if {[dict exists $arrivals $name] && abs([dict get $arrivals $name] - $mean) > abs($worst)} {
          set worst [expr {[dict get $arrivals $name] - $mean}]
          set worst_pin $name
        }
      }
      puts [format "clock: %s%s at %s: %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, port registers within %.1f ps (%s)" \
        $label $clock $corner [llength $values] $mean [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] $worst $worst_pin]
    }
  }
  lassign [crossing_offset] slow fast
  if {$slow eq ""} {
    puts "clock: ${label}no timed paths between core_clk and ctl_clk registers"
  } else {
    puts [format "clock: %scrossings, core_clk later than ctl_clk by %.1f ps at slow and %.1f ps at fast" $label $slow $fast]
  }
}

# Print each SRAM's clock pin against the core_clk register mean, and the slack of its clock gate's enable
# The gate drives the buffer that drives the macro's clock pin.
proc report_sram_clocks {{label ""}} {
  update_arrivals
  set core [dict get [registers_by_clock] core_clk]
  set means {}
  foreach min_max {max min} {
    dict set means $min_max [average [lsearch -all -inline -not [lmap pin $core {clock_arrival $pin $min_max}] {}]]
  }
  set worst_setup 1e9
  set worst_hold 1e9
  foreach inst [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"] {
    set name [get_full_name $inst]
    set pin [get_pins $name/clk]
    # OpenSTA passes no edge through a gate whose test enable is held at 1, as in shift.
    set late [clock_arrival $pin max]
    set early [clock_arrival $pin min]
    if {$late eq "" || $early eq ""} {
      puts "clock: $label$name/clk has no clock arrival"
      continue
    }
    set slow [expr {$late - [dict get $means max]}]
    set fast [expr {$early - [dict get $means min]}]
    set slew [get_property $pin slew_max]
    set buffer [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]
    set gate [[lindex [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]] \
      -filter "direction == output"] 0] instance]
    if {![string match ICG* [get_property $gate ref_name]]} {
      utl::error FLW 207 "$name/clk is not fed through a clock gate and a buffer"
    }
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    # In shift the test enable holds the gate open, and the enable has no timed path.
    set slacks {}
    foreach {min_max worst} {max worst_setup min worst_hold} {
      set path [lindex [find_timing_paths -to $enable -path_delay $min_max] 0]
      if {$path eq ""} {
        lappend slacks "untimed"
        continue
      }
      set slack [expr {[$path slack] * 1e12}]
      set $worst [expr {min([set $worst], $slack)}]
      lappend slacks [format "%.1f ps" $slack]
    }
    puts [format "clock: %s%s/clk %+.1f ps from the core_clk register mean at slow, %+.1f at fast, slew %s; gate %s (%s) enable setup %s, hold %s" \
      $label $name $slow $fast $slew [get_full_name $gate] [get_property $gate ref_name] {*}$slacks]
  }
  if {$worst_setup < 1e9} {
    puts [format "clock: %sSRAM clock gate enables, worst setup %.1f ps, worst hold %.1f ps" $label $worst_setup $worst_hold]
  } else {
    puts "clock: ${label}SRAM clock gate enables are not timed"
  }
}
