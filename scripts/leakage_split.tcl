# ----------------------------------------------------------------------------
# leakage_split.tcl  Leakage of every instance at TT
# ----------------------------------------------------------------------------

source $::env(FLOW_SETUP)

# Design, as the full-load report loads it
foreach lib [concat [corner_libs TT $layout_flavours] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(SPLIT_NETLIST)
link_design $design
read_spef $::env(SPLIT_SPEF)
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

# An empty activity file name leaves the tool's default activity.
if {$::env(SPLIT_ACTIVITY) ne ""} {
  read_saif -scope srstrack_tb/dut $::env(SPLIT_ACTIVITY)
}

# Totals and instances
set out $::env(SPLIT_OUT)
report_activity_annotation > $out.annotation
report_power -digits 9 -format json > $out.json

set cells [get_cells *]
set file [open $out.masters.tsv w]
foreach cell $cells {
  puts $file "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $file
report_power -instances $cells -digits 12 -format json > $out.instances.json
puts "SPLIT DONE [llength $cells] instances"
