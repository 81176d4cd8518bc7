# Damaged copy of a placed database

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Turn a working SRAM upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *working_2* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    puts "damage: [$inst getName] turned to R180"
  }
}

# Move rx_valid to the north edge
set port [$block findBTerm rx_valid]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set die [$block getDieArea]
set pin [odb::dbBPin_create $port]
set x [expr {([$die xMin] + [$die xMax]) / 2 + round(20 * $micron)}]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]
$pin setPlacementStatus PLACED
puts "damage: rx_valid moved to the north edge"

# Feed the head of chain 3 from scan_in[4]
set head [lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0]
$head connect [[$block findBTerm {scan_in[4]}] getNet]
puts "damage: [[$head getInst] getName]/SI moved from scan_in\[3\] to scan_in\[4\]"

# Widen the die by one placement site
set die [$block getDieArea]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.054 * $micron)}] [$die yMax]]
puts "damage: die widened by 0.054 um"

write_db $::env(DAMAGED_ODB)
