# ----------------------------------------------------------------------------
# synth.tcl  gatesyn script for one level
# ----------------------------------------------------------------------------

source $::env(SYNTH_SETUP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS cells first, which set ps and fF, and the SRAM macros last
read_liberty {*}[corner_libs SS $synth_flavours] {*}$macro_libs
set_dont_use -quiet $dont_use

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names and stored values, so that sign-off and the
# equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# registers with enables
set_clock_gating -cells $clock_gate_master

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $design {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The always-on branch's head buffer would otherwise be taken for a wire.
set_dont_touch [get_cells always_on_head]

synthesize

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$design.v
report_cell_usage    > $out_dir/synth_cells.rpt
report_results       > $out_dir/synth_results.rpt
report_checks -path_count 20 -format end > $out_dir/synth_paths.rpt

set cells [get_cells *]
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$master in $macro_masters} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
}

set summary [open $out_dir/synth_summary.rpt w]
puts $summary [format "%-16s %10d"   cells          [expr {[llength $cells] - $macros}]]
puts $summary [format "%-16s %10d"   flops          $flops]
puts $summary [format "%-16s %10d"   clock_gates    $gates]
puts $summary [format "%-16s %10d"   macros         $macros]
puts $summary [format "%-16s %10.1f" cell_area_um2  $cell_area]
puts $summary [format "%-16s %10.1f" macro_area_um2 $macro_area]
close $summary
