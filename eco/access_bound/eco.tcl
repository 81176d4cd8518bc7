# Access-bound ECO on release 1.0's routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_ROOT) flow clock_report.tcl]
source [file join $::env(FLOW_ROOT) flow slvt_cap.tcl]
set started [clock seconds]

# Read the routed database with both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(FLOW_ROOT) flow layer_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# Extract the routed block with the platform's rules
# The unchanged nets keep these parasitics through the repairs below. ECO_STOP=place or repair tries the
# change on a placed database, which has no wires to extract, and stops after that step.
set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
set trial [expr {$stop in {place repair}}]
define_process_corner -ext_model_index 0 X
proc read_parasitics {name} {
  global trial
  if {$trial} {
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
if {!$trial} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_before.spef
}

# Time the block as it stands, so that each change can take the input with the most slack
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
read_parasitics 6_eco_before

# Record every cell and the pins of every net
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [pins_of $net]
  }
}
puts "eco: start database [file tail $::env(ECO_START)], [dict size $cells] cells, [dict size $nets] signal nets"

# Index the registers by their RTL names
# Synthesis names each flip-flop after its register with a suffix for its kind, such as $_SDFF_PN0_.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}
puts "eco: [dict size $registers] registers"

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error ECO 1 "no register $name in the start database"
  }
  set inst [dict get $registers $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error ECO 2 "register $name is a [[$inst getMaster] getName], where a scan flip-flop with QN was expected"
  }
  return $inst
}

# Give the inverted output and the data input of a register
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc data_net {name} {
  return [[[register $name] findITerm D] getNet]
}

# Read a register of release 1.0 through a buffer beside it
# The registers that the change reads also start paths that set release 1.0's slack, and a flip-flop's QN
# drives weakly: a wire from it to the change's gates cost one such path 90 ps. The buffer adds one short load.
set taps {}
proc tapped {name} {
  global taps
  if {![dict exists $taps $name]} {
    set tag [string map {u_canceller. {} u_boundary_tracker. {} [ _ ] {}} $name]
    set flop [register $name]
    set net [gate BUFx2 tap_$tag A [inverted $name]]
    set buffer [[$net getFirstOutput] getInst]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    dict set taps $name $buffer
  }
  return [[[dict get $taps $name] findITerm Y] getNet]
}

# Add one gate
# Each gate drives a new net of its own name, which the gate returns.
set added_cells {}
proc gate {kind name args} {
  global block db added_cells
  set master [$db findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error ECO 3 "no master ${kind}_ASAP7_75t_L"
  }
  set inst [odb::dbInst_create $block $master eco_ab_$name]
  if {$inst eq "NULL"} {
    utl::error ECO 4 "cannot create eco_ab_$name"
  }
  set net [odb::dbNet_create $block eco_ab_${name}_y]
  [$inst findITerm Y] connect $net
  foreach {pin input} $args {
    [$inst findITerm $pin] connect $input
  }
  lappend added_cells $inst
  return $net
}

# Connect a pin to a net that the flow holds, such as a clock or scan enable net, and hold it again
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Drive a register's data input from a new net
proc redrive {name net} {
  set iterm [[register $name] findITerm D]
  $iterm disconnect
  $iterm connect $net
}

