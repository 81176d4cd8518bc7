# Floorplan and scan check

set failures 0
proc judge {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# Targets
set target_utilization 49.0
set utilization_tolerance 1.0
set target_aspect 2.0
# The outline frozen at RTL b20ddad (run 08), in um
set frozen_die {0.0 0.0 324.0 162.0}
set aspect_tolerance 0.01
set target_channel 20.0
set top_signal_layer M7
set supply_layers {M8 M9}
set supply_pin_layer M9
set slvt_limit 25.0
set core_chains 15
set control_chains 1

# Read the flow's settings
set settings {}
set config [open [file join $::env(FLOW_ROOT) flow config.mk]]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    judge 0 settings "flow/config.mk does not set $name"
    return ""
  }
  return [dict get $::settings $name]
}
puts "check: settings from flow/config.mk"
judge [expr {[setting FLOORPLAN_UTILIZATION] == $target_utilization}] settings/utilization \
  "FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION], target $target_utilization"
judge [expr {[setting FLOORPLAN_ASPECT] == $target_aspect}] settings/aspect \
  "FLOORPLAN_ASPECT [setting FLOORPLAN_ASPECT], target $target_aspect"
judge [expr {[setting MACRO_CHANNEL] == $target_channel}] settings/channel \
  "MACRO_CHANNEL [setting MACRO_CHANNEL] um, target $target_channel"
judge [expr {[setting MACRO_ROWS_HALO_X] > 0 && [setting MACRO_ROWS_HALO_Y] > 0}] settings/halo \
  "MACRO_ROWS_HALO_X [setting MACRO_ROWS_HALO_X] um, MACRO_ROWS_HALO_Y [setting MACRO_ROWS_HALO_Y] um"
judge [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer}] settings/top_layer \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target $top_signal_layer"
judge [expr {[regexp {^M[1-7]$} [setting MIN_ROUTING_LAYER]]}] settings/bottom_layer \
  "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
judge [expr {[setting SLVT_SHARE_LIMIT] <= $slvt_limit}] settings/slvt \
  "SLVT_SHARE_LIMIT [setting SLVT_SHARE_LIMIT]%, cap $slvt_limit%"

# Utilization at the floorplan
proc area {inst micron} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
}
proc utilization {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER}} {
      set used [expr {$used + [area $inst $micron]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] / $micron * [$core dy] / $micron)}]
}
puts "check: reading $::env(CHECK_FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
judge [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance}] utilization/floorplan \
  [format "%.2f%% at the floorplan, target %.1f%% within %.1f" $floorplan_utilization $target_utilization $utilization_tolerance]

puts "check: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check: %.1f%% utilization in this database" [utilization $block]]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] outline/aspect \
  [format "die %.3f x %.3f um, %.3f to 1" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $aspect]

set die_um [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set same_die 1
foreach have $die_um want $frozen_die {
  if {abs($have - $want) > 0.0005} {
    set same_die 0
  }
}
judge $same_die outline/frozen [format "die (%.3f %.3f) to (%.3f %.3f) um, frozen outline (%.1f %.1f) to (%.1f %.1f) um" {*}$die_um {*}$frozen_die]

# SRAMs
array unset sram
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(history|working|coefficient)_(\d+)} [$inst getName] -> kind index]} {
    set sram($kind$index) $inst
  }
}
judge [expr {[array size sram] == 10}] macros/count "[array size sram] SRAMs found by name"
proc box {name} {
  return [$::sram($name) getBBox]
}
set pairs {history0 history1 history2 history3 working0 working1 working2 working3 coefficient0 coefficient1}
foreach {left right} $pairs {
  if {![info exists sram($left)] || ![info exists sram($right)]} {
    judge 0 macros/$left "pair $left|$right missing"
    continue
  }
  judge [expr {[$sram($left) getOrient] eq "MY" && [$sram($right) getOrient] eq "R0"}] macros/orientation/$left \
    "$left [$sram($left) getOrient], $right [$sram($right) getOrient]: upright, pins facing the channel"
  set channel [expr {([[box $right] xMin] - [[box $left] xMax]) / $micron}]
  judge [expr {abs($channel - $target_channel) < 0.01 && [[box $left] yMin] == [[box $right] yMin]}] macros/channel/$left \
    [format "%.3f um between %s and %s" $channel $left $right]

  # Soft blockage in the channel
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] >= [[box $left] xMax] && [$area xMax] <= [[box $right] xMin] &&
        [$area getDY] >= [[box $left] getDY]} {
      set covered 1
    }
  }
  judge $covered macros/channel_blockage/$left "soft blockage over the channel of $left|$right"
}

