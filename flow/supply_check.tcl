# Supply connections

# Connect the supply pins of cells added since the last stage
global_connect

# Stop on any supply pin off its net
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$missing < 20} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr missing
    }
  }
}
if {$missing > 0} {
  utl::error FLW 121 "$missing supply pins are not connected"
}

# Check that the grid reaches every placed cell
source [file join $::env(FLOW_ROOT) flow layer_rc.tcl]
# Before detailed placement the cells are off their rows, so only the grid itself is checked.
set scope [expr {[info exists ::supply_check_cells] ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$scope} result] || $result == 0} {
    utl::error FLW 122 "the power grid check of $net failed: $result"
  }
}
puts "supply: every supply pin is connected, and the grid passes"
