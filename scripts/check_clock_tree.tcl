# ----------------------------------------------------------------------------
# check_clock_tree.tcl  Clock insertion and skew of a stage
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] ../flow/lib]
source $flow_lib/stage.tcl
source $flow_lib/corners.tcl
source $flow_lib/clocks.tcl

# Limits at every corner, sinks behind the clock gates and SRAMs included
set insertion_limit 380.0
set skew_limit      60.0
if {[info exists ::env(CHECK_INSERTION_PS)]} { set insertion_limit $::env(CHECK_INSERTION_PS) }
if {[info exists ::env(CHECK_SKEW_PS)]}      { set skew_limit $::env(CHECK_SKEW_PS) }

set stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
load_corner_stage $stage
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set rows   [clock_tree_figures [dict keys $timing_corners]]
set faults 0
foreach row $rows {
  lassign $row clock corner count early late skew early_pin late_pin
  set verdict pass
  if {$late > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr faults
  }
  puts [format "%-10s %-4s %6d sinks  insertion %6.1f ps  skew %6.1f ps  %s" $clock $corner $count $late $skew $verdict]
}
foreach clock {core_clk ahb_hclk} {
  if {[lsearch -index 0 $rows $clock] < 0} {
    puts "$clock reaches no sink"
    incr faults
  }
}

set report [file join $build_dir ${stage}_clock_check.rpt]
write_clock_figures $rows $report
if {$faults} {
  puts "clock tree of $stage: $faults faults against $insertion_limit ps insertion and $skew_limit ps skew"
  exit 1
}
puts "clock tree of $stage: within $insertion_limit ps insertion and $skew_limit ps skew"
