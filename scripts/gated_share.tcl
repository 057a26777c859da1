# ----------------------------------------------------------------------------
# gated_share.tcl  Share of flip-flops behind a clock gate
# ----------------------------------------------------------------------------
# Reads CHECK_DB (odb) and fails below CHECK_MIN (default 0.90). The flops
# of CHECK_USED, a metal ECO's change list, count as logic.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Cells of a metal ECO's change list
set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
  set parser [file join [file dirname [info script]] spare_isolation.py]
  if {[catch {exec python3 $parser --print-used --used $::env(CHECK_USED)} used]} {
    puts [lindex [split $used \n] 0]
    exit 1
  }
  dict for {name master} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "FAIL: $name of the change list $::env(CHECK_USED) is not in $::env(CHECK_DB)"
      exit 1
    }
    if {[[$inst getMaster] getName] ne $master} {
      puts "FAIL: $name is [[$inst getMaster] getName] in $::env(CHECK_DB) but $master in the change list"
      exit 1
    }
  }
}

set minimum 0.90
if {[info exists ::env(CHECK_MIN)]} {
  set minimum $::env(CHECK_MIN)
}

# Walk back from a clock pin through buffers and inverters. The root gate
# stops the whole core tree at idle but gates no register group, so a flop
# counts as gated only behind another gate.
proc root_gate {cell} {
  return [string match core_clock_gate.* [$cell getName]]
}

proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {![root_gate $cell]} { return 1 }
      set input [$cell findITerm CLK]
    } else {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Lockup latches are no register group's. Spare flops have their clock pin
# tied low, and are counted apart.
set flops 0
set gated 0
set spares 0
set used_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  if {[string match ICG* [$master getName]] || [string match DLL* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    if {![dict exists $used [$inst getName]]} { incr spares; continue }
    incr used_flops
  }
  incr flops
  incr gated [behind_gate $clock]
}

set share [expr {$flops ? double($gated) / $flops : 0.0}]
puts [format "flops %d  gated %d  share %.3f  limit %.2f  spare flops %d  used spare flops %d" \
  $flops $gated $share $minimum $spares $used_flops]
if {$flops == 0 || $share < $minimum} {
  puts "FAIL: gated share below the limit"
  exit 1
}
puts "PASS: gated share"
