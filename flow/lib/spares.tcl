# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

set spare_prefix   spare_
set spare_clusters 120
set spare_units    {scoreboard sequencer ahb_regs clock_control ingress}

# Cluster points keep this far from macro keep-outs and blockages, so that
# a cluster, about 2 um wide in two rows, stays clear of them after
# legalization.
set spare_margin   3.0

# Cells of one cluster, as name, master and the tie cell that holds its
# inputs. All are RVT, which leaks least while the spares idle. The
# dont_use list bars the xp and x1p sizes, whose pins crowd the rows, and
# the spares keep to it although no repair picks them: the gates are x1,
# and the inverter and buffer x2, so that either can drive an ECO net.
set spare_cells {
  nand2_0 NAND2x1_ASAP7_75t_R high
  nand2_1 NAND2x1_ASAP7_75t_R high
  nor2_0  NOR2x1_ASAP7_75t_R  low
  nor2_1  NOR2x1_ASAP7_75t_R  low
  inv_0   INVx2_ASAP7_75t_R   low
  inv_1   INVx2_ASAP7_75t_R   low
  ao21    AO21x1_ASAP7_75t_R  low
  buf     BUFx2_ASAP7_75t_R   low
  flop    SDFHx1_ASAP7_75t_R  low
}
set spare_ties {
  tielo   TIELOx1_ASAP7_75t_R low
  tiehi   TIEHIx1_ASAP7_75t_R high
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Box of all rows, which is the core less the macro row
proc spare_area {block} {
  set area {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $area]} { set area $edges; continue }
    lassign $area lx ly ux uy
    set area [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  }
  return $area
}

# Macros with their halo (their own, else the floorplan's) and every
# blockage, widened by the margin
proc spare_keepouts {block} {
  global spare_margin
  set dbu    [$block getDbUnitsPerMicron]
  set margin [expr {round($spare_margin * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] west south east north
    } else {
      set east  [expr {[info exists ::halo_x] ? round($::halo_x * $dbu) : 0}]
      set north [expr {[info exists ::halo_y] ? round($::halo_y * $dbu) : 0}]
      set west $east
      set south $north
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $west - $margin}] [expr {[$box yMin] - $south - $margin}] \
      [expr {[$box xMax] + $east + $margin}] [expr {[$box yMax] + $north + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc spare_inside {x y box} {
  lassign $box lx ly ux uy
  return [expr {$x > $lx && $x < $ux && $y > $ly && $y < $uy}]
}

# A point in a keep-out moves to the nearest edge of it that is clear of
# every other and inside the rows, or is dropped when there is none.
proc spare_clear {x y keepouts area} {
  lassign $area area_lx area_ly area_ux area_uy
  set candidates [list [list $x $y]]
  foreach box $keepouts {
    if {![spare_inside $x $y $box]} continue
    lassign $box lx ly ux uy
    lappend candidates [list [expr {$lx - 1}] $y] [list [expr {$ux + 1}] $y] \
      [list $x [expr {$ly - 1}]] [list $x [expr {$uy + 1}]]
  }
  set best {}
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {$cx <= $area_lx || $cx >= $area_ux || $cy <= $area_ly || $cy >= $area_uy} continue
    set blocked 0
    foreach box $keepouts {
      if {[spare_inside $cx $cy $box]} { set blocked 1; break }
    }
    if {$blocked} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![llength $best] || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Centres of the cells whose names put them in a control unit
proc spare_control_centres {block} {
  global spare_units
  set centres {}
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] ni $spare_units} continue
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# The rows are cut into a grid. A bin that holds at least its even share of
# the control cells gets two clusters on its diagonal, any other bin one in
# its middle, so that the control logic has twice the density of the lanes.
proc spare_grid {area columns rows centres keepouts} {
  lassign $area lx ly ux uy
  set width  [expr {double($ux - $lx) / $columns}]
  set height [expr {double($uy - $ly) / $rows}]
  set counts {}
  foreach centre $centres {
    lassign $centre x y
    set column [expr {min($columns - 1, max(0, int(($x - $lx) / $width)))}]
    set row    [expr {min($rows - 1, max(0, int(($y - $ly) / $height)))}]
    dict incr counts "$column $row"
  }
  set share [expr {double([llength $centres]) / ($columns * $rows)}]

  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {$lx + $column * $width}]
      set y0 [expr {$ly + $row * $height}]
      set count [expr {[dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0}]
      set control [expr {$count > 0 && $count >= $share}]
      if {$control} {
        set spots [list {0.25 0.25} {0.75 0.75}]
      } else {
        set spots [list {0.5 0.5}]
      }
      foreach spot $spots {
        lassign $spot fx fy
        set point [spare_clear [expr {round($x0 + $fx * $width)}] [expr {round($y0 + $fy * $height)}] $keepouts $area]
        if {[llength $point]} { lappend points [list {*}$point $control] }
      }
    }
  }
  return $points
}

# The grid whose cluster count comes nearest the target, of bins no more
# than twice as wide as high or the other way round, as {columns rows
# points}
proc spare_points {block} {
  global spare_clusters
  set area     [spare_area $block]
  set keepouts [spare_keepouts $block]
  set centres  [spare_control_centres $block]
  lassign $area lx ly ux uy
  set aspect [expr {double($ux - $lx) / ($uy - $ly)}]

  set best {}
  set best_score 0
  for {set rows 1} {$rows <= 20} {incr rows} {
    for {set columns 1} {$columns <= 60} {incr columns} {
      set shape [expr {$aspect * $rows / $columns}]
      if {$shape < 0.5 || $shape > 2.0 || $columns * $rows > $spare_clusters} continue
      set points [spare_grid $area $columns $rows $centres $keepouts]
      set score [expr {abs([llength $points] - $spare_clusters) + abs(log($shape))}]
      if {![llength $best] || $score < $best_score} {
        set best [list $columns $rows [lsort -integer -index 0 [lsort -integer -index 1 $points]]]
        set best_score $score
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The row whose middle lies nearest y, and its neighbour on the side of y,
# from the bottom up
proc spare_rows {block x y} {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box yMin] $row]
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] < 2} { error "no two rows near [list $x $y]" }
  return [lmap entry [lsort -integer -index 1 [lrange $found 0 1]] { lindex $entry 2 }]
}

proc spare_cell {block master name} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "no spare $name of $master" }
  return $cell
}

