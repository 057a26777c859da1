# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(CHECK_SETUP)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [[$db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set tech  [$db getTech]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if {$utilization != 0.62} { fault "start utilization is set to $utilization, not 0.62" }
if {$aspect != 1.5}       { fault "core aspect is set to $aspect, not 1.5 (3:2)" }
if {$scan_chains != 16}   { fault "scan_chains is set to $scan_chains, not 16" }
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $high] > [layer_number M7]} { fault "$kind nets may use $high, above M7" }
  if {[layer_number $low] < [layer_number M1]}  { fault "$kind nets may use $low, below M1" }
}

# ----------------------------------------------------------------------------
# Core and start utilization
# ----------------------------------------------------------------------------

# No rows stand beside the macro row, so the rows do not span the core, and
# the core is taken as the die less its margin.
set die      [$block getDieArea]
set margin   [expr {round($core_margin * $dbu)}]
set core_top [expr {[$die yMax] - $margin}]
set core_width  [um [expr {[$die dx] - 2 * $margin}]]
set core_height [um [expr {[$die dy] - 2 * $margin}]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 1.5) > 0.01} {
  fault [format "core is %.1f x %.1f um, a ratio of %.3f, not 3:2" $core_width $core_height $ratio]
}

# The start utilization counts the cells of the synthesized netlist.
set netlist [open $::env(CHECK_NETLIST)]
set cell_area 0.0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL" || [$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start - 0.62) > 0.01} {
  fault [format "start utilization is %.3f, not 0.62" $start]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $macros] != 12} { fault "[llength $macros] macros, not 12" }

# Pins of fakeram lie on its west edge before mirroring.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro [$inst getName] stands in [$inst getOrient]; only R0 and MY keep its pins upright on M4"
  }
  dict lappend columns [$box xMin] $inst
}
if {[dict size $columns] != 10} { fault "macros stand in [dict size $columns] columns, not 10" }

set previous ""
set banks {}
foreach x [lsort -integer [dict keys $columns]] {
  set column [dict get $columns $x]
  set top [tcl::mathfunc::max {*}[lmap inst $column { [$inst getBBox] yMax }]]
  if {[um [expr {$core_top - $top}]] > 1.0} {
    fault "macro column at x = [format %.1f [um $x]] um stops [format %.1f [um [expr {$core_top - $top}]]] um below the north edge"
  }
  set sides [lsort -unique [lmap inst $column { pin_side $inst }]]
  if {[llength $sides] != 1} { fault "macro column at x = [format %.1f [um $x]] um mixes pin sides" }
  foreach inst $column {
    if {[regexp $bank_pattern [$inst getName] -> bank]} { dict lappend banks $bank [um $x] }
  }

  # Each west-facing column must face an east-facing one across a channel.
  if {$sides eq "west"} {
    if {$previous eq "" || [lindex $previous 1] ne "east"} {
      fault "macro column at x = [format %.1f [um $x]] um faces no pins across its channel"
    } else {
      set channel [um [expr {$x - [lindex $previous 0]}]]
      if {$channel < 8.0 || $channel > 12.0} {
        fault [format "channel at x = %.1f um is %.1f um wide, not about 10" [um $x] $channel]
      }
    }
  }
  set previous [list [[[lindex $column 0] getBBox] xMax] $sides]
}

# Banks run from west to east.
set last -1
foreach bank [lsort -integer [dict keys $banks]] {
  set xs [dict get $banks $bank]
  set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  if {$middle <= $last} { fault "bank $bank does not stand east of bank [expr {$bank - 1}]" }
  set last $middle
}

# No cell may stand in a macro's keep-out.
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set lowest [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] yMin }]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $lowest - $halo_dy} continue
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dx && [$box xMin] < [$keep xMax] + $halo_dx &&
        [$box yMax] > [$keep yMin] - $halo_dy && [$box yMin] < [$keep yMax] + $halo_dy} {
      fault "cell [$inst getName] stands in the keep-out of [$macro getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number M7]} {
        fault "pin [$bterm getName] is on [[$box getTechLayer] getName], above M7"
      }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want south
  if {[string match ingress_* $name]} { set want west }
  if {[string match egress_* $name]}  { set want east }
  set side [edge $bterm]
  if {$side ne $want} { fault "pin $name is on the $side edge, not the $want edge" }
}

set clock_pin [lindex [[$block findBTerm $middle_pin] getBPins] 0]
set clock_x [[lindex [$clock_pin getBoxes] 0] xCenter]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($clock_x - $middle) > 0.05 * [$die dx]} {
  fault [format "%s is %.1f um from the middle of the south edge" $middle_pin [um [expr {abs($clock_x - $middle)}]]]
}

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------

# The pin feeds the root gate and the always-on head buffer. Each stands
# fixed within 5 um of the pin and drives one fixed buffer within 3 um.
proc centre_distance {a_box b_box} {
  set dx [expr {abs(([$a_box xMin] + [$a_box xMax]) - ([$b_box xMin] + [$b_box xMax])) / 2}]
  set dy [expr {abs(([$a_box yMin] + [$a_box yMax]) - ([$b_box yMin] + [$b_box yMax])) / 2}]
  return [um [expr {$dx + $dy}]]
}

