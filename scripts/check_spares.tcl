# ----------------------------------------------------------------------------
# check_spares.tcl  Spare clusters against the spare plan
# ----------------------------------------------------------------------------

# The floorplan check sources this section. Run alone, it reads a routed
# layout, such as a metal ECO's, and judges only the spares.
set spares_alone [expr {![info exists block]}]
if {$spares_alone} {
  source $::env(CHECK_SETUP)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(CHECK_DEF)

  set db     [ord::get_db]
  set block  [[$db getChip] getBlock]
  set dbu    [$block getDbUnitsPerMicron]
  set faults {}
  proc fault {text} {
    lappend ::faults $text
  }
  proc um {value} {
    return [expr {$value / double($::dbu)}]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
}


# Spare clusters for metal-only changes: at least 110, at least 0.8% of the
# other cells' area, spread over the whole core, and at least as dense over
# the control logic as elsewhere. The number in a cell's name gives its
# cluster (spare_017_nand2_0).
set spare_kinds   {NAND2* 2 NOR2* 2 INV* 2 {AO21* *MUX*} 1 BUF* 1 SDFH* 1}
set control_units {scoreboard sequencer ahb_regs clock_control ingress}

proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc spare_tie {inst} {
  return [expr {[string match spare_* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]}]
}

# Cells of a metal ECO's change list (CHECK_USED) stand in the base layers
# as before, so they count in the clusters, but are wired as logic.
set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
  set parser [file join [file dirname [info script]] spare_isolation.py]
  if {[catch {exec python3 $parser --print-used --used $::env(CHECK_USED)} used]} {
    fault [lindex [split $used \n] 0]
    set used {}
  }
  dict for {name master} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "$name of the change list $::env(CHECK_USED) is not in $::env(CHECK_DEF)"
    } elseif {[[$inst getMaster] getName] ne $master} {
      fault "$name is [[$inst getMaster] getName] in $::env(CHECK_DEF) but $master in the change list"
    }
  }
}

proc listed {inst} {
  return [dict exists $::used [$inst getName]]
}

set clusters {}
set spare_area 0.0
set other_area 0.0
set control_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  # Fill and decap cells of a finished layout hold no logic.
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set other_area [expr {$other_area + $area}]
  if {[lindex [split [$inst getName] .] 0] in $control_units} {
    lappend control_centres [box_centre [$inst getBBox]]
  }
}

# cluster contents and the middle of each whole cluster
set cluster_points {}
dict for {cluster cells} $clusters {
  set masters [lmap inst $cells { [$inst getMaster] getName }]
  set complete 1
  foreach {patterns count} $spare_kinds {
    set found 0
    foreach master $masters {
      foreach pattern $patterns { if {[string match $pattern $master]} { incr found; break } }
    }
    if {$found < $count} {
      fault "spare cluster $cluster holds $found of [join $patterns { or }], not $count"
      set complete 0
    }
  }
  if {!$complete} continue
  set xs [lmap inst $cells { lindex [box_centre [$inst getBBox]] 0 }]
  set ys [lmap inst $cells { lindex [box_centre [$inst getBBox]] 1 }]
  lappend cluster_points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
if {[llength $cluster_points] < 110} {
  fault "[llength $cluster_points] whole spare clusters, fewer than 110"
}
set spare_share [expr {$other_area > 0 ? 100 * $spare_area / $other_area : 0}]
if {$spare_share < 0.8} {
  fault [format "spare cells cover %.2f%% of the other cells' area, less than 0.8%%" $spare_share]
}

# The rows stand in the core less the macro row. Their box is cut into a
# coarse grid, every bin of which must hold a cluster.
set rows_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![llength $rows_box]} { set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign $rows_box lx ly ux uy
  set rows_box [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
    [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
}
lassign [lmap value $rows_box { um $value }] rows_lx rows_ly rows_ux rows_uy

proc bin_of {x y columns rows} {
  global rows_lx rows_ly rows_ux rows_uy
  set column [expr {int(($x - $rows_lx) / ($rows_ux - $rows_lx) * $columns)}]
  set row    [expr {int(($y - $rows_ly) / ($rows_uy - $rows_ly) * $rows)}]
  return [list [expr {min($columns - 1, max(0, $column))}] [expr {min($rows - 1, max(0, $row))}]]
}

set held {}
foreach point $cluster_points { dict incr held [bin_of {*}$point 4 3] }
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    if {[dict exists $held "$column $row"]} continue
    set width  [expr {($rows_ux - $rows_lx) / 4}]
    set height [expr {($rows_uy - $rows_ly) / 3}]
    fault [format "bin %d,%d of 4 x 3 over the rows (x %.0f to %.0f um, y %.0f to %.0f um) holds no spare cluster" \
      $column $row [expr {$rows_lx + $column * $width}] [expr {$rows_lx + ($column + 1) * $width}] \
      [expr {$rows_ly + $row * $height}] [expr {$rows_ly + ($row + 1) * $height}]]
  }
}

