# ----------------------------------------------------------------------------
# vt.tcl  Cap on the share of SLVT cells
# ----------------------------------------------------------------------------

proc slvt_cells {} {
  set found {}
  set total 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { lappend found $inst }
  }
  return [list $total $found]
}

proc pin_slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return 1e9 }
  return [get_property $pin slack_max]
}

# The least setup slack that a cell's swap can touch: at its outputs, and at
# the drivers of its inputs, whose load changes with the cell.
proc swap_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [expr {min($slack, [pin_slack $iterm])}]
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { set slack [expr {min($slack, [pin_slack $driver])}] }
    }
  }
  return $slack
}

# SLVT cells with the most setup slack go back to LVT in batches, as long
# as the worst slack holds. Repair reaches for SLVT on every path it
# touches, well beyond what the critical paths need. Several cells of one
# path can together cost more than its slack, so a batch that hurts is
# taken back and halved, and a small one that still hurts is left out.
proc cap_slvt {share margin} {
  set worst [worst_slack -max]
  set largest 0
  set batch 0
  set swapped 0
  set skip {}
  for {set round 0} {$round < 200} {incr round} {
    lassign [slvt_cells] total slvt
    set excess [expr {[llength $slvt] - int($share * $total)}]
    if {$excess <= 0} break
    if {!$largest} {
      set largest [expr {max(100, $excess / 8)}]
      set batch $largest
    }

    set ranked {}
    foreach inst $slvt {
      if {[dict exists $skip $inst]} continue
      set slack [swap_slack $inst]
      if {$slack > $margin} { lappend ranked [list $slack $inst] }
    }
    if {![llength $ranked]} break
    set group [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($batch, $excess) - 1}]]

    set done {}
    foreach entry $group {
      set inst [lindex $entry 1]
      set master [[$inst getMaster] getName]
      set twin [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
      if {$twin eq "NULL"} { dict set skip $inst 1; continue }
      $inst swapMaster $twin
      lappend done [list $inst $master]
    }

    if {[worst_slack -max] < $worst - 1.0} {
      foreach entry $done {
        lassign $entry inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[llength $done] <= 4} { dict set skip $inst 1 }
      }
      set batch [expr {max(1, $batch / 2)}]
      continue
    }
    incr swapped [llength $done]
    set batch [expr {min($largest, 2 * $batch)}]
  }
  lassign [slvt_cells] total slvt
  puts [format "SLVT cells moved to LVT: %d, now %.3f of the cells" $swapped [expr {double([llength $slvt]) / $total}]]
}
