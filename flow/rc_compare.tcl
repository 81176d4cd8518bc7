# Global route parasitics against the routed extraction

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
set stage $::env(RC_COMPARE_STAGE)
set results $::env(RC_COMPARE_RESULTS)
set out $::env(RC_COMPARE_DIR)
set path_count 200

# Read the libraries, the database and its constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design [dict get {routed 6_final global_route 5_1_grt} $stage]
puts "rc-compare: reading $results/$design.odb"
read_db $results/$design.odb
read_sdc $results/$design.sdc
source $::env(SET_RC_TCL)

# Write the worst slack and every register's clock arrival
# A slack update or a later find_timing_paths frees the path ends already found, so the slack and clock
# arrivals are written first and each path is written as soon as it is found.
proc write_clocks {folder} {
  file mkdir $folder
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set channel [open $folder/summary.txt w]
  puts $channel [format "wns %.3f" $wns]
  close $channel
  puts [format "rc-compare: %s, setup worst %.1f ps" [file tail $folder] $wns]

  update_arrivals
  set channel [open $folder/clock.txt w]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin max]
    if {$arrival ne ""} {
      set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
      puts $channel [format "%s %s %.3f" [get_full_name $pin] $clocks $arrival]
    }
  }
  close $channel
}

# Write one path with its points
proc write_path {channel index end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $channel [format "path %d %s %s slack %.3f arrival %.3f launch %s capture %s" $index \
    [get_full_name $start] [get_full_name $finish] [get_property $end slack] \
    [expr {[$end data_arrival_time] * 1e12}] [instance_clock_arrival $start] [instance_clock_arrival $finish]]
  foreach point [get_property $end points] {
    puts $channel [format "point %s %.3f" [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
}

# Clock arrival at the register or macro that holds a path's start or end, or - at a port
proc instance_clock_arrival {pin} {
  if {[get_pins -quiet [get_full_name $pin]] eq ""} {
    return -
  }
  foreach clock_pin [clock_pin_of [$pin instance]] {
    set arrival [clock_arrival $clock_pin max]
    if {$arrival ne ""} {
      return [format %.3f $arrival]
    }
  }
  return -
}

# Write the hold slack of every endpoint under 30 ps at the fast corner
proc write_hold {folder} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 30 -sort_by_slack]
  set channel [open $folder/hold.txt w]
  foreach end $ends {
    puts $channel [format "hold %s %s %.3f" [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  }
  close $channel
  puts "rc-compare: [file tail $folder], [llength $ends] hold endpoints under 30 ps at the fast corner"
}

# Time the routed block on its extraction and take its worst endpoints at the slow corner
if {$stage eq "routed"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
  }
  report_parasitic_annotation
  write_clocks $out/routed
  write_hold $out/routed
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack]
  set channel [open $out/routed/paths.txt w]
  set index 0
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    write_path $channel [incr index] $end
  }
  close $channel
  puts "rc-compare: routed, $index paths written"
  exit
}

# Find a pin, else a port
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  return [expr {$pin eq "" ? [get_ports $name] : $pin}]
}

# Read back the routed paths as lists of pins
set channel [open $out/routed/paths.txt]
set paths {}
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    path {lappend paths {}}
    point {lset paths end [concat [lindex $paths end] [list [lindex $line 1]]]}
    default {error "rc-compare: unparsed line in $out/routed/paths.txt: $line"}
  }
}
close $channel
puts "rc-compare: [llength $paths] routed paths to time again"

# Estimate the global route parasitics with the platform's values, then with the flow's own
foreach {values wire_file} [list platform {} wire_rc [file join $::env(FLOW_ROOT) flow wire_rc.tcl]] {
  if {$wire_file ne ""} {
    puts "rc-compare: reading $wire_file"
    source $wire_file
  }
  estimate_parasitics -global_routing -spef_file $out/$values.spef
  report_parasitic_annotation

  # Time each routed path again through the same pins
  # The first load of the start is left out, since the pins that follow fix the path.
  write_clocks $out/$values
  write_hold $out/$values
  set channel [open $out/$values/paths.txt w]
  set index 0
  foreach pins $paths {
    set through [concat {*}[lmap pin [lrange $pins 2 end-1] {list -through [get_pins $pin]}]]
    set end [find_timing_paths -path_delay max -scenes slow -from [pin_or_port [lindex $pins 0]] {*}$through \
      -to [pin_or_port [lindex $pins end]] -group_path_count 1]
    if {$end eq ""} {
      error "rc-compare: no path from [lindex $pins 0] to [lindex $pins end] with the $values values"
    }
    write_path $channel [incr index] [lindex $end 0]
  }
  close $channel
  puts "rc-compare: $values, $index paths written"
}
