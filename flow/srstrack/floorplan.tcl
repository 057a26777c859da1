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

# The die is fixed. Cells and macros of the synthesized netlist are counted
# against it, and a netlist more than a point off 62% stops the floorplan,
# because the outline would then no longer fit it. The band was half a point
# until the root clock gate, whose netlist fills 61.2%.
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

set core_lx     $core_margin
set core_ly     $core_margin
set die_ux      $die_width
set die_uy      $die_height
set core_ux     [expr {$die_ux - $core_margin}]
set core_uy     [expr {$die_uy - $core_margin}]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set sites [expr {$core_width / $site_width}]
set rows  [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "the core of [format %.3f $core_width] x [format %.3f $core_height] um is not a whole number of sites and rows"
}

set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start_utilization - $utilization) > 0.01} {
  error [format "the netlist fills %.3f of the fixed core, not %.2f" $start_utilization $utilization]
}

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

# Macros stacked in a column keep at least ten M4 tracks apart. Abutted, the
# lower macro's obstruction left rd_out[0] of the upper one, 0.048 um above
# its edge, without a clean way in, and the router shorted it to VSS. The gap
# is widened until the upper macro's supply pins keep the lower one's phase.
proc stack_gap {height} {
  global macro_pitch_y pin_pitch
  set span [expr {$pin_pitch * ceil(($height + 10 * $macro_pitch_y) / $pin_pitch - 1e-6)}]
  return [expr {$span - $height}]
}

proc column_height {column} {
  set height 0.0
  foreach slot [lrange $column 0 end-1] {
    set lower [micron [[[ord::get_db] findMaster [lindex $slot 0]] getHeight]]
    set height [expr {$height + $lower + [stack_gap $lower]}]
  }
  return [expr {$height + [micron [[[ord::get_db] findMaster [lindex $column end 0]] getHeight]]}]
}

# Every column stands on the pin phase of the first one, as high as it fits.
set phase [snap_down [expr {$core_uy - [column_height [lindex $macro_columns 0]]}] $macro_pitch_y]