# Combine a net of release 1.0's logic with a term of the change
# Where a register's next state takes "& term" or "| term", the term goes as far back into the register's own
# logic as the gates allow, onto the input with the most setup slack, so that it stays off the path that sets
# the register's slack. An AND-type gate passes "& term" to any input, an OR-type gate "| term", and an
# inverting gate passes the dual operation with the inverse term. The walk stops at a net with other loads,
# at an input with 100 ps of slack or more, or at a gate that passes neither, and the term's gate goes there.
set passes {
  and {AND2x2 {and A B} AND3x1 {and A B C} AND4x1 {and A B C D} AND5x1 {and A B C D E} OA21x2 {and B}
       OA211x2 {and B C} NOR2x1 {or_n A B} NOR2x2 {or_n A B} NOR3x1 {or_n A B C} AOI21x1 {or_n B}
       AOI211x1 {or_n B C} INVx1 {or_n A} INVx2 {or_n A} INVx3 {or_n A} INVx4 {or_n A} BUFx2 {and A}
       BUFx3 {and A} BUFx4 {and A} BUFx4f {and A} BUFx5 {and A}}
  or {OR2x2 {or A B} OR3x1 {or A B C} OR4x1 {or A B C D} OR5x1 {or A B C D E} AO21x1 {or B} AO21x2 {or B}
      AO211x2 {or B C} AO221x1 {or C} NAND2x1 {and_n A B} NAND2x2 {and_n A B} NAND3x1 {and_n A B C}
      OAI21x1 {and_n B} OAI211x1 {and_n B C} INVx1 {and_n A} INVx2 {and_n A} INVx3 {and_n A} INVx4 {and_n A}
      BUFx2 {or A} BUFx3 {or A} BUFx4 {or A} BUFx4f {or A} BUFx5 {or A}}
}
set inverses {}
proc pair {net net_n} {
  global inverses
  dict set inverses $net $net_n
  dict set inverses $net_n $net
}
proc inverse {net} {
  global inverses
  if {![dict exists $inverses $net]} {
    pair $net [gate INVx1 [string map {eco_ab_ {}} [$net getName]]_inv A $net]
  }
  return [dict get $inverses $net]
}

proc push {iterm operation term tag} {
  global passes
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && [[$driver getInst] getPlacementStatus] ne "NONE"} {
    set inst [$driver getInst]
    set master [string map {_ASAP7_75t_L {} _ASAP7_75t_SL {}} [[$inst getMaster] getName]]
    if {[dict exists $passes $operation $master]} {
      set rule [dict get $passes $operation $master]
      set best ""
      foreach pin [lrange $rule 1 end] {
        set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
        if {$best eq "" || $slack > $best_slack} {
          set best $pin
          set best_slack $slack
        }
      }
      set next [lindex $rule 0]
      set inner_term $term
      if {[string match *_n $next]} {
        set next [string range $next 0 end-2]
        set inner_term [inverse $term]
      }
      if {$best_slack < 100} {
        return [push [$inst findITerm $best] $next $inner_term $tag]
      }
      return [insert [$inst findITerm $best] $next $inner_term $tag $best_slack]
    }
  }
  return [insert $iterm $operation $term $tag [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]]
}

