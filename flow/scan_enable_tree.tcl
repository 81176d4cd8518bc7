# Scan enable tree

set ::scan_enable_start [clock milliseconds]
set ::scan_enable_prefix scan_enable_
set ::scan_enable_block [ord::get_db_block]
set ::scan_enable_micron [expr {double([$::scan_enable_block getDbUnitsPerMicron])}]
set ::scan_enable_net [[$::scan_enable_block findBTerm scan_en] getNet]
if {$::scan_enable_net eq "NULL"} {
  utl::error FLW 301 "scan_en has no net"
}

# Follow scan_en through buffers to its loads
# Returns the buffers of the network and the input pins of every other cell that it reaches.
proc scan_enable_network {} {
  set buffers {}
  set loads {}
  set nets [list $::scan_enable_net]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend further [$output getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $further
  }
  return [list $buffers $loads]
}

# Take off the buffers that placement's repair put on the net
lassign [scan_enable_network] old_buffers sinks
set old_names [lsort [lmap inst $old_buffers {$inst getName}]]
set old_nets [lmap inst $old_buffers {[$inst findITerm Y] getNet}]
foreach net $old_nets {
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 305 "scan_en reaches the port [[lindex [$net getBTerms] 0] getName] through [$net getName]"
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
set masters {}
foreach iterm $sinks {
  dict incr masters [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
}
puts "scan_enable: removed [llength $old_names] buffers from scan_en ([lrange $old_names 0 4] ...), [llength $sinks] loads: $masters"

# Split a list of {x y item} points in halves across their longer side until each part holds at most limit
proc scan_enable_split {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 $half-1] $limit] \
    [scan_enable_split [lrange $sorted $half end] $limit]]
}

# Keep new buffers off the SRAMs and their keep-out, and inside the core
set ::scan_enable_blocked {}
foreach inst [$::scan_enable_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set keep [expr {3.0 * $::scan_enable_micron}]
    lappend ::scan_enable_blocked [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  }
}
proc scan_enable_legal_point {x y} {
  set core [$::scan_enable_block getCoreArea]
  set edge $::scan_enable_micron
  set x [expr {min(max($x, [$core xMin] + $edge), [$core xMax] - 2 * $edge)}]
  set y [expr {min(max($y, [$core yMin] + $edge), [$core yMax] - 2 * $edge)}]
  foreach box $::scan_enable_blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Make one buffer of the tree, driving the given pins from a net of its own
proc scan_enable_buffer {name master x y loads} {
  set block $::scan_enable_block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $::scan_enable_prefix$name]
  lassign [scan_enable_legal_point $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $::scan_enable_prefix${name}_net]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $buffer
}

proc scan_enable_centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# Group the loads by region, level by level from the leaves up
# Each level lists its name, the most pins that one buffer of it drives, and its first cell.
# The platform's average wire has 32 ohm/um, so the upper levels keep to short nets: four branches by
# quadrant and one trunk buffer amid them.
set levels {
  {leaf 32 BUFx6f_ASAP7_75t_L}
  {region 16 BUFx12f_ASAP7_75t_L}
  {branch 4 BUFx16f_ASAP7_75t_L}
  {trunk 4 BUFx16f_ASAP7_75t_L}
}
set points {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
}
set ::scan_enable_levels {}
foreach level $levels {
  lassign $level name limit master
  set groups [scan_enable_split $points $limit]
  set points {}
  set index 0
  foreach group $groups {
    lassign [scan_enable_centre $group] x y
    set buffer [scan_enable_buffer ${name}_$index $master $x $y [lmap point $group {lindex $point 2}]]
    lassign [$buffer getLocation] x y
    lappend points [list $x $y [$buffer findITerm A]]
    incr index
  }
  set ::scan_enable_levels [linsert $::scan_enable_levels 0 $name]
}