set pin_box [lindex [$clock_pin getBoxes] 0]
set entry_kinds {}
foreach iterm [[[$block findBTerm $middle_pin] getNet] getITerms] {
  set gate [$iterm getInst]
  set name [$gate getName]
  set master [[$gate getMaster] getName]
  if {$name eq $always_on_head && [string match BUF* $master]} {
    set kind always_on
  } elseif {[string match ICG* $master]} {
    set kind gated
  } else {
    fault "$middle_pin feeds $name ($master), neither a clock gate nor the always-on head buffer"
    continue
  }
  lappend entry_kinds $kind
  if {[$gate getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "root gate $name is not fixed" }
  set away [centre_distance [$gate getBBox] $pin_box]
  if {$away > 5.0} { fault [format "root gate %s stands %.1f um from %s" $name $away $middle_pin] }

  set loads {}
  set output ""
  foreach pin [$gate getITerms] {
    if {[$pin isOutputSignal]} { set output $pin }
  }
  foreach load [[$output getNet] getITerms] {
    if {![$load isOutputSignal]} { lappend loads [$load getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    fault "root gate $name drives [llength $loads] cells, not one buffer"
    continue
  }
  set buffer [lindex $loads 0]
  set apart [centre_distance [$gate getBBox] [$buffer getBBox]]
  if {$apart > 3.0} { fault [format "buffer of root gate %s stands %.1f um from it" $name $apart] }
  if {[$buffer getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "buffer of root gate $name is not fixed" }
}
if {[lsort $entry_kinds] ne {always_on gated}} {
  fault "$middle_pin feeds branch heads [join [lsort $entry_kinds] {, }], not one gated and one always-on"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Supply straps: M8 horizontal and M9 vertical, nothing above.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fault "no supply net $name"; continue }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number M9]} { fault "$name has straps on $layer" }
      if {$layer eq "M8" && [$box getDX] > [$box getDY]} { dict set found M8 1 }
      if {$layer eq "M9" && [$box getDY] > [$box getDX]} { dict set found M9 1 }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $found $layer]} { fault "$name has no $layer straps in their direction" }
  }
}

# Signal wires, where routed, stay on M1 to M7. A via counts by its top
# layer.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
set top_signal [layer_number M7]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_signal} {
      fault "net [$net getName] is routed above M7"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      set input [$gate findITerm CLK]
      if {$input eq "NULL"} { set input [$gate findITerm A] }
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

# A buffer or an inverter of any name: one input, one output.
proc single {inst} {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  return [expr {$signals == 2}]
}

# What a net reaches through buffers, inverters and lockup latches: ports,
# the flops of SI pins and the latches passed.
proc reach {net} {
  set found {ports {} flops {} latches {}}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { dict lappend found ports [$bterm getName] }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { dict lappend found flops $inst; continue }
        if {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          dict lappend found latches $inst
        } elseif {![single $inst]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
        }
      }
    }
    set nets $further
  }
  return $found
}

set flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lappend flops $inst
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}

if {$stitched > 0} {
  set chained 0
  set fabric_chains 0
  set lockup_latches 0
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set out "scan_out\[$index\]"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set ended 0
    while {$net ne "NULL"} {
      set found [reach $net]
      if {$out in [dict get $found ports]} { set ended 1; break }
      set next [dict get $found flops]
      if {[llength $next] != 1} {
        set at [expr {[llength $chain] ? "[[lindex $chain end] getName]" : "scan_in\[$index\]"}]
        fault "chain $index leads to [llength $next] scan inputs after $at, its flop [llength $chain]"
        break
      }
      set flop [lindex $next 0]
      if {$flop in $chain} { fault "chain $index loops"; break }
      set latches [dict get $found latches]
      if {[llength $chain] && [clock_port $flop] ne [clock_port [lindex $chain end]]} {
        # A change of clock needs one latch, open while the launching
        # clock is low, so that the later clock may come up to half a
        # period late.
        set launch [clock_port [lindex $chain end]]
        if {[llength $latches] != 1} {
          fault "chain $index passes from $launch to [clock_port $flop] at [$flop getName] through [llength $latches] lockup latches, not one"
        } elseif {[clock_port [lindex $latches 0]] ne $launch} {
          fault "lockup latch [[lindex $latches 0] getName] of chain $index is clocked from '[clock_port [lindex $latches 0]]', not $launch"
        } else {
          incr lockup_latches
        }
      } elseif {[llength $latches]} {
        fault "chain $index passes [llength $latches] latches where it keeps its clock, before [$flop getName]"
      }
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} { fault "chain $index does not reach $out" }
    if {![llength $chain]} continue
    incr chained [llength $chain]
    # A chain starts on core_clk flops and may end on ahb_hclk flops, behind
    # a lockup latch on core_clk.
    set clocks [lmap flop $chain { clock_port $flop }]
    set sequence {}
    foreach clock $clocks { if {[lindex $sequence end] ne $clock} { lappend sequence $clock } }
    if {$sequence ni {core_clk {core_clk ahb_hclk}}} {
      fault "chain $index runs through the clocks [join $sequence { then }]"
    }
    if {[lindex $sequence end] eq "ahb_hclk"} { incr fabric_chains }
    lappend lengths [llength $chain]
    if {[string match $sync_first_stage [[lindex $chain end] getName]]} {
      fault "chain $index ends on a synchronizer's first stage"
    }
  }
  if {$chained != [llength $flops]} {
    fault "chains hold $chained of [llength $flops] scan flops"
  }
  if {$fabric_chains != 1} { fault "$fabric_chains chains end on ahb_hclk flops, not one" }
  puts "scan chains: [join $lengths ,], $lockup_latches lockup latches where a chain changes clock"

  # Shift time follows the longest chain.
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set even [expr {double([llength $flops]) / $scan_chains}]
    if {$longest > 1.01 * $even} {
      fault [format "the longest chain holds %d flops, over 1%% above the even share of %.1f" $longest $even]
    }
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_spares.tcl]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "start utilization %.3f, core %.1f x %.1f um, %d macros, %d scan flops" \
  $start $core_width $core_height [llength $macros] [llength $flops]]
if {[llength $faults]} {
  foreach text $faults { puts "FAIL: $text" }
  exit 1
}
puts "PASS: floorplan, scan and spare targets"
