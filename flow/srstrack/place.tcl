# ----------------------------------------------------------------------------
# place.tcl  Placement, scan chains and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../lib/stage.tcl]
source [file join [file dirname [info script]] ../lib/scan.tcl]
source [file join [file dirname [info script]] ../lib/vt.tcl]
source [file join [file dirname [info script]] ../lib/clocks.tcl]
source [file join [file dirname [info script]] ../lib/spares.tcl]

load_stage floorplan
set block [block]
run_hook place

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Each cell's unit comes from its name or its loads (unit_placement.py).
# Units that share a box share one region.
set unit_of {}
set members_file [open $::env(FLOW_UNITS)]
while {[gets $members_file line] >= 0} {
  lassign [split $line \t] name unit
  dict set unit_of $name $unit
}
close $members_file

set dbu [$block getDbUnitsPerMicron]
set groups {}
set group_of {}
foreach {unit box} $unit_regions {
  if {![dict exists $groups $box]} {
    set region [odb::dbRegion_create $block "region_$unit"]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
    odb::dbBox_create $region $lx $ly $ux $uy
    dict set groups $box [odb::dbGroup_create $region "region_$unit"]
  }
  dict set group_of $unit [dict get $groups $box]
}

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $unit_of $name]} continue
  set unit [dict get $unit_of $name]
  if {![dict exists $group_of $unit]} continue
  [dict get $group_of $unit] addInst $inst
  incr members
}
puts "unit regions: $members cells"

# Clock entry region
set region [odb::dbRegion_create $block region_clock_entry]
$region setRegionType INCLUSIVE
lassign [lmap value $entry_region { expr {round($value * $dbu)} }] lx ly ux uy
odb::dbBox_create $region $lx $ly $ux $uy
set entry_group [odb::dbGroup_create $region region_clock_entry]

set root_gate [lindex [dict get [root_gates] gated] 0]
set entry_cells [fanin_registers [$root_gate findITerm ENA]]
lappend entry_cells {*}$::fanin_logic
foreach inst [$block getInsts] {
  if {[string match $entry_members [$inst getName]]} { lappend entry_cells $inst }
}
foreach inst [lsort -unique $entry_cells] {
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
  $entry_group addInst $inst
}
puts "clock entry region: [llength [lsort -unique $entry_cells]] cells"

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Flops are sorted by the port that clocks them. A synchronizer's first
# stage travels with the stage that it feeds, so that no chain ends on it.
set domains {}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $sync_first_stage [$inst getName]]} {
    set next [next_stage $inst]
    if {$next eq ""} { error "no second stage behind [$inst getName]" }
    dict set followers $next $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $sync_first_stage [$inst getName]]} continue
  set unit [list $inst]
  if {[dict exists $followers $inst]} { set unit [list [dict get $followers $inst] $inst] }
  set port [clock_port $inst]
  if {$port ni {core_clk ahb_hclk}} { error "[$inst getName] is clocked from '$port'" }
  dict lappend domains $port $unit
}

# Every chain gets an even share of all flops. The ahb_hclk flops end the
# last chain, behind the core_clk flops of the strip nearest to them and a
# lockup latch. Chains by clock would leave the core chains about 3% over
# the even share.
proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength $unit] }
  return $count
}

set core_units   [dict get $domains core_clk]
set fabric_units [dict get $domains ahb_hclk]
set core_flops   [flop_count $core_units]
set share        [expr {double($core_flops + [flop_count $fabric_units]) / $scan_chains}]
set mixed_part  [expr {$share - [flop_count $fabric_units]}]
if {$mixed_part < 1} { error "the ahb_hclk flops alone fill more than a chain" }

# The mixed strip sits where the median ahb_hclk flop stands in x.
set fabric_x [lsort -integer [lmap unit $fabric_units { lindex [centre [lindex $unit 0]] 0 }]]
set middle_x [lindex $fabric_x [expr {[llength $fabric_x] / 2}]]
set west_flops 0
foreach unit $core_units {
  if {[lindex [centre [lindex $unit 0]] 0] < $middle_x} { incr west_flops [llength $unit] }
}
set mixed_index [expr {max(0, min($scan_chains - 1, round(($west_flops - $mixed_part / 2) / $share)))}]

set shares {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  lappend shares [expr {$strip == $mixed_index ? $mixed_part : $share}]
}
set strips [order_chains $core_units $shares]
set chains [lreplace $strips $mixed_index $mixed_index]
lappend chains [concat [lindex $strips $mixed_index] [lindex [order_chains $fabric_units {1}] 0]]
puts [format "mixed chain: core strip %d of %d, %d core and %d fabric flops" $mixed_index $scan_chains \
  [llength [lindex $strips $mixed_index]] [flop_count $fabric_units]]

set index 0
set lengths {}
foreach flops $chains {
  stitch_chain $block $flops $index
  lappend lengths [llength $flops]
  incr index
}
puts "scan chains: $lengths"

set mixed_chain [lindex $chains end]
set crossing    [llength [lindex $strips $mixed_index]]
set latch [insert_lockup_latch $block [lindex $mixed_chain [expr {$crossing - 1}]] [lindex $mixed_chain $crossing] \
  $lockup_master scan_lockup_[expr {$scan_chains - 1}]]
puts "lockup latch: [$latch getName] after [[lindex $mixed_chain [expr {$crossing - 1}]] getName]"

# scan ports move next to the ends of their chains
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The regions guide global placement only. The placer closes a region to
# every other cell, so they go before repair and the clock tree add
# buffers that belong to no unit.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# scan_en gets its buffer tree here, with the other high-fanout nets
estimate_parasitics -placement
repair_design
detailed_placement

repair_timing -setup
cap_slvt $slvt_cap $slvt_margin
detailed_placement

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares go in once the logic has its places, so that the control
# units' cells tell where they stand denser.
place_spares $block
check_placement

# supplies in one piece, macros included
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage placed
write_verilog $build_dir/placed.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Functional mode, with ideal clocks: scan enable is held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $build_dir/place.rpt w]
puts $report [format "%-20s %10d"   cells         $cells]
puts $report [format "%-20s %10.3f" slvt_share    [expr {double($slvt) / $cells}]]
puts $report [format "%-20s %10.3f" slvt_limit    $slvt_limit]
puts $report [format "%-20s %10.1f" cell_area_um2 $cell_area]
puts $report [format "%-20s %10.3f" utilization   [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-20s %10.1f" wns_ps        [worst_slack -max]]
puts $report [format "%-20s %10.1f" tns_ps        [total_negative_slack -max]]
puts $report [format "%-20s %10s"   scan_chains   [join $lengths ,]]
close $report

# worst 20 paths of any group, for the RTL
set paths [open $build_dir/place_paths.rpt w]
puts $paths [format "%-60s %-60s %9s %9s %9s" startpoint endpoint arrival required slack]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] 0 19] {
  puts $paths [format "%-60s %-60s %9.1f %9.1f %9.1f" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path arrival] [get_property $path required] [get_property $path slack]]
}
close $paths
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance} > $build_dir/place_worst.rpt