set x [snap_down [expr {$core_lx + ($core_width - $row_width) / 2}] $site_width]
set macro_bottom $core_uy
set band_ly $core_ly
set band_uy $core_uy
set column_index 0
foreach column $macro_columns {
  set height [column_height $column]
  set y [expr {$phase + $pin_pitch * floor(($core_uy - $height - $phase) / $pin_pitch + 1e-6)}]
  set y [expr {round($y * $dbu) / double($dbu)}]
  set macro_bottom [expr {min($macro_bottom, $y)}]
  set band_ly [expr {max($band_ly, $y)}]
  set band_uy [expr {min($band_uy, $y + $height)}]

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
    set lower [micron [[$inst getMaster] getHeight]]
    set y [expr {$y + $lower + [stack_gap $lower]}]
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

# Beside the macro row only slivers of rows would remain, fed by nothing but
# the M9 straps from below, and their corners had the worst drop of the die.
# They are removed, so that the M8 band straps run across the whole core.
set row_limit [expr {round(($band_ly - $halo_y) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $row_limit} { odb::dbRow_destroy $row }
}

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
# Clock entry
# ----------------------------------------------------------------------------

# The core_clk port feeds exactly two cells: the root gate and the
# always-on branch's head buffer.
set entry_net [[$block findBTerm $middle_pin] getNet]
set root_gates {}
foreach iterm [$entry_net getITerms] {
  set cell [$iterm getInst]
  if {[$cell getName] eq $always_on_head} {
    set branch always_on
  } elseif {[string match ICG* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    set branch gated
  } else {
    error "$middle_pin feeds [$cell getName]/[[$iterm getMTerm] getName], neither a clock gate nor $always_on_head"
  }
  if {[dict exists $root_gates $branch]} { error "$middle_pin feeds two $branch branch heads" }
  dict set root_gates $branch $cell
}
if {[lsort [dict keys $root_gates]] ne {always_on gated}} {
  error "$middle_pin feeds the [join [dict keys $root_gates] { and }] branch only"
}

proc overlaps {row_box lx ux} {
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
    if {[$box xMin] < $ux && [$box xMax] > $lx} { return 1 }
  }
  return 0
}

# Each cell goes to the first free sites from x outwards, east or west.
proc place_beside {inst row x direction} {
  global site_width
  set dbu   [[block] getDbUnitsPerMicron]
  set box   [$row getBBox]
  set site  [expr {round($site_width * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set lx [expr {[$box xMin] + $site * round(($x - [$box xMin]) / double($site))}]
  if {$direction eq "west"} { set lx [expr {$lx - $width}] }
  while {[overlaps $box $lx [expr {$lx + $width}]]} {
    set lx [expr {$direction eq "east" ? $lx + $site : $lx - $site}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $lx [$box yMin]
  $inst setPlacementStatus FIRM
  return [expr {$direction eq "east" ? $lx + $width : $lx}]
}

set entry_row ""
foreach row [$block getRows] {
  if {$entry_row eq "" || [[$row getBBox] yMin] < [[$entry_row getBBox] yMin]} { set entry_row $row }
}
set pin_x [[lindex [[lindex [[$block findBTerm $middle_pin] getBPins] 0] getBoxes] 0] xCenter]
set gap   [expr {round($entry_gap * $dbu)}]

# The gate's output now drives only its buffer, and the buffer takes over
# the branch.
set entry_cells {}
dict for {branch gate} $root_gates {
  set direction [expr {$branch eq "gated" ? "east" : "west"}]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set branch_net [$output getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $entry_buffer] "${branch}_root_buffer"]
  set short  [odb::dbNet_create $block "${branch}_root_clk"]
  $short setSigType CLOCK
  $output disconnect
  $output connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm Y] connect $branch_net

  set offset [expr {$direction eq "east" ? $gap : -$gap}]
  set edge [place_beside $gate $entry_row [expr {$pin_x + $offset}] $direction]
  place_beside $buffer $entry_row $edge $direction
  lappend entry_cells $gate $buffer
}
set_dont_touch [lmap inst $entry_cells { $inst getName }]
foreach inst $entry_cells {
  puts [format "clock entry: %-24s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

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

# M8 over the rails joins the M9 straps of the rail grid. In the rails' own
# grid pdngen takes the gaps between the M9 straps for unfed channels.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $upper_offset
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $cut_pitch_top

# The macros' M4 supply pins join the M9 straps above them.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo [list 0 $halo_y 0 $halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch $cut_pitch_top

pdngen

# Over the macro row the rails' M8 straps would cross the band straps, so
# they and their V8 arrays are removed there.
set band_x0 [expr {round($core_lx * $dbu)}]
set band_x1 [expr {round($core_ux * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMin] < $row_limit} continue
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8" || [$sbox getDY] != round($upper_width * $dbu)} continue
      } elseif {[[$sbox getTechLayer] getName] ne "M8" || [$sbox getDY] != round($upper_width * $dbu)} {
        continue
      }
      odb::dbSBox_destroy $sbox
    }
  }
}

# M8 straps over the macro row, across the whole core, where no rows stand. Each lies on one net's pins of every macro, so the stacks from
# those pins to M9 pass through it and join it to the straps above.
set tech       [[ord::get_db] getTech]
set band_layer [$tech findLayer M8]
set band_half  [expr {$band_width / 2}]
set band_rows  {}
foreach {net_name offset} $pin_offsets {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set y [expr {$phase + $offset}]
  while {$y - $band_half < $band_ly} { set y [expr {$y + $pin_pitch}] }
  while {$y + $band_half <= $band_uy} {
    odb::dbSBox_create $swire $band_layer $band_x0 [expr {round(($y - $band_half) * $dbu)}] \
      $band_x1 [expr {round(($y + $band_half) * $dbu)}] STRIPE
    dict lappend band_rows $net_name [expr {round($y * $dbu)}]
    set y [expr {$y + $pin_pitch}]
  }
}

# Each crossing of an M8 band strap with an M9 strap of its net gets a V8
# array across the whole strap, where the strap lies wholly over the band. Over a macro the array replaces the stack's
# two cuts, which alone left the band straps 3 ohm from M9, and over the
# channels no stack joins the two layers at all.
set cut      [expr {round(0.04 * $dbu)}]
set cut_step [expr {round($cut_pitch_top * $dbu)}]
lassign $band_cuts columns rows
set params [odb::dbViaParams]
$params setBottomLayer $band_layer
$params setCutLayer [$tech findLayer V8]
$params setTopLayer [$tech findLayer M9]
$params setXCutSize $cut
$params setYCutSize $cut
$params setXCutSpacing [expr {$cut_step - $cut}]
$params setYCutSpacing [expr {$cut_step - $cut}]
$params setNumCutCols $columns
$params setNumCutRows $rows
$params setXBottomEnclosure [expr {(round($strap_width * $dbu) - ($columns - 1) * $cut_step - $cut) / 2}]
$params setYBottomEnclosure [expr {(round($band_width * $dbu) - ($rows - 1) * $cut_step - $cut) / 2}]
$params setXTopEnclosure [expr {(round($strap_width * $dbu) - ($columns - 1) * $cut_step - $cut) / 2}]
$params setYTopEnclosure [expr {(round($band_width * $dbu) - ($rows - 1) * $cut_step - $cut) / 2}]
set band_via [odb::dbVia_create $block band_via8]
$band_via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
$band_via setViaParams $params

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set band_straps {}
  set stack_cuts  {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
          dict lappend stack_cuts [lindex [$sbox getViaXY] 1] $sbox
        }
        continue
      }
      if {[[$sbox getTechLayer] getName] ne "M9" || [$sbox getDX] > [$sbox getDY]} continue
      if {[$sbox xMin] < $band_x0 || [$sbox xMax] > $band_x1} continue
      lappend band_straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox xMin] [$sbox xMax]]
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set added 0
  set replaced 0
  foreach y [dict get $band_rows $net_name] {
    set on_row [expr {[dict exists $stack_cuts $y] ? [dict get $stack_cuts $y] : {}}]
    foreach sbox $on_row {
      set cut_x [lindex [$sbox getViaXY] 0]
      foreach strap $band_straps {
        lassign $strap x strap_lx strap_ux
        if {$cut_x >= $strap_lx && $cut_x <= $strap_ux} {
          odb::dbSBox_destroy $sbox
          incr replaced
          break
        }
      }
    }
    foreach strap $band_straps {
      odb::dbSBox_create $swire $band_via [lindex $strap 0] $y STRIPE
      incr added
    }
  }
  puts "band vias $net_name $added, replacing $replaced stack cuts"
}