# Every cluster's cells are made, tied and set down in two rows around its
# point, largest first into the emptier row. Legalization then takes them
# to free sites nearby.
proc place_spares {block} {
  global spare_prefix spare_cells spare_ties
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} { error "spare cells already stand in the block" }
  }

  lassign [spare_points $block] columns rows points
  set clusters {}
  set index 0
  foreach point $points {
    lassign $point x y control
    set stem [format "%s%03d" $spare_prefix $index]
    set nets [dict create low [odb::dbNet_create $block ${stem}_low] high [odb::dbNet_create $block ${stem}_high]]
    set cells {}
    foreach {name master level} $spare_ties {
      set inst [spare_cell $block $master ${stem}_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect [dict get $nets $level] }
      }
      lappend cells $inst
    }
    foreach {name master level} $spare_cells {
      set inst [spare_cell $block $master ${stem}_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $nets $level] }
      }
      lappend cells $inst
    }

    set widths {0 0}
    set lines {{} {}}
    foreach inst [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
      }}} $cells] {
      set line [expr {[lindex $widths 1] < [lindex $widths 0]}]
      lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
      lset lines $line [concat [lindex $lines $line] [list $inst]]
    }
    foreach row [spare_rows $block $x $y] width $widths line $lines {
      set box  [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr {[$box xMin] + $site * round(double($x - $width / 2 - [$box xMin]) / $site)}]
      foreach inst $line {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth]}]
      }
    }
    lappend clusters [list $stem $x $y $control]
    incr index
  }
  global_connect

  # Repair and buffering leave the spare gates, tie cells and tie nets
  # alone. The flops stay free, because a flop marked so stops the clock
  # tree builder even when no clock reaches it.
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} { $net setDoNotTouch 1 }
  }

  detailed_placement
  check_placement
  spare_report $block $clusters "$columns x $rows"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc spare_report {block clusters grid} {
  global spare_prefix
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach cluster $clusters {
    lassign $cluster stem x y
    dict set points $stem [list $x $y]
  }
  set cells 0
  set spare_area 0.0
  set cell_area 0.0
  set moved 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> stem]} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr cells
    set spare_area [expr {$spare_area + $area}]
    lassign [dict get $points $stem] x y
    lassign [$inst getLocation] cell_x cell_y
    set moved [expr {max($moved, (abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu))}]
  }
  puts [format "spare clusters: %d on a %s grid, %d over the control logic" \
    [llength $clusters] $grid [llength [lsearch -all -index 3 $clusters 1]]]
  puts [format "spare cells: %d, %.1f um2, %.2f%% of the other cells' area, at most %.1f um from their point" \
    $cells $spare_area [expr {100 * $spare_area / $cell_area}] $moved]
}

# One line for every spare cell: master, instance, location in um and
# cluster
proc write_spare_list {block file} {
  global spare_prefix
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] [format "%-22s %-22s %10.3f %10.3f %7s" [[$inst getMaster] getName] \
      [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cluster]]
  }
  if {![llength $rows]} { error "no spare cell in the block" }
  set out [open $file w]
  puts $out [format "%-22s %-22s %10s %10s %7s" cell instance x_um y_um cluster]
  foreach row [lsort -index 0 $rows] { puts $out [lindex $row 1] }
  close $out
}
