# After the clock tree

source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the buffers that drive the leaf nets of a clock's register tree
# A leaf net is reached from the port through tree buffers alone, not through a clock gate, and clocks flip-flops.
proc leaf_buffers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend further $output
        foreach load [$output getITerms] {
          if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
            lappend found $inst
            break
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

# Hang each SRAM clock pin on the register tree
# The pin's 25 fF would slow a whole leaf net, so each macro gets a branch of its own that stands in for the
# last two levels of the tree: its clock gate beside the buffer that feeds the nearest leaf buffer, and a
# buffer beside the SRAM. The gate is sized up from the RTL's ICGx1 to drive the wire to the macro.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net must not share its name with an instance, or SPEF readers take its nodes for that instance's pins.
proc add_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

set leaves [leaf_buffers clk]
set sram_buffer BUFx8_ASAP7_75t_L
set sram_gate ICGx4_ASAP7_75t_L
dict for {name clock_net} $::sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set branch [driver_of [[$nearest findITerm A] getNet]]
  if {$branch eq ""} {
    utl::error FLW 204 "the leaf buffer [$nearest getName] hangs on the port, with no branch above it"
  }
  set feed [[$branch findITerm A] getNet]
  set stem [string map {. _} $name]

  # Put the gate beside the branch buffer, on the branch's input net
  set gate [$block findInst [dict get $::sram_gates $name]]
  $gate swapMaster [[ord::get_db] findMaster $sram_gate]
  lassign [$branch getLocation] branch_x branch_y
  $gate setLocation [expr {round($branch_x)}] [expr {round($branch_y + 0.27 * $micron)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK

  # Put the last buffer just outside the SRAM's 2 um keep-out, on the side of its pins
  set box [$sram getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $pin connect [add_clock_buffer ${stem}_clock $sram_buffer $gated [expr {$pin_x + $side * 3.0 * $micron}] $pin_y]
  puts [format "clock: %s/clk fed from %s through the gate %s and a buffer, the nearest leaf buffer %s %.1f um away" \
    $name [$feed getName] [$gate getName] [$nearest getName] [expr {$nearest_distance / $micron}]]
}
estimate_parasitics -placement
report_sram_clocks "as built, "

# Bring the logic clock gates' branches to the free-running registers
set ::delay_cell BUFx4_ASAP7_75t_L
source [file join $::env(FLOW_ROOT) flow gate_balance.tcl]

# Delay the control clock to the core clock at the crossing registers
# Both trees start at their ports, so buffers at the root of the smaller control tree move all of it.
set ::delay_cell BUFx4_ASAP7_75t_L
set ::port [$block findBTerm ctl_clk]
set box [$::port getBBox]
set ::port_x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
set ::port_y [expr {[$box yMin] / $micron - 2.0}]
proc delay_control_clock {count} {
  for {set i 0} {$i < $count} {incr i} {
    incr ::delay_buffers
    insert_buffer -net [[$::port getNet] getName] -buffer_cell $::delay_cell -location [list $::port_x $::port_y] \
      -buffer_name ctl_clk_delay_$::delay_buffers
  }
  estimate_parasitics -placement
  lassign [crossing_offset] ::late_slow ::late_fast
  puts [format "clock: %d delay buffers on ctl_clk, core_clk later by %.1f ps at slow and %.1f ps at fast" \
    $::delay_buffers $::late_slow $::late_fast]
}
set ::delay_buffers 0
lassign [crossing_offset] ::late_slow ::late_fast
if {$::late_slow eq ""} {
  utl::error FLW 205 "no timed paths between core_clk and ctl_clk registers to balance the trees at"
}
puts [format "clock: at the crossing registers core_clk is later than ctl_clk by %.1f ps at slow and %.1f ps at fast" \
  $::late_slow $::late_fast]
# The first buffer takes the port's long wire off its weak driver and can make the tree earlier, so the delay
# of one buffer is measured each round, and once it is known all but one of the buffers still needed go in at once.
set step 0.0
while {$::late_slow > $step / 2 && $::late_fast > 0} {
  set before $::late_slow
  set count [expr {$step > 0 ? max(1, int($::late_slow / $step) - 1) : 1}]
  delay_control_clock $count
  set step [expr {($before - $::late_slow) / $count}]
  if {$::delay_buffers > 30} {
    utl::error FLW 203 "ctl_clk is still $::late_slow ps early after $::delay_buffers delay buffers"
  }
}

# Bring early port registers to their clock's mean arrival
# Sign-off holds the registers at the ports within 30 ps of the mean. One that arrives earlier than half a
# buffer's delay gets a buffer of its own on its clock pin, shared with the early port registers beside it.
set early_limit 12.0
update_arrivals
set registers [registers_by_clock]
set port_pins [port_registers]
set pulled 0
foreach clock {core_clk ctl_clk} {
  set arrivals {}
  foreach pin [dict get $registers $clock] {
    dict set arrivals [get_full_name $pin] [clock_arrival $pin max]
  }
  set mean [average [dict values $arrivals]]
  set early {}
  foreach name $port_pins {
    if {[dict exists $arrivals $name] && [dict get $arrivals $name] - $mean < -$early_limit} {
      set pin [get_pins $name]
      set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
      dict lappend early [$net getName] $pin
    }
  }
  dict for {net pins} $early {
    set driver [driver_of [$block findNet $net]]
    if {$driver eq ""} {
      continue
    }
    incr pulled
    lassign [$driver getLocation] x y
    insert_buffer -load_pins $pins -buffer_cell $::delay_cell -buffer_name clock_port_$pulled \
      -location [list [expr {$x / $micron}] [expr {$y / $micron + 0.27}]]
  }
}
if {$pulled > 0} {
  estimate_parasitics -placement
}
puts "clock: $pulled buffers for early port registers"

# Keep timing repair off the tree's buffers and inverters
# Repair swapped tree buffers to SLVT, which moved whole branches against the rest. The clock gates stay free,
# because repair stops with RSZ-3006 where it must buffer the enable of a held gate.
proc clock_network {port} {
  set cells {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          continue
        }
        if {![string match ICG* $master]} {
          lappend cells $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return $cells
}
# Connect the supply pins of the tree first: global_connect passes over cells held dont_touch.
global_connect
set held 0
foreach port {clk ctl_clk} {
  foreach inst [clock_network $port] {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "clock: $held clock buffers and inverters held against repair"

# Time the tree from here on
# The port budgets follow the mean arrival of each clock, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
report_clock_arrival "before repair, "
report_slvt "before repair"
puts [format "timing: hold before repair, worst %.1f ps, total %.0f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Repair slew, capacitance and fanout on the data nets
repair_design

# Repair setup with LVT cells, then with SLVT where that is not enough
# Gate cloning stays off, because a cloned clock gate hangs off the built tree and its enable went unrepaired.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_gate_cloning -sequence "unbuffer,sizeup,swap,buffer,split"
report_slvt "after LVT setup repair"
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  report_slvt "after SLVT setup repair"
}

# Give the registers that still miss setup a later clock where the paths they launch have the time
source [file join $::env(FLOW_ROOT) flow useful_skew.tcl]
if {$::skew_buffers > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  report_slvt "after useful skew"
}

# Repair hold with LVT buffers
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
cap_slvt $::env(SLVT_SHARE_LIMIT)

# Legalize the new cells and check their supply pins
detailed_placement
check_placement
set ::supply_check_cells 1
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]
estimate_parasitics -placement
report_clock_arrival
report_slvt "after repair"
puts [format "timing: after repair, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
