# Register clock pins over the flow's clock slew limit, on a routed or a global route database
# CLOCK_SLEW_STAGE routed reads 6_final.odb with its SPEF; global_route reads 5_1_grt.odb with the global
# route estimate of flow/wire_rc.tcl. With CLOCK_SLEW_SPLIT = 1 the pins over the limit then get split
# buffers and are listed again: on the routed database as in the ECO, placed and estimated from placement but
# not routed; on the global route database as in the global route stage, routed globally again.
# Exits with status 1 where a pin stays over the limit, and 2 where the database or its timing is missing.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_ROOT) flow clock_repairs.tcl]
set stage $::env(CLOCK_SLEW_STAGE)
set results $::env(CLOCK_SLEW_RESULTS)
set limit $::env(CLOCK_SLEW_LIMIT)
if {![dict exists {routed 6_final global_route 5_1_grt} $stage]} {
  puts "clock-slew: unknown stage $stage"
  exit 2
}
set design [dict get {routed 6_final global_route 5_1_grt} $stage]
# The ECO and threshold swap variants keep the constraints of their final database as 6_1_fill.sdc.
set sdc $results/$design.sdc
if {$stage eq "routed" && ![file exists $sdc]} {
  set sdc $results/6_1_fill.sdc
}
foreach file [list $results/$design.odb $sdc] {
  if {![file exists $file]} {
    puts "clock-slew: missing $file"
    exit 2
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$design.odb
read_sdc $sdc
source $::env(SET_RC_TCL)
if {$stage eq "routed"} {
  if {![file exists $results/6_final.spef]} {
    puts "clock-slew: missing $results/6_final.spef"
    exit 2
  }
  read_spef $results/6_final.spef
} else {
  source [file join $::env(FLOW_ROOT) flow wire_rc.tcl]
  estimate_parasitics -global_routing
}

proc report_misses {label} {
  set misses [clock_slew_misses $::limit]
  puts [format "clock-slew: %s, %d register clock pins over %.0f ps at slow" $label [llength $misses] $::limit]
  foreach miss $misses {
    puts [format "clock-slew:   %s %.1f ps" {*}$miss]
  }
  return [llength $misses]
}
set count [report_misses "$stage database"]
if {$count > 0 && [info exists ::env(CLOCK_SLEW_SPLIT)] && $::env(CLOCK_SLEW_SPLIT) eq "1" && $stage eq "global_route"} {
  # The global route stage's own sequence: route globally, split, route the changed nets and estimate them
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route
  source [file join $::env(FLOW_ROOT) flow wire_rc.tcl]
  estimate_parasitics -global_routing
  global_route -start_incremental
  detailed_placement
  set buffers [split_slow_clock_sinks grt_clock_slew $limit]
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "clock-slew: $buffers split buffers"
  set count [report_misses "after the split, routed globally"]
} elseif {$count > 0 && [info exists ::env(CLOCK_SLEW_SPLIT)] && $::env(CLOCK_SLEW_SPLIT) eq "1"} {
  # As in the ECO, the fillers go first, so that the placer finds room for the new buffers.
  remove_fillers
  detailed_placement
  set buffers [split_slow_clock_sinks probe_clock_slew $limit]
  detailed_placement
  # The new nets are not routed: estimate them from placement, and keep the rest as read.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match probe_clock_slew_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          est::estimate_parasitic_net [get_nets [$net getName]]
        }
      }
    }
  }
  sta::delays_invalid
  puts "clock-slew: $buffers split buffers"
  set count [report_misses "after the split, new nets estimated from placement"]
}
exit [expr {$count > 0 ? 1 : 0}]