# Row along the south edge, west to east, backs abutting or blocked
if {[array size sram] == 10} {
  set west [[box history0] xMin]
  judge [expr {$west == [$core xMin]}] macros/row_start "history0 flush with the west core edge"
  set in_order 1
  set previous ""
  foreach name [lrange $pairs 0 7] {
    if {[[box $name] yMin] != [$core yMin]} {
      set in_order 0
    }
    if {$previous ne "" && [[box $name] xMin] < [[box $previous] xMax]} {
      set in_order 0
    }
    set previous $name
  }
  judge $in_order macros/row "H0|H1 H2|H3 W0|W1 W2|W3 on the south core edge, west to east"
  foreach {back next} {history1 history2 history3 working0 working1 working2} {
    set gap [expr {[[box $next] xMin] - [[box $back] xMax]}]
    set blocked [expr {$gap == 0}]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= [[box $back] xMax] && [$area xMax] >= [[box $next] xMin]} {
        set blocked 1
      }
    }
    judge $blocked macros/backs/$back [format "%.3f um between %s and %s" [expr {$gap / $micron}] $back $next]
  }
  set east [expr {[$core xMax] - [[box coefficient1] xMax]}]
  set north [expr {[$core yMax] - [[box coefficient1] yMax]}]
  judge [expr {$east == 0 && $north >= 0 && $north < 0.048 * $micron}] macros/corner \
    [format "coefficient pair %.3f um from the east and %.3f um from the north core edge" \
      [expr {$east / $micron}] [expr {$north / $micron}]]
}

# Keep-outs: no row, fixed cell or legalized cell within the halo
# Cells from global placement may still overlap the SRAMs, so they are judged only once legalized.
set row_bottoms {}
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" &&
      ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
puts "check: cells are [expr {$legal ? {legalized} : {from global placement}}]"
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $micron)}]
set intruders {}
foreach name [array names sram] {
  set outer [box $name]
  set x0 [expr {[$outer xMin] - $halo_x}]
  set y0 [expr {[$outer yMin] - $halo_y}]
  set x1 [expr {[$outer xMax] + $halo_x}]
  set y1 [expr {[$outer yMax] + $halo_y}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "row [$row getName] near $name"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {!$legal && [$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set area [$inst getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "[$inst getName] near $name"
    }
  }
}
judge [expr {[llength $intruders] == 0}] macros/keepout \
  "[llength $intruders] rows or cells within the keep-out [lrange $intruders 0 4]"

# Pin sides
set macro_row_end 0
foreach name {history0 history1 history2 history3 working0 working1 working2 working3} {
  if {[info exists sram($name)]} {
    set macro_row_end [expr {max($macro_row_end, [[box $name] xMax])}]
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
set unplaced {}
set high {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set area [$bterm getBBox]
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        lappend high $name
      }
    }
  }
  set side ""
  if {[$area xMin] == [$die xMin]} {
    set side west
  } elseif {[$area xMax] == [$die xMax]} {
    set side east
  } elseif {[$area yMax] == [$die yMax]} {
    set side north
  } elseif {[$area yMin] == [$die yMin]} {
    set side south
  }
  set center [expr {([$area xMin] + [$area xMax]) / 2}]
  if {[regexp {^(rx|window|ref)_} $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[regexp {^clean_} $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "north" && abs($center - $middle) <= 0.05 * [$die dx]}]
  } elseif {[regexp {^(axi_|ctl_)} $name]} {
    set ok [expr {$side eq "north"}]
  } elseif {[regexp {^scan_} $name]} {
    set ok [expr {$side eq "south" && [$area xMin] > $macro_row_end}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
}
judge [expr {[llength $unplaced] == 0}] pins/placed "[llength $unplaced] of $signal_ports ports unplaced [lrange $unplaced 0 4]"
judge [expr {[llength $wrong] == 0}] pins/sides "[llength $wrong] ports off their side [lrange $wrong 0 4]"
judge [expr {[llength $high] == 0}] pins/layers "[llength $high] ports above $top_signal_layer [lrange $high 0 4]"

# Supply pins and straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    judge 0 supply/$net_name "no $net_name net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  judge [expr {$pin_layers eq $supply_pin_layer}] supply/pins/$net_name "block pins on [join $pin_layers {, }]"
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend strap_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  set mesh [expr {[lsearch $strap_layers M8] >= 0 && [lsearch $strap_layers M9] >= 0}]
  judge $mesh supply/mesh/$net_name "supply wires on [join $strap_layers {, }]"
}

# Signal wires above the top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
      incr high_wires
      break
    }
  }
}
judge [expr {$high_wires == 0}] routing/layers "$high_wires signal nets routed above $top_signal_layer"

