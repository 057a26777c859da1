# ----------------------------------------------------------------------------
# idle_power.tcl  Power of the final netlist over one window
# ----------------------------------------------------------------------------

source $::env(FLOW_SETUP)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [concat [corner_libs TT $layout_flavours] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design

# The cells of POWER_USED, a metal ECO's change list, are logic, and their
# power goes to a file of its own.
set used {}
if {[info exists ::env(POWER_USED)] && $::env(POWER_USED) ne ""} {
  set parser [file join [file dirname [info script]] spare_isolation.py]
  if {[catch {exec python3 $parser --print-used --used $::env(POWER_USED)} used]} {
    puts [lindex [split $used \n] 0]
    exit 1
  }
  dict for {name master} $used {
    set cell [get_cells -quiet $name]
    if {![llength $cell] || [get_property $cell ref_name] ne $master} {
      puts "FAIL: $name ($master) of the change list $::env(POWER_USED) is not in $::env(POWER_NETLIST)"
      exit 1
    }
  }
}

read_spef $::env(POWER_SPEF)

# The layout holds its clock trees, so their slews come from the wires.
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set out $::env(POWER_OUT)
report_activity_annotation > $out.annotation
report_power -digits 6 -format json > $out.json
report_power > $out.rpt

# Spare cells, whose power is part of the cells' above, one entry each
set spares {}
set used_cells {}
foreach cell [get_cells -quiet spare_*] {
  if {[dict exists $used [get_full_name $cell]]} {
    lappend used_cells $cell
  } else {
    lappend spares $cell
  }
}
foreach {cells file} [list $spares $out.spares.json $used_cells $out.used.json] {
  if {[llength $cells]} {
    report_power -instances $cells -digits 9 -format json > $file
  } else {
    set handle [open $file w]
    puts $handle {[]}
    close $handle
  }
}