# Put the term's gate in front of one input pin
proc insert {iterm operation term tag slack} {
  set input [$iterm getNet]
  if {$operation eq "and"} {
    set joined [gate AND2x2 $tag A $input B $term]
  } else {
    set joined [gate OR2x2 $tag A $input B $term]
  }
  $iterm disconnect
  $iterm connect $joined
  puts [format "eco: %s on %s/%s, %.0f ps of setup slack" $tag [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
}

proc combine {name operation term} {
  set tag [string map {u_canceller. {} u_boundary_tracker. {} [ _ ] {}} $name]_$operation
  push [[register $name] findITerm D] $operation $term $tag
}

# Track the nets that the change makes, for the incremental global route
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route
global_route -start_incremental

# Add the burst age counter
# Its flip-flops take the names that synthesis gives the RTL's burst_age, so that the equivalence check
# pairs them. The D input holds the next count, as in every flip-flop of the netlist.
set netlist [open $::env(ECO_NETLIST)]
set age_names [lsort -unique [regexp -all -inline {u_canceller\.burst_age\[[0-9]+\]\$_[A-Z0-9]+_[A-Z0-9]*_?} [read $netlist]]]
close $netlist
if {[llength $age_names] != 13} {
  utl::error ECO 8 "the resynthesized netlist names [llength $age_names] burst_age flip-flops, where 13 were expected"
}
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set age_flops {}
for {set bit 0} {$bit < 13} {incr bit} {
  set name [lsearch -inline -glob $age_names "u_canceller.burst_age\\\[$bit\\\]*"]
  # The database keeps the brackets of a register's name escaped, as the other registers show.
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  set net [odb::dbNet_create $block eco_ab_burst_age_${bit}_n]
  [$inst findITerm QN] connect $net
  lappend age_flops $inst
  lappend added_cells $inst
  dict set registers "u_canceller.burst_age\[$bit\]" $inst
}

# Name the registers that the change reads
set in_burst_n [tapped u_canceller.in_burst]
set valid_n [tapped u_boundary_tracker.tap_valid]
set reset_n [tapped core_rst_n_q]
set age_top_n [inverted {u_canceller.burst_age[12]}]
set updating_n [tapped u_canceller.current_updating]
set valid [gate INVx1 valid A $valid_n]
set age_top [gate INVx1 age_top A $age_top_n]

# Detect the end by the limit
# expires is in_burst & burst_age[12], and the registers with a reset take it only while the reset is off.
set expires [gate NOR2x1 expires A $in_burst_n B $age_top_n]
set expires_n [gate OR2x2 expires_inv A $in_burst_n B $age_top_n]
pair $expires $expires_n
set expires_live [gate NOR3x1 expires_live A $in_burst_n B $age_top_n C $reset_n]
set expires_live_n [gate INVx1 expires_live_inv A $expires_live]
pair $expires_live $expires_live_n

# Compare the received tag with the tag of the burst in progress
set differs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend differs [gate XOR2x1 tag_differs_$bit A [tapped "u_canceller.receive_tag\[$bit\]"] \
    B [tapped "u_canceller.classify_tag\[$bit\]"]]
}
set differs_low [gate OR4x1 tag_differs_low A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]
set differs_high [gate OR4x1 tag_differs_high A [lindex $differs 4] B [lindex $differs 5] C [lindex $differs 6] D [lindex $differs 7]]
set tag_changed [gate OR2x2 tag_changed A $differs_low B $differs_high]

# Find a subcarrier of the same tag in the cycle of the limit, which starts a new burst
# restart is expires & receive_valid & ~tag_changed.
set restart [gate NOR3x1 restart A $expires_n B $valid_n C $tag_changed]
set restart_n [inverse $restart]
set restart_live [gate AND2x2 restart_live A $restart B $expires_live]
set restart_live_n [inverse $restart_live]

# Compare the burst's tag with the owner window's tag
# releases takes (current_tag - owner_tag) mod 256 < 128, the sign of an 8-bit difference, as a ripple of majority
# gates: current_tag + ~owner_tag + 1.
set current {}
set owner_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend current [gate INVx1 current_tag_$bit A [tapped "u_canceller.classify_tag\[$bit\]"]]
  lappend owner_n [tapped "u_boundary_tracker.owner_tag\[$bit\]"]
}
set carry [gate OR2x2 release_carry_1 A [lindex $current 0] B [lindex $owner_n 0]]
for {set bit 1} {$bit < 7} {incr bit} {
  set carry [gate MAJx2 release_carry_[expr {$bit + 1}] A [lindex $current $bit] B [lindex $owner_n $bit] C $carry]
}
set sign_sum [gate XNOR2x1 release_sign_sum A [lindex $current 7] B [lindex $owner_n 7]]
set releases [gate XOR2x1 releases A $sign_sum B $carry]

# Let the end by the limit release the owner window
set closes_n [gate NAND2x1 closes_inv A $expires B $releases]

# Override the burst registers at the limit
# Each register takes its release 1.0 next state unless the limit ends the burst in this cycle.
set in_burst_next [gate AO22x1 in_burst_next A1 $expires_live A2 $valid B1 $expires_live_n B2 [data_net u_canceller.in_burst]]
redrive u_canceller.in_burst $in_burst_next
set valid_live [gate AND2x2 valid_live A $expires_live B $valid]
set updating [gate INVx1 updating A $updating_n]
set ending_update [gate AND2x2 ending_update A $expires_live B $updating]
combine u_canceller.burst_end or $expires_live
combine u_canceller.burst_start or $valid_live
combine u_canceller.current_cancelled and $restart_live_n
combine u_canceller.current_updating and $restart_live_n
combine u_canceller.classify_update and $restart_n
combine u_canceller.classify_cancel and $restart_n
combine u_canceller.classify_end or $ending_update
combine u_canceller.burst_cancelled and $closes_n
combine u_canceller.queue_ready and $closes_n

