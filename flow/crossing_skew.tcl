# Setup and hold slack of the paths between core_clk and ctl_clk at one corner, on the final database with
# sign-off's parasitics of that corner, and the skew between the clk and ctl_clk pins that the top may leave.
# Exits with status 2 where an input or a path is missing, and 1 where the corner leaves no skew.

source $::env(SCRIPTS_DIR)/load.tcl
set crossing_corner $::env(CROSSING_CORNER)
set crossing_results $::env(CROSSING_RESULTS)
set crossing_spef $::env(CROSSING_SPEF)
foreach file [list $crossing_results/6_final.odb $crossing_spef $::env(CROSSING_SDC)] {
  if {![file exists $file]} {
    puts "crossing-skew: missing $file"
    exit 2
  }
}

# Read only this corner, as sign-off does (the platform's Liberty script unsets the name corner)
set ::env(CORNERS) $crossing_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $crossing_results/6_final.odb
set ::clock_tree_built 1
read_spef $crossing_spef
source $::env(CROSSING_SDC)
# An SDC that asks for an arrival keeps the reduced net models; read the parasitics again after it
read_spef $crossing_spef

# Worst slack of one direction, in ps
proc worst_slack {corner from to path_delay} {
  set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $path_delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "crossing-skew: $corner, no $check path from $from to $to"
    exit 2
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  puts [format "crossing-skew: %s, %s to %s, %s slack %.1f ps at %s" $corner $from $to $check $slack \
    [get_full_name [$path pin]]]
  return $slack
}

set core_setup [worst_slack $crossing_corner core_clk ctl_clk max]
set core_hold [worst_slack $crossing_corner core_clk ctl_clk min]
set control_setup [worst_slack $crossing_corner ctl_clk core_clk max]
set control_hold [worst_slack $crossing_corner ctl_clk core_clk min]

# A later ctl_clk pin adds to the setup slack from core_clk to ctl_clk and to the hold slack from ctl_clk to
# core_clk, and takes as much from the other two.
set lag [expr {min($core_hold, $control_setup)}]
set lead [expr {min($core_setup, $control_hold)}]
puts [format "crossing-skew: %s, ctl_clk may arrive up to %.1f ps after clk and up to %.1f ps before it" \
  $crossing_corner $lag $lead]
if {$lag < 0 || $lead < 0} {
  puts "crossing-skew: $crossing_corner leaves no skew"
  exit 1
}
