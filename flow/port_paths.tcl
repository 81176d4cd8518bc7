# Paths from ports to macro pins and to ports

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_PATHS_ODB)
puts "port-paths: reading $::env(PORT_PATHS_ODB)"
set ::clock_tree_built 0

# Collect the macros' input pins
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set macro_pins [get_pins -of_objects $macros -filter "direction == input && name != clk"]
puts "port-paths: [llength $macros] macros"
puts "port-paths: [llength $macro_pins] macro input pins besides the clock"
if {[llength $macro_pins] == 0} {
  puts "port-paths: FAIL no macro pins found"
  exit 1
}

# Trace each mode from every data input
set found 0
foreach mode {func shift} {
  source [file join $::env(FLOW_ROOT) constraints $mode.sdc]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_property $port name] ni {clk ctl_clk}} {
      lappend inputs $port
    }
  }
  foreach {kind targets} [list macro $macro_pins port [get_ports -filter "direction == output"]] {
    set paths [find_timing_paths -from $inputs -to $targets -path_delay max -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      puts [format "port-paths: %s, port to %s: %s to %s" $mode $kind \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts "port-paths: $mode, [llength $paths] paths from [llength $inputs] input ports to the ${kind}s"
    incr found [llength $paths]
  }
}

# Judge
if {$found > 0} {
  puts "port-paths: FAIL $found paths from a port to a macro pin or a port"
  exit 1
}
puts "port-paths: PASS no path from a port to a macro pin or a port in either mode"
