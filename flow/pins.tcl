# Pin sides

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Stream ports
set_io_pin_constraint -pin_names [ports_matching {^(rx|window|ref)_}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {^clean_}] -region right:*

# Control port and clocks
# The core clock and its reset enter at the middle of the north edge, where the tree is rooted.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set_io_pin_constraint -pin_names {clk rst_n} -region [format "top:%.3f-%.3f" [expr {$middle - 5}] [expr {$middle + 5}]]
set_io_pin_constraint -pin_names [ports_matching {^(axi_|ctl_)}] -region top:*

# Scan ports, on the south edge east of the SRAM row
set row_end 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin]} {
    set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
  }
}
set scan_start [expr {$row_end / $micron + 2.0}]
set_io_pin_constraint -pin_names [ports_matching {^scan_}] \
  -region [format "bottom:%.3f-%.3f" $scan_start [expr {[$die xMax] / $micron}]]
