# Scan netlist export

read_db $::env(SCAN_SHIFT_ODB)
puts "scan shift: read [llength [[ord::get_db_block] getInsts]] instances from $::env(SCAN_SHIFT_ODB)"

# Write the netlist without supply pins
write_verilog $::env(SCAN_SHIFT_NETLIST)
puts "scan shift: wrote $::env(SCAN_SHIFT_NETLIST)"