# SLVT share
set cells 0
set slvt 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Count logic cells only, without macros, taps, fill and decaps
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
set share [expr {100.0 * $slvt / $cells}]
judge [expr {$share <= $slvt_limit}] cells/slvt [format "%d of %d cells SLVT, %.1f%%, cap %.0f%%" $slvt $cells $share $slvt_limit]

# Scan chains
puts "check: tracing the scan chains"
judge [expr {[llength $plain_flops] == 0}] scan/replaced "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the port and gating of a clock net
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# Follow a net forward through buffers to the scan inputs and scan_out ports that it reaches
proc next_stop {net} {
  set stops {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          lappend stops [list flop $inst]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
    }
    set nets $further
  }
  return $stops
}

set seen {}
set chain_errors {}
set domains {clk 0 ctl_clk 0}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set clock_cache {}
for {set chain 0} {$chain < $core_chains + $control_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$chain\] drives nothing"
    continue
  }
  set stops [next_stop [$scan_in getNet]]
  set members {}
  set end ""
  while {1} {
    if {[llength $stops] != 1} {
      lappend chain_errors "chain $chain forks or ends after [llength $members] flops ([llength $stops] next)"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $seen [$item getName]]} {
      lappend chain_errors "chain $chain meets [$item getName] twice"
      break
    }
    dict set seen [$item getName] $chain
    lappend members $item
    set stops [next_stop [[$item findITerm QN] getNet]]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_errors "chain $chain ends at $end"
  }
  if {[llength $members] == 0} {
    continue
  }

  # Clocks, gating at the ends, and the enable
  set clocks {}
  foreach inst $members {
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {![dict exists $clock_cache $key]} {
      dict set clock_cache $key [clock_source $net]
    }
    lappend clocks [lindex [dict get $clock_cache $key] 0]
    set enable [[$inst findITerm SE] getNet]
    set source [expr {$enable eq "NULL" ? "" : [lindex [clock_source $enable] 0]}]
    if {$source ne "scan_en"} {
      lappend chain_errors "[$inst getName] has SE off scan_en"
    }
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain < $core_chains ? "clk" : "ctl_clk"}]
  if {$clocks ne $expected} {
    lappend chain_errors "chain $chain is clocked from [join $clocks {, }], not $expected alone"
  } else {
    dict incr domains $expected
  }
  foreach role {head tail} inst [list [lindex $members 0] [lindex $members end]] {
    if {[lindex [dict get $clock_cache [[[$inst findITerm CLK] getNet] getName]] 1]} {
      lappend chain_errors "chain $chain $role [$inst getName] is behind a clock gate"
    }
  }
  puts "check: chain $chain, [llength $members] flops on $clocks"
}
judge [expr {[dict get $domains clk] == $core_chains && [dict get $domains ctl_clk] == $control_chains}] scan/chains \
  "[dict get $domains clk] chains on core_clk and [dict get $domains ctl_clk] on ctl_clk, target $core_chains and $control_chains"
judge [expr {[dict size $seen] == $scan_flops}] scan/coverage "[dict size $seen] of $scan_flops scan flops in a chain"
judge [expr {[llength $chain_errors] == 0}] scan/structure "[llength $chain_errors] faults [lrange $chain_errors 0 4]"

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
exit 0
