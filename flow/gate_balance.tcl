# Bring each logic clock gate's branch to the mean arrival of the free-running registers
# The tree builder balances a gated branch against the free-running registers only coarsely: in run 22 the
# canceller's branch reached its registers 45 ps before the register tree, and the products it captures from
# that tree missed setup by as much. Buffers ahead of a gate's clock pin move the gate and its whole branch.
# Sourced after the SRAM clock pins are hung on the tree; the SRAM gates are left alone.

# Clock pins of the scan flip-flops behind a net, through tree buffers and inverters but not through a gate
proc branch_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          lappend found [get_pins [$inst getName]/CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

proc mean_arrival {pins min_max} {
  return [average [lsearch -all -inline -not [lmap pin $pins {clock_arrival $pin $min_max}] {}]]
}

set sram_gate_names [dict values $::sram_gates]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names} {
    set output [[$inst findITerm GCLK] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$output eq "NULL" || $clock_net eq "NULL"} {
      utl::error FLW 208 "the clock gate [$inst getName] is not connected"
    }
    dict set gates [$inst getName] [branch_registers $output]
  }
}
update_arrivals
set gated_pins [concat {*}[dict values $gates]]
set gated_names [lmap pin $gated_pins {get_full_name $pin}]
set free_pins {}
foreach pin [dict get [registers_by_clock] core_clk] {
  if {[get_full_name $pin] ni $gated_names} {
    lappend free_pins $pin
  }
}
set free_mean [mean_arrival $free_pins max]
puts [format "clock: %d free-running core_clk registers, mean %.1f ps at slow" [llength $free_pins] $free_mean]

# A buffer goes in only where the branch is earlier than half a buffer's delay. The first is taken at the
# 25.6 ps that one delay buffer on ctl_clk measured in run 22's tree, and each later one at the step just seen.
set ::gate_delay_step 25.6
set balance_buffers 0
dict for {name pins} $gates {
  if {[llength $pins] == 0} {
    puts "clock: the clock gate $name clocks no flip-flops"
    continue
  }
  set gate [$block findInst $name]
  set gate_pin [get_pins $name/CLK]
  if {[lsearch -exact [get_property $gate_pin clocks] [get_clocks core_clk]] < 0} {
    puts "clock: the clock gate $name is not on core_clk, left alone"
    continue
  }
  set early [expr {$free_mean - [mean_arrival $pins max]}]
  puts [format "clock: gate %s, %d registers, %.1f ps before the free-running mean at slow" $name [llength $pins] $early]
  set step $::gate_delay_step
  set added 0
  while {$early > $step / 2} {
    if {$added >= 8} {
      utl::error FLW 209 "the branch of $name is still $early ps early after $added buffers"
    }
    incr added
    incr balance_buffers
    lassign [$gate getLocation] x y
    insert_buffer -load_pins [list $gate_pin] -buffer_cell $::delay_cell -buffer_name gate_delay_$balance_buffers \
      -location [list [expr {$x / $micron}] [expr {$y / $micron + 0.27}]]
    estimate_parasitics -placement
    update_arrivals
    set before $early
    set early [expr {[mean_arrival $free_pins max] - [mean_arrival $pins max]}]
    set step [expr {$before - $early}]
    puts [format "clock: gate %s, %d buffers ahead of its clock pin, %.1f ps before the free-running mean" $name $added $early]
    if {$step <= 0} {
      puts "clock: gate $name, the last buffer did not delay its branch"
      break
    }
  }
}
puts "clock: $balance_buffers buffers ahead of logic clock gates"
