# Flow checks on bad inputs

# Read the libraries and a placed database
set platform [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach pattern {*_LVT_SS_* *_SLVT_SS_* asap7sc7p5t_INVBUF_RVT_SS_* fakeram_256x128.lib} {
  foreach library [glob [file join $platform $pattern]] {
    read_liberty $library
  }
}
read_db $::env(CHECK_ODB)
set ::env(RESULTS_DIR) [file dirname $::env(CHECK_ODB)]
set block [ord::get_db_block]

# Run both checks on the good database first
if {[catch {source [file join $::env(FLOW_ROOT) flow constraint_check.tcl]} message] ||
    [catch {source [file join $::env(FLOW_ROOT) flow supply_check.tcl]} message]} {
  puts "checks: a flow check failed on the good database: $message"
  exit 1
}
puts "checks: both flow checks pass on the good database"

# Give the constraint check a name that matches nothing
set bad_dir [file join $::env(DAMAGED_DIR) constraints]
file mkdir $bad_dir
foreach mode {func shift} {
  file copy -force [file join $::env(FLOW_ROOT) constraints $mode.sdc] $bad_dir
}
set handle [open [file join $bad_dir func.sdc] a]
puts $handle {set_input_delay 100 -clock core_clk [get_ports rx_strobe]}
close $handle
set ::env(CONSTRAINTS_DIR) $bad_dir
puts "damage: func.sdc names a port that does not exist"
set constraint_failed [catch {source [file join $::env(FLOW_ROOT) flow constraint_check.tcl]} message]
puts "checks: constraint check [expr {$constraint_failed ? "failed: $message" : "passed"}]"

# Cut the M5 straps of VDD, so that the rails lose the mesh
set cut 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
puts "damage: removed $cut VDD shapes on M5"
set supply_failed [catch {source [file join $::env(FLOW_ROOT) flow supply_check.tcl]} message]
puts "checks: supply check [expr {$supply_failed ? "failed: $message" : "passed"}]"

if {!$constraint_failed || !$supply_failed} {
  puts "checks: a flow check passed a bad input"
  exit 1
}
puts "checks: both flow checks failed on their bad inputs, as they must"
