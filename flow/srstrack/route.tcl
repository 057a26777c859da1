# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, timing on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../lib/stage.tcl]
source [file join [file dirname [info script]] ../lib/corners.tcl]
source [file join [file dirname [info script]] ../lib/vt.tcl]
source [file join [file dirname [info script]] ../lib/clocks.tcl]

# port budgets count from the built tree
set ::clock_tree_built 1
load_corner_stage cts
set block [block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
run_hook route

set report [open $build_dir/route.rpt w]
proc figure {name value {format %10.1f}} {
  puts $::report [format "%-24s $format" $name $value]
  flush $::report
}

proc timing_figures {stage} {
  figure ${stage}_wns_ss_ps  [worst_slack -max -scene ss]
  figure ${stage}_tns_ss_ps  [total_negative_slack -max -scene ss]
  figure ${stage}_hold_ff_ps [worst_slack -min -scene ff]
  figure ${stage}_hold_tns_ff_ps [total_negative_slack -min -scene ff]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage here, ahead of the detailed route. The router
# writes its congestion report only where there is some.
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
figure global_overflow 0 %10d

estimate_parasitics -global_routing
timing_figures global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The routes cost 30 to 70 ps of setup against the placement estimates, so
# timing is repaired once more on them before the detailed route.
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup
cap_slvt $slvt_cap $slvt_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
timing_figures repaired

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF carries no antenna rules, so this finds nothing unless
# the LEF changes.
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas]
}
figure antenna_violations $antennas %10d

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# SRAM clocks on extracted wires
# ----------------------------------------------------------------------------

# Each SRAM has a leaf buffer of its own, sized for a long wire that the
# estimates foresee. Routed, such a leaf reached its SRAM up to 22 ps
# before the earliest flop at SS, which put the skew at 64 ps. The leaves
# of those SRAMs take the RVT twin, which has the same layout and needs no
# new wires. In release 2.1 bank 0's SRAMs still came 27 ps before the
# earliest flop with RVT leaves, and the skew read 60.2 ps, so an SRAM that
# is still early also gives its clock gate the RVT twin (8.5 ps slower at
# SS). Its read data is captured with 380 ps to spare and its inputs keep
# over 100 ps of hold, so the later clock costs no path.
set rules [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$rules -for_timing

# SRAM clock pins that the rising edge reaches before the earliest flop
proc early_srams {} {
  set earliest 1e9
  set srams {}
  foreach pin [clock_sinks] {
    set arrivals [rise_arrivals $pin ss]
    if {![dict exists $arrivals core_clk]} continue
    set late [dict get $arrivals core_clk ss]
    if {[string match */clk [get_full_name $pin]]} {
      dict set srams [get_full_name $pin] $late
    } else {
      set earliest [expr {min($earliest, $late)}]
    }
  }
  return [dict filter $srams script {pin late} { expr {$late < $earliest} }]
}

# The cell that drives a pin's net, if its master matches
proc driver_of {iterm pattern} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match $pattern [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

proc take_rvt {inst} {
  set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
  if {$twin eq "NULL" || $twin eq [$inst getMaster]} { return 0 }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
  return 1
}

set slowed 0
foreach pin [dict keys [early_srams]] {
  set leaf [driver_of [$block findITerm $pin] BUF*]
  if {$leaf ne ""} { incr slowed [take_rvt $leaf] }
}
set gates 0
foreach pin [dict keys [early_srams]] {
  set leaf [driver_of [$block findITerm $pin] BUF*]
  if {$leaf eq ""} continue
  set gate [driver_of [$leaf findITerm A] ICGx5*]
  if {$gate ne ""} { incr gates [take_rvt $gate] }
}
figure sram_leaves_rvt $slowed %10d
figure sram_gates_rvt  $gates %10d

# markers left, repair on extracted wires
run_hook routed

# Markers in the router's report, on signal nets and on the supply grid
set signal_markers 0
set supply_markers 0
set drc [open $build_dir/route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {![regexp {srcs: (.*)} $line -> sources]} continue
  if {[regexp {^\s*net:(VDD|VSS)\s*$} $sources]} {
    incr supply_markers
  } else {
    incr signal_markers
  }
}
close $drc
figure router_markers_signal $signal_markers %10d
figure router_markers_supply $supply_markers %10d

# Saved ahead of extraction, which drops the router's patches.
save_stage routed

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
extract_parasitics {*}$rules -for_timing

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
figure cell_area_um2 $cell_area

foreach corner {ss ff} {
  figure setup_wns_${corner}_ps [worst_slack -max -scene $corner]
  figure setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]
  figure hold_wns_${corner}_ps  [worst_slack -min -scene $corner]
  figure hold_tns_${corner}_ps  [total_negative_slack -min -scene $corner]
}
close $report

write_clock_figures [clock_tree_figures {ss ff}] $build_dir/route_clocks.rpt
report_checks -path_delay max -group_path_count 5 -scene ss > $build_dir/route_worst.rpt
report_checks -path_delay min -group_path_count 5 -scene ff > $build_dir/route_hold.rpt
