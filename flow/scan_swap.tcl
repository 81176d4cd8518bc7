# Scan flop swap

# Replace every flop by its LVT scan twin, with SE on scan_en.
# DFFHQN and SDFH both drive QN, so the swap keeps the function with scan_en low.
# ORFS's scan_replace fails on ASAP7, so the swap is done on the database.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "scan_en has no net to take the scan enable pins"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|DFFASR)} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master_name -> edge size vt]} {
    utl::error FLW 102 "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_L]

  # Save the connections
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Rebuild the instance under its own name
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"
