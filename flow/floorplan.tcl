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

# Size the core for the target utilization
# Taps stand in every row at each end and about every tap distance, so the core is found in a few rounds.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / $micron / $micron}]
set row_height [expr {[$tap_master getHeight] / $micron}]
set site_width 0.054
set margin $::env(FLOORPLAN_MARGIN)
set aspect $::env(FLOORPLAN_ASPECT)
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]

  # Solve (aspect * die_height - 2 margin) (die_height - 2 margin) = core_area
  set a $aspect
  set b [expr {-2.0 * $margin * ($aspect + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
  set rows [expr {round($core_height / $row_height)}]
  set tap_total [expr {$rows * (2 + ceil($core_width / 25.0)) * $tap_area}]
}
set die_width [expr {$core_width + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, taps %.1f um2 (estimate), macros %.1f um2" $cell_area $tap_total $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]]
