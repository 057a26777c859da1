# ----------------------------------------------------------------------------
# clock.tcl  Clock trees and timing repair behind them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../lib/stage.tcl]
source [file join [file dirname [info script]] ../lib/corners.tcl]
source [file join [file dirname [info script]] ../lib/clocks.tcl]
source [file join [file dirname [info script]] ../lib/vt.tcl]

load_corner_stage placed
set block [block]
set dbu   [$block getDbUnitsPerMicron]
run_hook clock

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own before any logic.
# Placement buffered only the ports whose loads broke a limit, and 31 AHB
# inputs still fed gates directly.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# M5 estimates for clock wires, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer   BUFx16f_ASAP7_75t_L
set tree_skew     40

# The SRAM clock gates keep the ICGx5 of the RTL. The cell list leaves
# ICGx5 out for repair, and the tree took them down to ICGx2.
foreach inst [$block getInsts] {
  if {[string match ICGx5* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# The SRAM clock pins stay on the tree as sinks. The tree builder balances
# them with the flops, where they land inside the flops' spread at both
# corners, so they are not taken off and hung on a leaf afterwards.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew $tree_skew
report_cts -out_file $build_dir/cts_tree.rpt

# ----------------------------------------------------------------------------
# Repair against the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup
cap_slvt $slvt_cap $slvt_margin

# The SRAM inputs need hold buffers at every corner, and the margin covers
# the routing still to come.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage cts

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

write_clock_figures [clock_tree_figures {ss ff}] $build_dir/cts_clocks.rpt
write_root_gate_report $build_dir/cts_root_gate.rpt ss {ff ss}
write_scan_crossing $build_dir/cts_scan_crossing.rpt {ss ff}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

lassign [slvt_cells] cells slvt
set report [open $build_dir/cts.rpt w]
puts $report [format "%-20s %10d"   cells             $cells]
puts $report [format "%-20s %10.3f" slvt_share        [expr {double([llength $slvt]) / $cells}]]
puts $report [format "%-20s %10.1f" cell_area_um2     $cell_area]
puts $report [format "%-20s %10.1f" setup_wns_ss_ps   [worst_slack -max -scene ss]]
puts $report [format "%-20s %10.1f" setup_tns_ss_ps   [total_negative_slack -max -scene ss]]
puts $report [format "%-20s %10.1f" hold_wns_ff_ps    [worst_slack -min -scene ff]]
puts $report [format "%-20s %10.1f" hold_tns_ff_ps    [total_negative_slack -min -scene ff]]
puts $report [format "%-20s %10.1f" hold_wns_ss_ps    [worst_slack -min -scene ss]]
close $report
report_checks -path_delay max -group_path_count 5 -scene ss > $build_dir/cts_worst.rpt
report_checks -path_delay min -group_path_count 5 -scene ff > $build_dir/cts_hold.rpt