# Feed the trunk from a root buffer beside the port, with a repeater every 70 um on the way
set port_box [[$::scan_enable_block findBTerm scan_en] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [scan_enable_centre $points] trunk_x trunk_y
set distance [expr {(abs($trunk_x - $root_x) + abs($trunk_y - $root_y)) / $::scan_enable_micron}]
set feeds [expr {int($distance / 70.0)}]
for {set index $feeds} {$index >= 1} {incr index -1} {
  set share [expr {double($index) / ($feeds + 1)}]
  set buffer [scan_enable_buffer feed_$index BUFx16f_ASAP7_75t_L [expr {$root_x + $share * ($trunk_x - $root_x)}] \
    [expr {$root_y + $share * ($trunk_y - $root_y)}] [lmap point $points {lindex $point 2}]]
  lassign [$buffer getLocation] x y
  set points [list [list $x $y [$buffer findITerm A]]]
}
if {$feeds > 0} {
  set ::scan_enable_levels [linsert $::scan_enable_levels 0 feed]
}
set root [scan_enable_buffer root BUFx16f_ASAP7_75t_L $root_x $root_y [lmap point $points {lindex $point 2}]]
[$root findITerm A] connect $::scan_enable_net
set ::scan_enable_levels [linsert $::scan_enable_levels 0 root]

# Find the tree's buffers by tracing from the port
# Every buffer on the net must carry the tree's prefix, so that nothing else hides in the tree.
proc scan_enable_tree {} {
  lassign [scan_enable_network] buffers loads
  set tree {}
  foreach inst $buffers {
    if {![string match $::scan_enable_prefix* [$inst getName]]} {
      utl::error FLW 302 "[$inst getName] sits in the scan enable tree without its prefix"
    }
    regexp "^$::scan_enable_prefix\(\[a-z\]+\)" [$inst getName] -> level
    dict lappend tree $level $inst
  }
  set named [llength [lsearch -all -glob [lmap inst [$::scan_enable_block getInsts] {$inst getName}] $::scan_enable_prefix*]]
  if {$named != [llength $buffers]} {
    utl::error FLW 303 "$named instances carry the prefix $::scan_enable_prefix, [llength $buffers] are in the tree"
  }
  return [list $tree $loads]
}

# Worst slew at a list of sta pins at one corner
proc scan_enable_slew {pins corner} {
  set worst 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -scenes $corner $pin
    set line [sta::redirect_string_end]
    foreach {- late} [regexp -all -inline {[0-9.]+:([0-9.]+)} $line] {
      set worst [expr {max($worst, $late)}]
    }
  }
  return [expr {$worst * 1e-12}]
}

proc scan_enable_load_pins {inst} {
  return [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
}

# Connect the supply pins first: global_connect passes over cells held dont_touch.
global_connect
estimate_parasitics -placement

# Size up each buffer whose loads see more than half the slew limit at either corner
# Half leaves room for the routed wires, which the placement estimate does not know.
# The limit is Liberty's max_transition, 320 ps on every input pin of the kit's cells at both corners.
set ::scan_enable_limit 320e-12
set cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set target [expr {0.5 * $::scan_enable_limit}]
for {set round 1} {$round <= 4} {incr round} {
  lassign [scan_enable_tree] tree loads
  set resized 0
  dict for {level insts} $tree {
    foreach inst $insts {
      set pins [scan_enable_load_pins $inst]
      if {max([scan_enable_slew $pins slow], [scan_enable_slew $pins fast]) <= $target} {
        continue
      }
      set next [lindex $cells [expr {[lsearch $cells [[$inst getMaster] getName]] + 1}]]
      if {$next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr resized
      }
    }
  }
  if {$resized == 0} {
    break
  }
  puts "scan_enable: sizing round $round, $resized buffers up"
  estimate_parasitics -placement
}

# Hold the tree against later repair
# Hold repair can then put no buffer on a scan enable pin, so the tree's own delay must cover hold there
# (about 180 ps at FF before the clock tree, in trials on run 08's placement).
lassign [scan_enable_tree] tree loads
set held 0
dict for {level insts} $tree {
  foreach inst $insts {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    incr held
  }
}
$::scan_enable_net setDoNotTouch 1

# Print the tree's structure and return its worst slew at either corner
proc scan_enable_report {label} {
  lassign [scan_enable_tree] tree loads
  set count 0
  set worst 0.0
  foreach level $::scan_enable_levels {
    set insts [dict get $tree $level]
    set cells {}
    set fanouts {}
    set pins {}
    foreach inst $insts {
      dict incr cells [[$inst getMaster] getName]
      set own [scan_enable_load_pins $inst]
      lappend fanouts [llength $own]
      lappend pins {*}$own
    }
    set fast [scan_enable_slew $pins fast]
    set slow [scan_enable_slew $pins slow]
    set worst [expr {max($worst, $fast, $slow)}]
    incr count [llength $insts]
    puts [format "scan_enable: %s%-6s %4d buffers %s, fanout %d to %d, worst slew at its loads %.1f ps at FF, %.1f ps at SS" \
      $label $level [llength $insts] [join [lmap {cell number} $cells {string cat $number x $cell}] {, }] \
      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] [expr {$fast * 1e12}] [expr {$slow * 1e12}]]
  }
  puts [format "scan_enable: %s%d pins, %d buffers in %d levels, worst slew at the pins %.1f ps at FF and %.1f ps at SS, limit %.0f ps" \
    $label [llength $loads] $count [llength $::scan_enable_levels] [expr {$fast * 1e12}] [expr {$slow * 1e12}] \
    [expr {$::scan_enable_limit * 1e12}]]
  return $worst
}

# Stop where any pin of the tree comes within 10% of the limit
set worst [scan_enable_report ""]
if {$worst > 0.9 * $::scan_enable_limit} {
  utl::error FLW 304 [format "the scan enable tree reaches %.1f ps of slew, over 90%% of the %.0f ps limit" \
    [expr {$worst * 1e12}] [expr {$::scan_enable_limit * 1e12}]]
}
puts [format "scan_enable: %d buffers and nets held dont_touch, built in %.1f s" $held \
  [expr {([clock milliseconds] - $::scan_enable_start) / 1000.0}]]