# Close the window at the limit when the limit releases it
# The register's last gate is a NOR of two terms: one that is high in reset or at a prefetch start, and one
# that is low where the window closes or stays closed, which reads the register itself. The second term takes
# "& ~(expires & releases)", so the reset and the prefetch start keep their priority.
set last [[[data_net u_canceller.window_closed] getFirstOutput] getInst]
if {![string match NOR2x* [[$last getMaster] getName]]} {
  utl::error ECO 9 "window_closed's last gate is a [[$last getMaster] getName], where a NOR2 was expected"
}
set closing ""
foreach pin {A B} {
  set driver [[[$last findITerm $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [inverted u_canceller.window_closed]} {
      set closing [$last findITerm $pin]
    }
  }
}
if {$closing eq ""} {
  utl::error ECO 10 "no input of window_closed's last gate reads the register"
}
push $closing and $closes_n window_closed_and

# Restart the burst count and index
combine {u_canceller.burst_count[0]} or $restart
for {set bit 1} {$bit < 11} {incr bit} {
  combine "u_canceller.burst_count\[$bit\]" and $restart_n
}
for {set bit 0} {$bit < 11} {incr bit} {
  combine "u_canceller.classify_index\[$bit\]" and $restart_n
}

# Count the burst age, from 0 at each start
# starts is receive_valid & (~in_burst | tag_changed | burst_age[12]).
set age_n {}
foreach inst $age_flops {
  lappend age_n [[$inst findITerm QN] getNet]
}
set start_cause [gate OR3x1 start_cause A $in_burst_n B $age_top C $tag_changed]
set hold_age [gate NAND2x1 hold_age A $valid B $start_cause]
set carry_n [lindex $age_n 0]
for {set bit 0} {$bit < 13} {incr bit} {
  if {$bit == 0} {
    set sum [lindex $age_n 0]
  } else {
    set sum [gate XOR2x1 age_sum_$bit A [lindex $age_n $bit] B $carry_n]
    if {$bit < 12} {
      set carry_n [gate OR2x2 age_carry_[expr {$bit + 1}] A $carry_n B [lindex $age_n $bit]]
    }
  }
  [[lindex $age_flops $bit] findITerm D] connect [gate AND2x2 age_next_$bit A $sum B $hold_age]
}

# Count the bursts that the limit ends in BURST_LENGTH_ERRORS
# A burst that another tag ends in the cycle of the limit ends by its tag and is not counted.
set changes [gate AND2x2 tag_changes A $valid B $tag_changed]
set length_error_n [gate OR2x2 length_error_inv A $expires_live_n B $changes]
set length_error [gate NOR2x1 length_error A $expires_live_n B $changes]
pair $length_error $length_error_n
# The counter's saturating adder takes release 1.0's length check as its increment. The adder's lowest bit
# compares the counter's lowest bit with the inverse of the increment, a net driven by an OR that reads
# stream_long. That net takes "& ~expires" for every load, so the adder counts the limit too and stays as it is.
set lowest_n [inverted {u_boundary_tracker.counter_values[112]}]
set long_n [inverted u_boundary_tracker.stream_long]
set increment_n ""
foreach iterm [$lowest_n getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match XNOR2x* [[$inst getMaster] getName]]} {
    continue
  }
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || [$other getNet] eq $lowest_n} {
      continue
    }
    set driver [[$other getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match OR* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      set source [[$input getNet] getFirstOutput]
      if {[$input isInputSignal] && $source ne "NULL" && [string match INV* [[[$source getInst] getMaster] getName]] &&
          [[[$source getInst] findITerm A] getNet] eq $long_n} {
        set increment_n [$other getNet]
      }
    }
  }
}
if {$increment_n eq ""} {
  utl::error ECO 11 "the length counter's increment was not found beside its lowest bit"
}
set loads [lmap iterm [$increment_n getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set counted_n [gate AND2x2 length_increment_inv A $increment_n B $length_error_n]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $counted_n
}
puts "eco: the length counter's increment [$increment_n getName] takes the limit, for [llength $loads] loads"

# Mark the run of the tag as counted
combine u_boundary_tracker.stream_long or $length_error
puts "eco: added [llength $added_cells] cells"

# Place each new cell at the mean of the cells that it connects
# Nets with more than 12 pins are left out, since their mean lies far from the logic. The cells of the
# counter chains settle over a few rounds.
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}}]
}
set anchor [register u_canceller.in_burst]
set moving [lmap inst $added_cells {expr {[lsearch -exact [dict values $taps] $inst] < 0 ? $inst : [continue]}}]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $moving {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [placed $neighbour]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lassign [$anchor getLocation] x y
    } else {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells with every other cell held in place
proc place_new_cells {cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells $cells
global_connect

# Clock the new flip-flops from the nearest leaves of the core clock tree
# The candidates are the leaf nets of the burst registers, which are on the free-running clock. A leaf takes
# at most four new sinks.
set leaves {}
foreach name {u_canceller.in_burst u_canceller.burst_end u_canceller.burst_start u_canceller.current_cancelled
              u_canceller.current_updating u_canceller.classify_update u_canceller.classify_end
              u_canceller.burst_cancelled u_boundary_tracker.stream_long u_boundary_tracker.tap_valid} {
  dict set leaves [[[register $name] findITerm CLK] getNet] 0
}
for {set bit 0} {$bit < 11} {incr bit} {
  dict set leaves [[[register "u_canceller.burst_count\[$bit\]"] findITerm CLK] getNet] 0
  dict set leaves [[[register "u_canceller.classify_index\[$bit\]"] findITerm CLK] getNet] 0
}
proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
foreach flop $age_flops {
  set best ""
  set full [expr {[llength [dict filter $leaves value {[0-3]}]] == 0}]
  foreach net [dict keys $leaves] {
    if {[dict get $leaves $net] >= 4 && !$full} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match CLK [[$iterm getMTerm] getName]]} {
        set d [distance $flop [$iterm getInst]]
        if {$best eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
  }
  attach [$flop findITerm CLK] $best
  dict incr leaves $best
  puts "eco: [$flop getName] on clock leaf [$best getName], [expr {$best_distance / 1000.0}] um from its nearest sink"
}

# Stitch each new flip-flop into the scan chain of its nearest scan flip-flop, ahead of it
# Each takes the scan input and the scan enable of that flip-flop, which then shifts from the new one.
# The candidates are the sinks of the same leaves, so that every chain stays on one clock.
set candidates {}
foreach net [dict keys $leaves] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $age_flops $inst] < 0} {
      lappend candidates $inst
    }
  }
}
set taken {}
foreach flop $age_flops {
  set best ""
  foreach inst $candidates {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    set d [distance $flop $inst]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set taken [$best getName] 1
  set scan_in [$best findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  attach [$flop findITerm SI] $chain_net
  $scan_in connect [[$flop findITerm QN] getNet]
  attach [$flop findITerm SE] [[$best findITerm SE] getNet]
  puts "eco: [$flop getName] shifts into [$best getName], from [$chain_net getName]"
}

# Collect the nets whose pins changed or moved
set changed {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [pins_of $net])} {
    dict set changed [$net getName] 1
  }
}
puts "eco: [llength $added_cells] cells added, [dict size $changed] nets changed"
global_route -end_incremental
if {$stop eq "place"} {
  write_db $::env(RESULTS_DIR)/6_eco_placed.odb
  puts "eco: stopped after placement, as ECO_STOP asks"
  exit
}

