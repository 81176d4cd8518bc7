# Scan flops and core outline

source [file join $::env(FLOW_ROOT) flow scan_swap.tcl]

# Sum the cell and macro areas
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report the utilization of the frozen outline
# The die and core come from the flow's settings (DIE_AREA, CORE_AREA): the outline was frozen at RTL b20ddad,
# so a netlist change after the freeze moves the utilization, never the outline.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / $micron / $micron}]
set row_height [expr {[$tap_master getHeight] / $micron}]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
# Taps stand in every row at each end and about every 25 um.
set rows [expr {round($core_height / $row_height)}]
set tap_total [expr {$rows * (2 + ceil($core_width / 25.0)) * $tap_area}]

puts [format "floorplan: cells %.1f um2, taps %.1f um2 (estimate), macros %.1f um2" $cell_area $tap_total $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (frozen), utilization %.2f%%, target %s%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}] $::env(FLOORPLAN_UTILIZATION)]
