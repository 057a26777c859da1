# ----------------------------------------------------------------------------
# sram_gate.tcl  Clock gates in front of the SRAM clock pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../flow/lib/stage.tcl]

set step      $::env(ECO_STEP)
set start_dir $::env(ECO_START)
set eco_dir   $::env(ECO_OUT)
file mkdir $eco_dir

# The RTL's gate is ICGx5 in LVT. Its SLVT twin, of the same layout and
# one BUFx16f wide, matches the delay of the buffer that it stands in for.
set gate_master          ICGx5_ASAP7_75t_SL
set enable_buffer_master BUFx4_ASAP7_75t_SL
set changed_file         $eco_dir/changed_nets.txt
set kept_file            $eco_dir/kept_nets.txt

set fill_masters {}
foreach flavour $layout_flavours {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells and blockages in each row, fill aside, as intervals in x
proc occupancy {block} {
  global fill_masters row_boxes
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  }
  set occupied {}
  set shapes {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
    lappend shapes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend shapes [$blockage getBBox] }
  }
  foreach box $shapes {
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    set index 0
    foreach row $row_boxes {
      lassign $row rx0 ry0 rx1 ry1
      if {$y1 > $ry0 && $y0 < $ry1 && $x1 > $rx0 && $x0 < $rx1} {
        dict lappend occupied $index [list $x0 $x1]
      }
      incr index
    }
  }
  return $occupied
}

# Wires of the routed layout on the cell layers, in buckets of 4 um, each
# with its net
set bucket_size 4000