# Time the block on the extracted parasitics and the global route of the changed nets
proc report_figures {step} {
  report_clock_arrival "$step, "
  report_slvt $step
  puts [format "eco: %s, setup worst %.1f ps, total %.0f ps, hold worst %.1f ps, total %.0f ps, %d slew violations" \
    $step [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}
estimate_parasitics -global_routing
read_parasitics 6_eco_before

# Estimate the changed nets again from the global route
# The extraction still holds their release 1.0 wires, which would hide the change's loads.
set estimated 0
foreach name [dict keys $changed] {
  set net [get_nets -quiet $name]
  if {[llength $net] == 1} {
    est::estimate_parasitic_net $net
    incr estimated
  }
}
puts "eco: estimated $estimated of [dict size $changed] changed nets from the global route"
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
report_figures "changed, before repair"
report_checks -path_delay max -through [get_pins eco_ab_*/Y] -format full_clock_expanded -group_path_count 3
report_checks -path_delay min -through [get_pins eco_ab_*/Y] -format full_clock_expanded -group_path_count 3

# Hold every cell and every net that the change does not touch, so that the repairs act only on the change
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: held [llength $held] cells and nets for the repairs"

# Repair the changed paths with the ECO margins
# Hold is repaired with LVT buffers only, as in release 1.0's ECO.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 5
if {[sta::worst_slack_cmd max] * 1e12 < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_pin_swap -sequence sizeup
}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
if {[sta::worst_slack_cmd min] * 1e12 < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
}
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
foreach object $held {
  $object setDoNotTouch 0
}
place_new_cells $cells
global_connect
report_figures "repaired, on the estimate of the changed nets"

# Collect the nets whose pins changed, moved or were resized, and the cells added
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  }
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [pins_of $net])} {
    dict set changed [$net getName] 1
  }
}
puts "eco: $added cells added, [dict size $changed] nets changed"
if {$stop eq "repair"} {
  write_db $::env(RESULTS_DIR)/6_eco_placed.odb
  puts "eco: stopped after the repairs, as ECO_STOP asks"
  exit
}
# Run the detailed router and return its log
proc route_detail {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1} message]
  set log [utl::teeStringEnd]
  return [list $failed $message $log]
}

