# ----------------------------------------------------------------------------
# vt_mix.tcl  Threshold-voltage mix of the standard cells
# ----------------------------------------------------------------------------
# Reads CHECK_DB (odb). Fails when SLVT exceeds CHECK_MAX_SLVT (default 0.28)
# or RVT falls below CHECK_MIN_RVT (default 0, 0.35 after the Vt swap).
# Taps, fill and decap cells carry no logic and are left out. The cells of
# CHECK_USED, a metal ECO's change list, count as logic.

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

set max_slvt 0.28
set min_rvt  0.0
if {[info exists ::env(CHECK_MAX_SLVT)]} { set max_slvt $::env(CHECK_MAX_SLVT) }
if {[info exists ::env(CHECK_MIN_RVT)]}  { set min_rvt $::env(CHECK_MIN_RVT) }

set counts [dict create R 0 L 0 SL 0]
set cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  # Spares are left out: as RVT cells on no path they would lift the RVT share by about a point.
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} { incr spares; continue }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
  dict incr counts $flavour
  incr cells
}

if {$cells == 0} {
  puts "FAIL: no standard cell found"
  exit 1
}
set rvt  [expr {double([dict get $counts R]) / $cells}]
set lvt  [expr {double([dict get $counts L]) / $cells}]
set slvt [expr {double([dict get $counts SL]) / $cells}]
puts [format "cells %d  RVT %.3f  LVT %.3f  SLVT %.3f  (SLVT at most %.2f, RVT at least %.2f)  spare cells %d  used spares %d" \
  $cells $rvt $lvt $slvt $max_slvt $min_rvt $spares [dict size $used]]
if {$slvt > $max_slvt || $rvt < $min_rvt} {
  puts "FAIL: Vt mix"
  exit 1
}
puts "PASS: Vt mix"
