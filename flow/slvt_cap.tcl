# SLVT cap

proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc report_slvt {step} {
  lassign [slvt_count] slvt cells
  puts [format "slvt: %s, worst slack %.1f ps, total negative slack %.0f ps, SLVT %d of %d cells (%.1f%%)" $step \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# Return the SLVT cells with the most slack to LVT until the share is within the cap
proc cap_slvt {percent} {
  lassign [slvt_count] slvt cells
  set excess [expr {$slvt - int(floor($percent / 100.0 * $cells))}]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set slack 1.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF"} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
    }
    lappend ranked [list $inst $master $slack]
  }
  foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 [expr {$excess - 1}]] {
    lassign $entry inst master slack
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
  }
  report_slvt "returned $excess SLVT cells to LVT"
}
