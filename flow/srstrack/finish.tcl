# ----------------------------------------------------------------------------
# finish.tcl  Fill, final views and parasitics per corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../lib/stage.tcl]
source [file join [file dirname [info script]] ../lib/corners.tcl]
source [file join [file dirname [info script]] ../lib/clocks.tcl]

set ::clock_tree_built 1
load_corner_stage routed
set block [block]
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells carry only the rails, so they go in after routing. Each
# flavour needs its own, to match the implant of its neighbours.
set fill_masters {}
foreach flavour $layout_flavours {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $final_dir/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners get the same
# wires and differ in their cells.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $final_dir/$design.$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $final_dir/$design.$corner.spef
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set fill 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[lsearch -exact $fill_masters [$master getName]] >= 0} { incr fill; continue }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $build_dir/finish.rpt w]
puts $report [format "%-20s %10d"   fill_cells      $fill]
puts $report [format "%-20s %10.1f" cell_area_um2   $cell_area]
foreach corner {ss ff} {
  puts $report [format "%-20s %10.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
  puts $report [format "%-20s %10.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
  puts $report [format "%-20s %10.1f" hold_wns_${corner}_ps  [worst_slack -min -scene $corner]]
}
close $report

write_clock_figures [clock_tree_figures {ss ff}] $build_dir/finish_clocks.rpt
write_root_gate_report $build_dir/finish_root_gate.rpt ss {ff ss}
write_scan_crossing $build_dir/finish_scan_crossing.rpt {ss ff}
