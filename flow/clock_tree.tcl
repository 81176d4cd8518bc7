# Before the clock tree

# Build the scan enable tree on the placed cells
source [file join $::env(FLOW_ROOT) flow scan_enable_tree.tcl]

# Estimate clock wires on M5, where the trunks run, not at the platform's average of all layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# They go back on leaf nets of the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 201 "[$inst getName]/clk has no net"
  }
  dict set ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "clock: took [dict size $::sram_clocks] SRAM clock pins off the tree"

# Buffer each port that meets logic without a buffer
source [file join $::env(FLOW_ROOT) flow port_buffers.tcl]
set buffered [bare_ports]
add_port_buffers $buffered
global_connect
puts "ports: buffered [llength $buffered] ports that met logic directly [lrange $buffered 0 9]"
