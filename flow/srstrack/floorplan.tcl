# ----------------------------------------------------------------------------
# floorplan.tcl  Core, macro row, pins, power grid and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../lib/stage.tcl]

load_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
load_constraints

set block [block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Cells and macros of the synthesized netlist fill the core to the start
# utilization. The core is a 3:2 rectangle, wider than tall.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Each macro is found by its master, its bank and, for the 256x128 ones,
# whether its name marks it as an accumulator.
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  if {![regexp $bank_pattern [$inst getName] -> bank]} {
    error "macro [$inst getName] has no bank index in its name"
  }
  set role state
  if {$master eq "fakeram_256x128" && [regexp -nocase $accumulator_pattern [$inst getName]]} {
    set role accumulator
  }
  dict lappend macros [list $master $bank $role] $inst
}

proc micron {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# The row is centred on the core and stands as high as the M4 track grid of
# the macro pins allows.
set row_width [expr {5 * $channel_width}]
foreach column $macro_columns {
  set master [[ord::get_db] findMaster [lindex $column 0 0]]
  set row_width [expr {$row_width + [micron [$master getWidth]]}]
}
if {$row_width > $core_width} {
  error "the macro row needs [format %.1f $row_width] um but the core is [format %.1f $core_width] um wide"
}

# Macros stacked in a column keep ten M4 tracks apart. Abutted, the lower
# macro's obstruction left rd_out[0] of the upper one, 0.048 um above its
# edge, without a clean way in, and the router shorted it to VSS.
set stack_gap [expr {10 * $macro_pitch_y}]

set x [snap_down [expr {$core_lx + ($core_width - $row_width) / 2}] $site_width]
set macro_bottom $core_uy
set column_index 0
foreach column $macro_columns {
  set height [expr {$stack_gap * ([llength $column] - 1)}]
  foreach slot $column {
    set height [expr {$height + [micron [[[ord::get_db] findMaster [lindex $slot 0]] getHeight]]}]
  }
  set y [snap_down [expr {$core_uy - $height}] $macro_pitch_y]
  set macro_bottom [expr {min($macro_bottom, $y)}]

  # The left column of a pair is mirrored, so that its pins face east.
  set orientation [expr {$column_index % 2 == 0 ? "MY" : "R0"}]
  foreach slot $column {
    set found [expr {[dict exists $macros $slot] ? [dict get $macros $slot] : {}}]
    if {[llength $found] != 1} {
      error "expected one macro for {$slot}, found [llength $found]"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + [micron [[$inst getMaster] getHeight]] + $stack_gap}]
  }

  set width [micron [[$inst getMaster] getWidth]]
  if {$column_index % 2 == 0} {
    set channel_lx [expr {$x + $width}]
    set x [expr {$channel_lx + $channel_width}]
  } else {
    # Soft blockage over the channel and its mouth keeps the global placer out,
    # where the pins need room for hold buffers and their routes.
    create_blockage -soft -region [list $channel_lx [expr {$macro_bottom - $channel_mouth}] $x $core_uy]
    set x [expr {$x + $width}]
  }
  incr column_index
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -unique $names]
}

# Stream ports stay level with the logic below the macro row.
set band "[format %.3f $core_ly]-[format %.3f $macro_bottom]"
set_io_pin_constraint -pin_names [port_names $west_pins]  -region left:$band
set_io_pin_constraint -pin_names [port_names $east_pins]  -region right:$band
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*

place_pin -pin_name $middle_pin -layer $pin_layer_v -location [list [expr {$die_ux / 2}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, and M9 vertical straps with stacked vias down to the
# rails. The stacks keep two cuts across, to leave tracks free on M3 to M7,
# and every via array takes the wider cut pitch, because pdngen's own pitch
# breaks the V6 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch_top

# The M8 straps run parallel to the rails and join only the M9 straps. In
# the rails' own grid pdngen takes the gaps between them for unfed channels.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $upper_offset
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $cut_pitch_top

# The macros' M4 supply pins join the M9 straps above them.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch $cut_pitch_top

pdngen

# Where an M8 strap lies on a rail of its own net under an M9 strap, the
# rail's stack and the strap each put a V8 array on the same spot, and the
# cuts of the two break the cut spacing rule. The smaller array, the
# stack's, is removed, since the strap's array joins the same two layers.
foreach net_name {VDD VSS} {
  set arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
      dict lappend arrays [$sbox getViaXY] $sbox
    }
  }
  dict for {spot boxes} $arrays {
    if {[llength $boxes] < 2} continue
    set ranked [lsort -integer -decreasing -index 0 [lmap box $boxes { list [expr {[$box getDX] * [$box getDY]}] $box }]]
    foreach entry [lrange $ranked 1 end] { odb::dbSBox_destroy [lindex $entry 1] }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop becomes its scan twin of the same drive and flavour. The twin
# has two more pins, so the instance is made anew under the same name. SE
# goes to scan_en, and SI waits for the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> kind flavour]} continue
  if {![dict exists $scan_twins $kind]} continue
  set twin [[ord::get_db] findMaster "[dict get $scan_twins $kind]_ASAP7_75t_$flavour"]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Synthesis ties the test enable of the clock gates that it infers low, which
# would stop their registers in shift. Each gate's SE goes to scan_en, and a
# tie cell left driving nothing is removed.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr retied
  if {$old_net eq "NULL" || [llength [$old_net getITerms]] > 1} continue
  foreach iterm [$old_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old_net
}
global_connect
puts "scan flops: $swapped"
puts "clock gates tied to scan_en: $retied"

save_stage floorplan

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-20s %10.2f" core_width_um   $core_width]
puts $report [format "%-20s %10.2f" core_height_um  $core_height]
puts $report [format "%-20s %10.1f" cell_area_um2   $cell_area]
puts $report [format "%-20s %10.1f" macro_area_um2  $macro_area]
puts $report [format "%-20s %10.3f" utilization     [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-20s %10.2f" macro_row_um    $row_width]
puts $report [format "%-20s %10d"   scan_flops      $swapped]
close $report
