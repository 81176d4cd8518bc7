# Pin positions

# Every signal pin goes where the committed abstract has it, so that a new
# placement keeps the block's abstract and the chip top sees no change. The
# pin placer would otherwise reorder pins within their edge spans.
set block [ord::get_db_block]
set abstract [file join $::env(FLOW_ROOT) views echo_canceller.lef]
if {![file readable $abstract]} {
  utl::error FLW 301 "the abstract $abstract is missing"
}

# Read each pin's layer and rectangle from the abstract
set handle [open $abstract]
set text [read $handle]
close $handle
set positions [dict create]
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set use ""
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> found]} {
    set use $found
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> found]} {
    set layer $found
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$use ne "POWER" && $use ne "GROUND"} {
      if {[dict exists $positions $pin]} {
        utl::error FLW 302 "$pin has more than one shape in $abstract"
      }
      dict set positions $pin [list $layer $x1 $y1 $x2 $y2]
    }
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {\[ \\\[ \] \\\]} $pin]\\s*$" $line]} {
    set pin ""
  }
}
puts "pins: read [dict size $positions] signal pin positions from $abstract"

# Place every signal port of the netlist at its position, fixed
set placed 0
set missing {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $positions $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $positions $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  dict unset positions $name
  incr placed
}
if {[llength $missing] > 0} {
  utl::error FLW 303 "[llength $missing] ports have no position in the abstract: [lrange $missing 0 9]"
}
if {[dict size $positions] > 0} {
  utl::error FLW 304 "[dict size $positions] pins of the abstract are not ports of the netlist: [lrange [dict keys $positions] 0 9]"
}
puts "pins: placed $placed signal pins at the abstract's positions"