# Where an M8 strap lies on a rail of its own net under an M9 strap, the
# rail's stack and the strap each put a V8 array there, and the cuts of the
# two break the cut spacing rule. Of two arrays of a net closer than the cut
# spacing, the smaller is removed, since the larger joins the same layers.
set cut_space [expr {round(0.057 * $dbu)}]
set bin_size  [expr {2 * $dbu}]
foreach net_name {VDD VSS} {
  set arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
      lappend arrays [list [expr {[$sbox getDX] * [$sbox getDY]}] $sbox]
    }
  }
  set bins {}
  set removed 0
  foreach entry [lsort -integer -decreasing -index 0 $arrays] {
    set sbox [lindex $entry 1]
    set x0 [expr {[$sbox xMin] - $cut_space}]
    set y0 [expr {[$sbox yMin] - $cut_space}]
    set x1 [expr {[$sbox xMax] + $cut_space}]
    set y1 [expr {[$sbox yMax] + $cut_space}]
    set keys {}
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} { lappend keys "$bx,$by" }
    }
    set clash 0
    foreach key $keys {
      if {![dict exists $bins $key]} continue
      foreach kept [dict get $bins $key] {
        lassign $kept kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { set clash 1; break }
      }
      if {$clash} break
    }
    if {$clash} {
      odb::dbSBox_destroy $sbox
      incr removed
      continue
    }
    set kept [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    foreach key $keys { dict lappend bins $key $kept }
  }
  puts "V8 arrays of $net_name removed as duplicates: $removed"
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
puts $report [format "%-20s %10.2f" die_width_um    $die_width]
puts $report [format "%-20s %10.2f" die_height_um   $die_height]
puts $report [format "%-20s %10.1f" die_area_um2    [expr {$die_width * $die_height}]]
puts $report [format "%-20s %10.3f" utilization     $start_utilization]
puts $report [format "%-20s %10.3f" utilization_plan $utilization]
puts $report [format "%-20s %10.2f" macro_row_um    $row_width]
puts $report [format "%-20s %10d"   scan_flops      $swapped]
close $report
