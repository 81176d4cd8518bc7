# After global route

source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]

source [file join $::env(FLOW_ROOT) flow clock_repairs.tcl]

# Clock and timing repairs on the global route's parasitics, ahead of detailed routing
# Run 07's routed block missed setup by 37.4 ps at SS on multiplier products, clock slew by 73 ps at TT on
# control registers far from their leaf buffer, scan enable slew by 0.07 ns and hold by 3.9 ps at FF. The
# ECO repaired them on the routed block, but then had to route the whole block again. Each new buffer is
# routed globally at once, so that the next round is timed with its wires.
proc reroute_changed {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set setup_margin $::env(GRT_SETUP_MARGIN)
set hold_margin $::env(GRT_HOLD_MARGIN)
set sram_hold_margin $::env(GRT_SRAM_HOLD_MARGIN)
estimate_parasitics -global_routing
puts [format "timing: global route before the clock repairs, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
# The placer is run once ahead of the new buffers, whose legal places insert_buffer asks it for: without
# that, insert_buffer stopped with a floating point exception in a session that had not placed.
global_route -start_incremental
detailed_placement
set skew_buffers [delay_late_registers grt_skew $setup_margin reroute_changed]
set split_buffers [split_far_clock_sinks grt_clock_split]
reroute_changed
set slew_buffers [split_slow_clock_sinks grt_clock_slew $::env(CLOCK_SLEW_LIMIT)]
reroute_changed
puts "timing: $skew_buffers useful skew buffers, $split_buffers buffers for far clock sinks, $slew_buffers for clock\
  pins over $::env(CLOCK_SLEW_LIMIT) ps of slew at slow"

# Slew and capacitance, setup with LVT sizing, then hold with LVT buffers
# At a margin of 5%, repair found 2 slew misses on run 07's routed parasitics where sign-off found 26 scan
# enable pins at up to 0.37 ns against 0.32 ns; a margin of 20% aims under 0.26 ns.
repair_design -slew_margin 20 -cap_margin 5
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_gate_cloning -sequence sizeup
}
# The SRAM inputs get the larger margin through a hold uncertainty on the SRAM clock pins, taken off after
# the repair. A pin's uncertainty replaces its clock's, so the clock's is measured first at the SRAM inputs
# and the difference of the margins is added to it. Hold repair keeps the setup margin, so that the routed
# database keeps setup.
set sram_cells [get_cells -filter "ref_name == fakeram_256x128"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == clk"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"]
if {[llength $sram_clock_pins] != 10} {
  utl::error FLW 160 "found [llength $sram_clock_pins] SRAM clock pins, expected 10"
}
proc sram_hold_slack {inputs} {
  set path [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1] 0]
  return [get_property $path slack]
}
set slack_with_clock [sram_hold_slack $sram_inputs]
set_clock_uncertainty -hold 0 $sram_clock_pins
set clock_uncertainty [expr {[sram_hold_slack $sram_inputs] - $slack_with_clock}]
set_clock_uncertainty -hold [expr {$clock_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
set extra [expr {$slack_with_clock - [sram_hold_slack $sram_inputs]}]
if {abs($extra - ($sram_hold_margin - $hold_margin)) > 0.01} {
  utl::error FLW 161 "the SRAM inputs' hold slack moved by $extra ps, not by [expr {$sram_hold_margin - $hold_margin}]"
}
puts [format "timing: SRAM inputs' hold uncertainty %.1f ps, %.1f ps over their clock's" \
  [expr {$clock_uncertainty + $extra}] $extra]
# In run 14 one call stopped with RSZ-0064 at 1.9 ps on core_rst_n_q, a register behind the rst_n port,
# after 110 buffers for 4,616 endpoints; a second call on the saved database fixed it with one buffer.
# The repair is therefore called again, up to three times, while hold stays under the margin and improves.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
set previous {}
for {set call 1} {$call <= 3} {incr call} {
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$worst >= $hold_margin || ($previous ne "" && $worst <= $previous)} {
    break
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  puts [format "timing: hold repair call %d at global route, worst %.1f ps" $call [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set previous $worst
}

# Mend the endpoints that repair leaves under the margin with a buffer at the endpoint's pin
# In run 17 the first call left core_rst_n_q, behind the rst_n port, at 1.9 ps and the second call in the
# same session inserted nothing (RSZ-0064), so the routed block came to the ECO under its 5 ps and the
# ECO routed the whole block again. Each round buffers every endpoint still under the margin, routes the
# new nets and times them again, and stops once none is left or a round improves nothing.
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set mended 0
set previous {}
for {set round 1} {$round <= 3} {incr round} {
  # Take the names at once: a path end is not valid once the timer updates or the netlist changes.
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  set found [lmap end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.05}] -group_path_count 20 \
    -endpoint_path_count 1] {list [get_full_name [get_property $end endpoint]] [get_property $end slack]}]
  if {[llength $found] == 0 || ($previous ne "" && $worst <= $previous)} {
    break
  }
  foreach item $found {
    lassign $item name slack
    # Put the buffer beside the pin: an SRAM input's cell origin lies inside the macro.
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr mended
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name hold_mend_$mended \
      -net_name hold_mend_net_$mended -location [list [expr {$x / $micron}] [expr {$y / $micron + 0.27}]]
    puts [format "timing: hold at %s %.1f ps, under the %.0f ps margin, buffered as hold_mend_%d" \
      $name $slack $hold_margin $mended]
  }
  reroute_changed
  set previous $worst
}
puts [format "timing: %d hold mend buffers, hold worst %.1f ps, setup worst %.1f ps" $mended \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
puts [format "timing: hold repair at global route, worst %.1f ps with %.0f ps more at the SRAM inputs" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {$sram_hold_margin - $hold_margin}]]
unset_clock_uncertainty -hold $sram_clock_pins

# Bring the SLVT share within the cap after the repairs, legalize and route the changed nets
cap_slvt $::env(SLVT_SHARE_LIMIT)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Connect and check the supply pins of the cells that repair added
set ::supply_check_cells 1
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]

# Report the figures at global route
report_clock_arrival
report_sram_clocks
report_slvt "global route"
puts [format "timing: global route, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