# A bin of a finer grid stands over the control logic when it holds at
# least its even share of the control units' cells. Density counts the
# clusters against the bins' free area, which a 1 um raster finds outside
# the macros' keep-outs and the placement blockages.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
}
set keepouts $blockage_boxes
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
    [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { return 1 }
  }
  return 0
}

set density_columns 16
set density_rows    5
set control_count {}
foreach point $control_centres { dict incr control_count [bin_of {*}$point $density_columns $density_rows] }
set even [expr {double([llength $control_centres]) / ($density_columns * $density_rows)}]
set free {}
for {set y [expr {$rows_ly + 0.5}]} {$y < $rows_uy} {set y [expr {$y + 1.0}]} {
  for {set x [expr {$rows_lx + 0.5}]} {$x < $rows_ux} {set x [expr {$x + 1.0}]} {
    if {![kept_out $x $y]} { dict incr free [bin_of $x $y $density_columns $density_rows] }
  }
}
set held_fine {}
foreach point $cluster_points { dict incr held_fine [bin_of {*}$point $density_columns $density_rows] }
set tally {control {0 0.0} other {0 0.0}}
dict for {bin area} $free {
  set count [expr {[dict exists $control_count $bin] ? [dict get $control_count $bin] : 0}]
  set kind [expr {$count > 0 && $count >= $even ? "control" : "other"}]
  lassign [dict get $tally $kind] clusters_in area_in
  set found [expr {[dict exists $held_fine $bin] ? [dict get $held_fine $bin] : 0}]
  dict set tally $kind [list [expr {$clusters_in + $found}] [expr {$area_in + $area}]]
}
set density {}
foreach kind {control other} {
  lassign [dict get $tally $kind] count area
  dict set density $kind [expr {$area > 0 ? 1000.0 * $count / $area : 0.0}]
}
if {[dict get $density control] < [dict get $density other]} {
  fault [format "spare clusters stand %.2f per 1000 um2 over the control logic, fewer than the %.2f elsewhere" \
    [dict get $density control] [dict get $density other]]
}

# Every spare cell stands outside the placement blockages (the keep-outs
# are checked with every cell above), has each input held by a spare tie
# cell and drives nothing. A spare flop so takes no clock and no scan data.
# A listed gate's wiring is left to the isolation check of the netlist, and
# a listed tie cell may also hold listed gates, which an unlisted one may
# not.
dict for {cluster cells} $clusters {
  foreach inst $cells {
    set name [$inst getName]
    set centre [box_centre [$inst getBBox]]
    foreach box $blockage_boxes {
      lassign $box lx ly ux uy
      lassign $centre x y
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { fault "spare cell $name stands in a placement blockage" }
    }
    if {[listed $inst] && ![spare_tie $inst]} continue
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
        if {[spare_tie $inst]} {
          foreach load [$net getITerms] {
            set reader [$load getInst]
            if {![string match spare_* [$reader getName]]} {
              fault "spare tie cell $name drives [$reader getName], which is no spare"
            } elseif {[listed $reader] && ![listed $inst] && ![info exists unlisted_tie($name,$reader)]} {
              fault "spare tie cell $name drives [$reader getName] of the change list, but is not on it"
              set unlisted_tie($name,$reader) 1
            }
          }
          if {[llength [$net getBTerms]]} { fault "spare tie cell $name drives a port" }
        } elseif {$loads > 0} {
          fault "spare output $name/$pin drives $loads loads"
        }
        continue
      }
      set tied 0
      if {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [spare_tie [$driver getInst]]} { set tied 1 }
        }
      }
      if {$tied} continue
      set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
      if {$flop && $pin eq "CLK"} {
        fault "spare flop $name has its clock pin on $net_name, not on a spare tie cell"
      } elseif {$flop && $pin in {SI SE}} {
        fault "spare flop $name has $pin on $net_name, not on a spare tie cell, so it may sit in a scan chain"
      } else {
        fault "spare input $name/$pin is on $net_name, not on a spare tie cell"
      }
    }
  }
}
puts [format "spare clusters %d whole, cells %.2f%% of the other cells' area, %.2f and %.2f per 1000 um2 over the control logic and elsewhere, %d used" \
  [llength $cluster_points] $spare_share [dict get $density control] [dict get $density other] [dict size $used]]

if {$spares_alone} {
  if {[llength $faults]} {
    foreach text $faults { puts "FAIL: $text" }
    exit 1
  }
  puts "PASS: spare targets of $::env(CHECK_DEF)"
}
