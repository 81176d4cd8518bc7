# SRAM placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]

# Find the SRAMs by master and instance name
array unset sram
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] ne "fakeram_256x128" ||
      ![regexp {(history|working|coefficient)_(\d+)} [$inst getName] -> kind index]} {
    utl::error FLW 111 "unexpected macro [$inst getName]"
  }
  set sram($kind$index) $inst
}
foreach name {history0 history1 history2 history3 working0 working1 working2 working3 coefficient0 coefficient1} {
  if {![info exists sram($name)]} {
    utl::error FLW 112 "no SRAM instance for $name"
  }
}
if {[array size sram] != 10} {
  utl::error FLW 113 "found [array size sram] SRAMs, not 10"
}

set master [$sram(history0) getMaster]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $width + $channel}]

# Place pairs face to face across their channel
# The left SRAM is mirrored, so that the pins of both face the channel.
set pairs {}
set x $core_left
foreach {left right} {history0 history1 history2 history3 working0 working1 working2 working3} {
  lappend pairs $left $right $x $core_bottom
  set x [expr {$x + $pair_width}]
}

# Put the coefficient pair in the north-east corner, its channel open to the south
# Keep it on the M4 track grid of its pins, so it may stand a little below the core's top.
set top [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
lappend pairs coefficient0 coefficient1 [expr {$core_right - $pair_width}] $top

foreach {left right x y} $pairs {
  place_macro -macro_name [$sram($left) getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$sram($right) getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
  $sram($left) setPlacementStatus LOCKED
  $sram($right) setPlacementStatus LOCKED
}

# Check that the SRAMs are legal
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach name [array names sram] {
  set box [$sram($name) getBBox]
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    utl::error FLW 116 "$name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 114 "$name lies outside the core"
  }
  foreach other [array names sram] {
    if {$other eq $name} {
      continue
    }
    set other_box [$sram($other) getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 115 "$name overlaps $other"
    }
  }
}

# Block the gaps between backs, and keep logic out of the pin channels
set row_halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
foreach {left right x y} $pairs {
  set left_box [$sram($left) getBBox]
  set right_box [$sram($right) getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$left_box xMax] + $row_halo}] [$left_box yMin] \
    [expr {[$right_box xMin] - $row_halo}] [$left_box yMax]]
  $blockage setSoft
}
set row [lsort -real -index 1 [lmap name {history0 history1 history2 history3 working0 working1 working2 working3} {
  list $name [[$sram($name) getBBox] xMin]
}]]
for {set i 1} {$i < [llength $row] - 1} {incr i 2} {
  set back [$sram([lindex $row $i 0]) getBBox]
  set next [$sram([lindex $row [expr {$i + 1}] 0]) getBBox]
  if {[$next xMin] > [$back xMax]} {
    odb::dbBlockage_create $block [$back xMax] [$back yMin] [$next xMin] [$back yMax]
    puts "macros: blocked the [expr {([$next xMin] - [$back xMax]) / $micron}] um gap behind [lindex $row $i 0]"
  }
}

foreach name [lsort [array names sram]] {
  set box [$sram($name) getBBox]
  puts [format "macros: %-13s %-40s %s at %.3f %.3f" $name [$sram($name) getName] [$sram($name) getOrient] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
}