# Find the nets of the pins that a DRT-1231 line names
proc stranded_nets {text} {
  set block [ord::get_db_block]
  set names {}
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s()]+} $line] {
      set cut [string last / $word]
      if {$cut < 0} {
        continue
      }
      set inst [$block findInst [string range $word 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word [expr {$cut + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Route the changed nets, or the whole block again
# ECO_ROUTE=incremental routes only the changed nets. On release 1.0's final database its first pass met
# 907,080 violations at 30% and grew past 37 GB, when the session was killed, so the default routes every
# signal net again from a fresh global route, as release 1.0's own ECO does. The router then moves every
# net's wires, and the frozen check's nets_rerouted counts them.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
set route_started [clock seconds]
if {$route_mode eq "incremental"} {
  # Take up the wires of the changed nets, and the guides of every other net
  # The detailed router routes each net that has guides, over the wires that it already has, so only the
  # changed nets keep guides. The others are kept aside for a net that must be routed again below.
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set kept_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {[llength $guides] > 0} {
      dict set kept_guides [$net getName] $guides
      $net clearGuides
    }
  }

  # Route again after taking up the wires of nets with pins that the router cannot reach
  # The router stops with DRT-1231 on a pin without an access point, also on nets that the change did not
  # touch, and routes such nets once their wires are gone and their guides are back.
  for {set attempt 1} {1} {incr attempt} {
    lassign [route_detail] failed message log
    if {!$failed} {
      break
    }
    set stranded [stranded_nets "$log\n$message"]
    if {$attempt == 3 || [llength $stranded] == 0} {
      utl::error ECO 5 "detailed routing of the changed nets failed: $message"
    }
    foreach name $stranded {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $kept_guides $name]} {
        foreach guide [dict get $kept_guides $name] {
          lassign $guide layer via_layer x0 y0 x1 y1
          odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
      }
      dict set changed $name 1
    }
    puts "eco: DRT-1231 on [llength $stranded] nets [lrange $stranded 0 9], routing again"
  }
} elseif {$route_mode eq "full"} {
  # Take up every signal wire and guide, and route the block from a fresh global route
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
  }
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  lassign [route_detail] failed message log
  if {$failed} {
    utl::error ECO 5 "detailed routing failed: $message"
  }
} else {
  utl::error ECO 12 "ECO_ROUTE is $route_mode, and must be incremental or full"
}
puts [format "eco: %s routing took %.1f minutes, %d nets changed" $route_mode \
  [expr {([clock seconds] - $route_started) / 60.0}] [dict size $changed]]

# Stop on violations that the router left
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  utl::error ECO 6 "the detailed router reported no violation count"
}
set violations [lindex $counts end]
if {$violations > 0} {
  utl::error ECO 7 "the detailed router left $violations violations, listed in $::env(REPORTS_DIR)/6_eco_drc.rpt"
}
puts "eco: the detailed router left no violation"

# Fill, check and write the database
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set ::supply_check_cells 1
source [file join $::env(FLOW_ROOT) flow supply_check.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the changed block on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_after.spef
read_parasitics 6_eco_after
report_figures "after the ECO"
puts [format "eco: the stage took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
