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
set spares [get_cells -quiet spare_*]
if {[llength $spares]} {
  report_power -instances $spares -digits 9 -format json > $out.spares.json
} else {
  set file [open $out.spares.json w]
  puts $file {[]}
  close $file
}
