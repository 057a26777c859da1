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
  puts [format "%-18s %-4s %6d sinks  insertion %6.1f ps  skew %6.1f ps  %s" $clock $corner $count $late $skew $verdict]
}
foreach clock {core_clk ahb_hclk core_clk:gated core_clk:always_on} {
  if {[lsearch -index 0 $rows $clock] < 0} {
    puts "$clock reaches no sink"
    incr faults
  }
}

# Every sink must be timed. An ICG whose enable is held high can pass no
# clock edge in some timers, which leaves the always-on branch untimed.
if {[llength $::untimed_sinks]} {
  puts "[llength $::untimed_sinks] sinks have no clock arrival, first [lindex $::untimed_sinks 0]"
  incr faults
}

# The registers that must stay clocked while the root gate is closed
set branches [sink_branches]
foreach pattern {clock_control.* sequencer.phase* sequencer.strobe_captured* ingress.count* ingress.drop*
                 ingress.gen_skid*entry_data* cdc.*_sync.* cdc.control_acknowledge* cdc.status_sent*} {
  set members [dict filter $branches key $pattern]
  set gated [dict keys [dict filter $members value gated]]
  if {![dict size $members]} {
    puts "no clock sink matches $pattern"
    incr faults
  } elseif {[llength $gated]} {
    puts "[llength $gated] sinks of $pattern are behind the root gate, first [lindex $gated 0]"
    incr faults
  }
}

# Each root gate drives one buffer beside it, and that buffer the branch.
dict for {branch gates} [root_gates] {
  foreach gate $gates {
    set loads [lmap iterm [[output_net $gate] getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    set buffer [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      puts "root gate [$gate getName] drives [llength $loads] cells, not one buffer"
      incr faults
    } elseif {[distance $gate $buffer] > 3.0} {
      puts [format "root gate %s stands %.1f um from its buffer" [$gate getName] [distance $gate $buffer]]
      incr faults
    }
  }
}

set report [file join $build_dir ${stage}_clock_check.rpt]
write_clock_figures $rows $report
if {$faults} {
  puts "clock tree of $stage: $faults faults against $insertion_limit ps insertion and $skew_limit ps skew"
  exit 1
}
puts "clock tree of $stage: within $insertion_limit ps insertion and $skew_limit ps skew"
