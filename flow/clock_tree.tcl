# Before the clock tree

# Build the scan enable tree on the placed cells
source [file join $::env(FLOW_ROOT) flow scan_enable_tree.tcl]

# Estimate clock wires on M5, where the trunks run, not at the platform's average of all layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins and their clock gates off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers. Each macro
# is clocked through the gate in its wrapper; gate and macro go back on the register tree once it is built.
set ::sram_clocks {}
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 201 "[$inst getName]/clk has no net"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 206 "[$inst getName]/clk is not driven by a clock gate"
  }
  set gate_clock [[$gate findITerm CLK] getNet]
  if {$gate_clock eq "NULL" || [$gate_clock getName] ne "clk"} {
    utl::error FLW 202 "the clock gate [$gate getName] of [$inst getName] is not clocked by the port clk"
  }
  dict set ::sram_clocks [$inst getName] [$net getName]
  dict set ::sram_gates [$inst getName] [$gate getName]
  $pin disconnect
  [$gate findITerm CLK] disconnect
}
puts "clock: took [dict size $::sram_clocks] SRAM clock pins and their gates off the tree"

# Buffer each port that meets logic without a buffer
source [file join $::env(FLOW_ROOT) flow port_buffers.tcl]
set buffered [bare_ports]
add_port_buffers $buffered
global_connect
puts "ports: buffered [llength $buffered] ports that met logic directly [lrange $buffered 0 9]"
