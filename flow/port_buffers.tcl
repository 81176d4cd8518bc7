# Port buffers

# Ports that switch and meet logic without a buffer
# The scan chains are stitched after the flow buffers its ports, so their ports reach the flip-flops directly.
# Unread inputs and outputs tied to a constant do not switch.
proc bare_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ctl_clk} || $net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] == 0 || [lsearch -glob $masters TIE*] >= 0} {
      continue
    }
    if {[llength $iterms] > 1 || ![string match BUF* [lindex $masters 0]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Put a buffer between each named port and its net, inside the core beside the port
# The port keeps its net, so that the netlist gives the port's name to the wire at the port, and the logic
# moves to a new net behind the buffer.
proc add_port_buffers {names} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach name $names {
    set bterm [$block findBTerm $name]
    set stem [string map {[ _ ] {}} $name]
    set net [$bterm getNet]
    set inner [odb::dbNet_create $block ${stem}_inner]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master ${stem}_port_buffer]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $micron)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
