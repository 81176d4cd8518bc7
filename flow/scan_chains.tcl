# Scan chain stitching

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 16
set control_chain 15

# Trace a clock pin back to its port, through buffers and clock gates
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Sort the scan flops by clock
set flops(clk) {}
set flops(ctl_clk) {}
set sources {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $sources $key]} {
    dict set sources $key [clock_source $clock_net]
  }
  lassign [dict get $sources $key] port gated
  if {$port ni {clk ctl_clk}} {
    utl::error FLW 131 "[$inst getName] is not clocked from clk or ctl_clk"
  }
  lappend flops($port) [list $inst $gated {*}[center $inst]]
}
puts "scan: [llength $flops(clk)] flops on clk, [llength $flops(ctl_clk)] on ctl_clk"

# Anchor the chains at the scan pins
set anchor_x 0.0
set anchor_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set anchor_x [expr {$anchor_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set anchor_y [expr {$anchor_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
}
set anchor_x [expr {$anchor_x / $pins}]
set anchor_y [expr {$anchor_y / $pins}]

# Order flops out from the anchor and back, in bands of 5 um, alternating in angle
proc out_and_back {flops anchor_x anchor_y band} {
  set polar {}
  foreach flop $flops {
    lassign $flop inst gated x y
    set dx [expr {$x - $anchor_x}]
    set dy [expr {$y - $anchor_y}]
    lappend polar [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
  }
  set polar [lsort -real -index 1 $polar]
  set half [expr {[llength $polar] / 2}]
  set order {}
  foreach part [list [lrange $polar 0 [expr {$half - 1}]] [lrange $polar $half end]] direction {1 -1} {
    set banded {}
    foreach entry $part {
      lassign $entry inst angle radius
      set ring [expr {int($radius / $band)}]
      lappend banded [list $inst [expr {$direction * $ring}] [expr {($ring % 2 ? -1 : 1) * $direction * $angle}]]
    }
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $banded]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Pick ungated flops nearest the pins for heads and tails
proc chain_ends {flops count anchor_x anchor_y} {
  set ungated {}
  foreach flop $flops {
    lassign $flop inst gated x y
    if {!$gated} {
      lappend ungated [list $flop [expr {hypot($x - $anchor_x, $y - $anchor_y)}]]
    }
  }
  if {[llength $ungated] < $count} {
    utl::error FLW 132 "only [llength $ungated] ungated flops for $count chain ends"
  }
  return [lmap entry [lrange [lsort -real -index 1 $ungated] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

proc angle_of {flop anchor_x anchor_y} {
  lassign $flop inst gated x y
  return [expr {atan2($y - $anchor_y, $x - $anchor_x)}]
}

# Split the core flops into sectors around the anchor, one a chain
set band [expr {5.0 * $micron}]
set core_chains [expr {$chain_count - 1}]
set ends [chain_ends $flops(clk) [expr {2 * $core_chains}] $anchor_x $anchor_y]
set end_names [lmap flop $ends {[lindex $flop 0] getName}]
set inner {}
foreach flop $flops(clk) {
  if {[[lindex $flop 0] getName] ni $end_names} {
    lappend inner [list [angle_of $flop $anchor_x $anchor_y] $flop]
  }
}
set inner [lmap entry [lsort -real -index 0 $inner] {lindex $entry 1}]
set ends [lmap entry [lsort -real -index 0 [lmap flop $ends {list [angle_of $flop $anchor_x $anchor_y] $flop}]] {lindex $entry 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $inner] / $core_chains}]
  set last [expr {($chain + 1) * [llength $inner] / $core_chains - 1}]
  set head [lindex $ends [expr {2 * $chain}] 0]
  set tail [lindex $ends [expr {2 * $chain + 1}] 0]
  lappend chains [list $head {*}[out_and_back [lrange $inner $first $last] $anchor_x $anchor_y $band] $tail]
}

# Chain the control flops
set ends [chain_ends $flops(ctl_clk) 2 $anchor_x $anchor_y]
set end_names [lmap flop $ends {[lindex $flop 0] getName}]
set inner {}
foreach flop $flops(ctl_clk) {
  if {[[lindex $flop 0] getName] ni $end_names} {
    lappend inner $flop
  }
}
lappend chains [list [lindex $ends 0 0] {*}[out_and_back $inner $anchor_x $anchor_y $band] [lindex $ends 1 0]]

# Give every QN a net
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Stitch scan_in[i], chain i and scan_out[i]
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0.0
  set previous ""
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }

  # Drive scan_out from the tail, through the port buffer if there is one
  set port_net [$scan_out getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer ne ""} {
    set input [$port_buffer findITerm A]
    lappend ties [$input getNet]
    $input connect $net
  } else {
    lappend ties $port_net
    $scan_out disconnect
    $scan_out connect $net
  }
  puts [format "scan: chain %2d on %-7s %5d flops, %7.0f um, head %s, tail %s" $chain \
    [expr {$chain == $control_chain ? "ctl_clk" : "clk"}] [llength $members] [expr {$length / $micron}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Remove the tie cells that held scan_out low
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr loads
    }
  }
  if {$loads == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

estimate_parasitics -placement