proc bucket_keys {x0 y0 x1 y1} {
  global bucket_size
  set keys {}
  for {set i [expr {$x0 / $bucket_size}]} {$i <= $x1 / $bucket_size} {incr i} {
    for {set j [expr {$y0 / $bucket_size}]} {$j <= $y1 / $bucket_size} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc low_wires {block} {
  set wires {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set box [$shape getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach layer $layers {
        if {$layer ni {M1 M2}} continue
        foreach key [bucket_keys {*}$rect] { dict lappend wires $key [list $layer {*}$rect $net] }
      }
    }
  }
  return $wires
}

# Metal of a master on M1 and M2, pins and obstructions, in its own frame.
# The router reaches an M1 pin from M2, so the M2 above each signal pin
# counts too.
proc master_metal {master} {
  set shapes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$signal && [$layer getName] eq "M1"} {
          lappend shapes [list M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# Nets whose wires come within spacing of the master's metal at a place
# (line ends need more room along the preferred direction: M1 runs
# upright, M2 across)
proc metal_conflicts {wires metal x y orient height} {
  set side 20
  set end  80
  set nets {}
  foreach shape $metal {
    lassign $shape layer x0 y0 x1 y1
    if {$orient eq "MX"} {
      set top [expr {$height - $y0}]
      set y0 [expr {$height - $y1}]
      set y1 $top
    }
    lassign [expr {$layer eq "M2" ? [list $end $side] : [list $side $end]}] space_x space_y
    set x0 [expr {$x + $x0 - $space_x}]
    set x1 [expr {$x + $x1 + $space_x}]
    set y0 [expr {$y + $y0 - $space_y}]
    set y1 [expr {$y + $y1 + $space_y}]
    foreach key [bucket_keys $x0 $y0 $x1 $y1] {
      if {![dict exists $wires $key]} continue
      foreach wire [dict get $wires $key] {
        lassign $wire wire_layer wx0 wy0 wx1 wy1 net
        if {$wire_layer eq $layer && $wx1 > $x0 && $wx0 < $x1 && $wy1 > $y0 && $wy0 < $y1 && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# Free run of sites for a master near the place of the cell that it
# replaces. Fill gives way, cells do not. Among the places within 2 um of
# the nearest, the one whose metal meets the fewest wires is taken, since
# those wires must be routed again.
proc free_spot {occupied wires target_x target_y master} {
  global row_boxes
  set width  [$master getWidth]
  set height [$master getHeight]
  set metal  [master_metal $master]
  set reach  40000
  set window 2000
  set candidates {}
  set index 0
  foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1 orient site origin
    set dy [expr {abs($ry0 - $target_y)}]
    if {$dy > $reach} { incr index; continue }
    set intervals [lsort -integer -index 0 [expr {[dict exists $occupied $index] ? [dict get $occupied $index] : {}}]]
    set free_from $rx0
    foreach interval [concat $intervals [list [list $rx1 $rx1]]] {
      lassign $interval x0 x1
      set gap_end [expr {min($x0, $rx1)}]
      set first [expr {$origin + int(ceil(($free_from - $origin) / double($site))) * $site}]
      for {set x $first} {$x + $width <= $gap_end} {incr x $site} {
        if {abs($x - $target_x) > $reach} continue
        lappend candidates [list [expr {abs($x - $target_x) + $dy}] $x $ry0 $orient $index]
      }
      set free_from [expr {max($free_from, $x1)}]
    }
    incr index
  }
  if {![llength $candidates]} { error "no free place for [$master getName] within [expr {$reach / 1000}] um" }
  set candidates [lsort -integer -index 0 $candidates]
  set nearest [lindex $candidates 0 0]
  set best ""
  foreach candidate $candidates {
    lassign $candidate cost x y orient row_index
    if {$cost > $nearest + $window} break
    set nets [metal_conflicts $wires $metal $x $y $orient $height]
    if {$best eq "" || [llength $nets] < [llength [lindex $best 4]]} {
      set best [list $x $y $orient $row_index $nets]
    }
    if {![llength $nets]} break
  }
  return $best
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Each macro keeps its own leaf buffer, whose long wire up the channel to
# the clock pin stays as it is. The gate goes in front of that buffer and
# takes its clock from the net above the buffer that fed it, next to that
# upper buffer, so the gate's delay stands in for the upper buffer's and
# the macro's edge moves little. An upper buffer left with no load is
# taken out. The gate's enable is the net that the macro's chip enable
# comes from, ahead of the hold buffers on that pin, and its test enable
# joins the nearest true net of the scan enable tree. Nets whose wires lie
# where the gate's pins go are routed again with the gate's own nets.
proc edit_step {} {
  global start_dir eco_dir design gate_master changed_file kept_file fill_masters
  global enable_buffer_master

  load_libraries
  read_db $start_dir/$design.odb
  set block [block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_lib [[ord::get_db] findMaster $gate_master]

  # scan enable tree through buffers and inverters, true nets only
  set scan_tree [list [list [$block findNet scan_en] 0]]
  for {set index 0} {$index < [llength $scan_tree]} {incr index} {
    lassign [lindex $scan_tree $index] net inverted
    foreach load [loads_of $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend scan_tree [list $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  set scan_nets [lmap entry $scan_tree { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]

  # ----------------------------------------------------------------------------
  # Gates
  # ----------------------------------------------------------------------------

  set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
  set changed {}
  set moved {}
  set removed_cells {}
  set removed_nets {}
  set added_cells {}
  set swapped_drivers {}
  set buffer_lib [[ord::get_db] findMaster $enable_buffer_master]
  set kept_names {}
  set gates {}
  set occupied [occupancy $block]
  set wires [low_wires $block]
  set report [open $eco_dir/edit.rpt w]
  puts $report [format "%-38s %-24s %-24s %-12s %-12s %7s %s" macro "leaf buffer" "upper buffer" "enable net" \
    "test enable" "move um" "nets routed again"]

  foreach macro $macros {
    set inst [$block findInst $macro]

    # leaf of this pin alone, and the buffer above it
    set leaf_net [[$inst findITerm clk] getNet]
    set leaf [[driver_of $leaf_net] getInst]
    if {![is_buffer $leaf] || [llength [loads_of $leaf_net]] != 1} {
      error "$macro: [$leaf getName] drives more than this clock pin"
    }
    set branch_net [[$leaf findITerm A] getNet]
    set upper [[driver_of $branch_net] getInst]
    if {![is_buffer $upper]} { error "$macro: [$upper getName] above the leaf is no buffer" }
    set upper_name [$upper getName]
    set trunk_net [[$upper findITerm A] getNet]

    # enable ahead of the hold buffers
    set enable_net [[$inst findITerm ce_in] getNet]
    while {[is_buffer [set source [[driver_of $enable_net] getInst]]]} {
      set enable_net [[$source findITerm A] getNet]
    }

    # gate beside the upper buffer
    lassign [$upper getLocation] upper_x upper_y
    regsub {\.macro$} $macro {_gate.gate} gate_name
    regsub {\.macro$} $macro {_clk} gated_name
    set master $gate_lib
    set gate [odb::dbInst_create $block $master $gate_name]
    lassign [free_spot $occupied $wires $upper_x $upper_y $master] gate_x gate_y orient row_index nets
    $gate setOrient $orient
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    dict lappend occupied $row_index [list $gate_x [expr {$gate_x + [$master getWidth]}]]
    lappend gates $gate

    # nearest true scan enable net
    lassign [centre $gate] x y
    set scan_net ""
    set scan_distance 1e18
    foreach net $scan_nets {
      foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $scan_distance} {
          set scan_net $net
          set scan_distance $distance
        }
      }
    }

    # connections
    set gated_net [odb::dbNet_create $block $gated_name]
    $gated_net setSigType CLOCK
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $gated_net
    [$gate findITerm CLK]  connect $trunk_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm SE]   connect $scan_net

    # The enable's driver is a small gate beside the macro's pins, often far
    # from the clock gate, so a buffer beside that driver carries the enable
    # over the distance. The gate sits high in the tree and is clocked about
    # 120 ps before the macro at SS, so the driver takes its SLVT twin, of
    # the same layout, to keep the enable's setup.
    set driver [[driver_of $enable_net] getInst]
    lassign [$driver getLocation] driver_x driver_y
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$driver getMaster] getName] -> stem]} {
      lappend swapped_drivers "[$driver getName] [[$driver getMaster] getName] ${stem}SL"
      $driver swapMaster [[ord::get_db] findMaster ${stem}SL]
    }
    regsub {\.macro$} $macro {_enable_buffer} buffer_name
    regsub {\.macro$} $macro {_gate_enable} buffered_name
    set buffer [odb::dbInst_create $block $buffer_lib $buffer_name]
    lassign [free_spot $occupied $wires $driver_x $driver_y $buffer_lib] buffer_x buffer_y buffer_orient buffer_row buffer_nets
    $buffer setOrient $buffer_orient
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    dict lappend occupied $buffer_row [list $buffer_x [expr {$buffer_x + [$buffer_lib getWidth]}]]
    lappend gates $buffer
    lappend added_cells $buffer_name
    set buffered_net [odb::dbNet_create $block $buffered_name]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $buffered_net
    [$gate findITerm ENA] connect $buffered_net
    set nets [concat $nets $buffer_nets]

    foreach net [list $branch_net $trunk_net $gated_net $enable_net $buffered_net $scan_net] {
      if {$net ni $changed} { lappend changed $net }
    }
    foreach net [list $trunk_net $enable_net] {
      if {[$net getName] ni $kept_names} { lappend kept_names [$net getName] }
    }

    # an upper buffer with nothing left to drive
    if {![llength [loads_of $branch_net]]} {
      lappend removed_cells $upper_name
      lappend removed_nets [$branch_net getName]
      odb::dbInst_destroy $upper
      set changed [lsearch -all -inline -not -exact $changed $branch_net]
      odb::dbNet_destroy $branch_net
    }

    foreach net $nets {
      if {$net in $changed} continue
      lappend changed $net
      lappend moved $net
    }
    puts $report [format "%-38s %-24s %-24s %-12s %-12s %7.1f %s" $macro [$leaf getName] $upper_name \
      [$enable_net getName] [$scan_net getName] \
      [expr {(abs($gate_x - $upper_x) + abs($gate_y - $upper_y)) / double($dbu)}] [lmap net $nets { $net getName }]]
  }

  # The clock trunks and the enables keep their wires, and the router
  # joins the new pins to them, because a trunk drawn anew here came out
  # up to 20 ps slower. The rest are drawn anew.
  foreach net $changed {
    if {[$net getName] in $kept_names} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # ----------------------------------------------------------------------------
  # Fill
  # ----------------------------------------------------------------------------

  # Only fill gives way to the gates, and the gaps are filled again under
  # new names.
  set removed 0
  foreach gate $gates {
    set box [$gate getBBox]
    foreach inst [$block getInsts] {
      if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
      set fill [$inst getBBox]
      if {[$fill xMax] <= [$box xMin] || [$fill xMin] >= [$box xMax]} continue
      if {[$fill yMax] <= [$box yMin] || [$fill yMin] >= [$box yMax]} continue
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  filler_placement -prefix ECO_FILL_ $fill_masters
  global_connect
  check_placement

  foreach gate $gates {
    lassign [$gate getLocation] x y
    puts $report [format "placed %-40s %s at %8.3f %8.3f" [$gate getName] [[$gate getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $report "fill cells taken out under the gates: $removed"
  puts $report "upper buffers taken out: [join $removed_cells]"
  puts $report "their nets taken out: [join $removed_nets]"
  puts $report "enable buffers added: [join $added_cells]"
  foreach entry $swapped_drivers {
    puts $report [format "enable driver %s takes %s for %s" {*}[lrange $entry 0 0] [lindex $entry 2] [lindex $entry 1]]
  }
  puts $report "nets to route: [llength $changed], of which [llength $moved] only because the gates cover their wires"
  close $report

  set list [open $changed_file w]
  foreach net $changed { puts $list [$net getName] }
  close $list
  set list [open $kept_file w]
  foreach name $kept_names { puts $list $name }
  close $list

  write_db  $eco_dir/edit.odb
  write_def $eco_dir/edit.def
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router moves neighbouring wires when it routes into a finished
# layout. Here it sees only the changed nets: every other net is made
# special, and the wires of those near the changed nets become fixed
# special wires, so that the changed nets are routed around them. The
# result is spliced back into the edited DEF, so no other wire moves.
proc route_step {} {
  global eco_dir design changed_file kept_file signal_layers clock_layers

  # Clocks are read so that the clock nets keep to their own layers.
  load_libraries
  read_def $eco_dir/edit.def
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  set block [block]
  set dbu [$block getDbUnitsPerMicron]

  set changed {}
  set file [open $changed_file]
  foreach name [split [string trim [read $file]] "\n"] { lappend changed [$block findNet $name] }
  close $file
  set file [open $kept_file]
  set kept_names [split [string trim [read $file]] "\n"]
  close $file

  # Nets added after a round that left violations lose their wires here.
  foreach net $changed {
    if {[$net getName] in $kept_names} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # area around the changed nets
  set margin [expr {15 * $dbu}]
  set areas {}
  foreach net $changed {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }

  # hold every other net
  set held 0
  set shapes 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set near 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} {
      set special [odb::dbSWire_create $net ROUTED]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
      incr held
    }
    odb::dbWire_destroy $wire
  }
  puts "held as special wires: $held nets, $shapes shapes"

  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -verbose
  detailed_route -output_drc $eco_dir/route_drc.rpt -no_timing -verbose 1
  write_def $eco_dir/routed_changes.def
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The spliced DEF is read into a new database, from which the views and
# the parasitics of both corners are written.
proc finish_step {} {
  global eco_dir design fill_masters tap_master platform

  load_libraries
  read_def $eco_dir/spliced.def
  set ::clock_tree_built 1
  load_constraints
  check_placement

  write_db  $eco_dir/$design.odb
  write_def $eco_dir/$design.def
  write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_dir/$design.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {ss ff} {
    write_spef $eco_dir/$design.$corner.spef
  }
  detailed_route -check_only -output_drc $eco_dir/check_drc.rpt
}

# ----------------------------------------------------------------------------
# Tune
# ----------------------------------------------------------------------------

# At FF a macro's edge may come at most 5 ps later than in the start
# layout, since its input pins were repaired to a few ps above their hold.
# A leaf buffer whose macro misses that takes a faster flavour of the same
# layout, which needs no new wires.
proc tune_step {} {
  global eco_dir design fill_masters tap_master tech_lef cell_lefs macro_lefs layout_flavours macro_libs platform

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners ff
  foreach lib [concat [corner_libs FF $layout_flavours] $macro_libs] { read_liberty $lib }
  source $platform/setRC.tcl
  read_db $eco_dir/$design.odb
  read_spef $eco_dir/$design.ff.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set block [block]

  set before {}
  set file [open $eco_dir/arrivals_before_ff.txt]
  foreach line [split [string trim [read $file]] "\n"] { dict set before [lindex $line 0] [lindex $line 1] }
  close $file

  set limit 4.0
  set faster {R L L SL}
  set report [open $eco_dir/tune.rpt w]
  foreach macro [dict keys $before] {
    set inst [$block findInst $macro]
    set leaf [[driver_of [[$inst findITerm clk] getNet]] getInst]
    while {1} {
      set delta [expr {[get_property [get_pins $macro/clk] arrival_max_rise] - [dict get $before $macro]}]
      set master [[$leaf getMaster] getName]
      if {$delta <= $limit || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} break
      set twin [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
      $leaf swapMaster $twin
      puts $report [format "%-40s %+6.1f ps at FF: %s takes %s" $macro $delta [$leaf getName] [$twin getName]]
    }
  }
  close $report

  write_db  $eco_dir/$design.odb
  write_def $eco_dir/$design.def
  write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_dir/$design.v
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets drawn anew in the route step can come out longer than they were,
# and the trunks that took new loads move some registers' clocks by a few
# ps. At SS, a driver whose routed net breaks the slew margin, and the
# slowest cell of the worst path while it misses the setup margin, take a
# faster flavour of the same layout, so no wire moves.
proc repair_step {} {
  global eco_dir design fill_masters tap_master tech_lef cell_lefs macro_lefs layout_flavours macro_libs
  global platform changed_file

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners ss
  foreach lib [concat [corner_libs SS $layout_flavours] $macro_libs] { read_liberty $lib }
  source $platform/setRC.tcl
  read_db $eco_dir/$design.odb
  read_spef $eco_dir/$design.ss.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set block [block]

  set slew_limit   300.0
  set setup_margin 5.0
  set faster {R L L SL}
  set report [open $eco_dir/repair.rpt w]

  proc faster_twin {inst} {
    upvar faster faster
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} { return "" }
    return [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
  }

  # slew on the nets routed anew
  set file [open $changed_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    for {set round 0} {$round < 3} {incr round} {
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $slew_limit} break
      set driver [[driver_of $net] getInst]
      set twin [faster_twin $driver]
      if {$twin eq ""} break
      puts $report [format "slew %6.1f ps on %s: %s takes %s" $worst $name [$driver getName] [$twin getName]]
      $driver swapMaster $twin
    }
  }

  # setup, one cell of the worst path at a time
  for {set round 0} {$round < 60} {incr round} {
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= $setup_margin} break
    set slowest ""
    set slowest_delay -1
    set previous ""
    # the path's pins run from its end back to its start
    foreach pin [lreverse [[$end path] pins]] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL"} continue
      set inst [$term getInst]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$previous ne "" && [$inst getName] eq [lindex $previous 0] && [$term isOutputSignal]} {
        set delay [expr {$arrival - [lindex $previous 1]}]
        if {$delay > $slowest_delay && [faster_twin $inst] ne "" && [[$term getNet] getSigType] ne "CLOCK"} {
          set slowest $inst
          set slowest_delay $delay
        }
      }
      set previous [list [$inst getName] $arrival]
    }
    if {$slowest eq ""} {
      puts $report [format "setup %+6.1f ps at %s: no cell left to swap" $slack [get_full_name [$end pin]]]
      break
    }
    set twin [faster_twin $slowest]
    puts $report [format "setup %+6.1f ps at %s: %s takes %s" $slack [get_full_name [$end pin]] [$slowest getName] [$twin getName]]
    $slowest swapMaster $twin
  }
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "worst setup slack at SS after repair: %+.1f ps" [expr {[$end slack] * 1e12}]]
  close $report

  write_db  $eco_dir/$design.odb
  write_def $eco_dir/$design.def
  write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_dir/$design.v
}

switch $step {
  repair { repair_step }
  edit   { edit_step }
  route  { route_step }
  finish { finish_step }
  tune   { tune_step }
  default { error "unknown step $step" }
}
