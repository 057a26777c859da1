# ----------------------------------------------------------------------------
# revision.tcl  REVISION register from spare cells, metal only
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../flow/lib/stage.tcl]
source [file join [file dirname [info script]] ../flow/lib/spares.tcl]

set step      $::env(ECO_STEP)
set start_dir $::env(ECO_START)
set eco_dir   $::env(ECO_OUT)
file mkdir $eco_dir

set changes_file $eco_dir/changes.txt
set nets_file    $eco_dir/changed_nets.txt
set trim_file    $eco_dir/trim_pins.txt
set stubs_file   $eco_dir/stubs.txt

# Release 2.2. Each bit's merge gate reads the tie cell of this value.
set revision 0x22
set data_bits 8

# The change is routed on these layers alone, so that no other mask moves.
set metal_layers M2-M4

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# The decode of word address 0x03F in a read data phase, from the register
# outputs. The registers drive QN, so an address bit of one reads low. Each
# gate is {name kind inputs}, and an input is a register output (reg NAME)
# or an earlier gate's output. The tree is that of the patched RTL's own
# synthesis, a twelve-input AND, mapped onto the spare NAND2 and NOR2.
set decode_gates {
  address_1_0   NOR2  {{reg data_address[0]} {reg data_address[1]}}
  address_3_2   NOR2  {{reg data_address[2]} {reg data_address[3]}}
  address_5_4   NOR2  {{reg data_address[4]} {reg data_address[5]}}
  address_7_6   NAND2 {{reg data_address[6]} {reg data_address[7]}}
  address_9_8   NAND2 {{reg data_address[8]} {reg data_address[9]}}
  valid_7_6     NOR2  {{reg data_valid} address_7_6}
  read_5_4      NAND2 {{reg data_write} address_5_4}
  read_9_4      NOR2  {address_9_8 read_5_4}
  low_half      NAND2 {address_1_0 address_3_2}
  high_half     NAND2 {valid_7_6 read_9_4}
  hit           NOR2  {low_half high_half}
}

proc register_inst {block name} {
  set prefix "ahb_regs.$name\$_"
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $plain] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] registers match ahb_regs.$name" }
  return [lindex $found 0]
}

# Free spare gates by kind, as {inst cluster centre}
proc free_spares {block} {
  global spare_prefix
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\\w+)_?\\d*\$" [$inst getName] -> cluster kind]} continue
    set master [[$inst getMaster] getName]
    set function [lindex [split $master x] 0]
    dict lappend free $function [list $inst $cluster [centre $inst]]
  }
  return $free
}

# The spare of a kind nearest a point, taken from the free ones
proc take_spare {freeVar function point} {
  upvar $freeVar free
  set best -1
  set best_distance 0
  set index 0
  foreach entry [dict get $free $function] {
    set d [distance [lindex $entry 2] $point]
    if {$best < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  if {$best < 0} { error "no free spare $function" }
  set entry [lindex [dict get $free $function] $best]
  dict set free $function [lreplace [dict get $free $function] $best $best]
  return $entry
}

proc tie_net {block cluster level} {
  global spare_prefix
  set net [$block findNet [format "%s%s_%s" $spare_prefix $cluster $level]]
  if {$net eq "NULL"} { error "no $level tie net in spare cluster $cluster" }
  return $net
}

proc tie_cell {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { error "tie net [$net getName] has no driver" }
  return [$driver getInst]
}

# Every input of a spare is taken off its tie net before it is wired.
# Spares and their tie nets are marked do-not-touch against repair, so the
# mark is lifted for the edit and set again at its end.
proc rewire {iterm net changedVar} {
  upvar $changedVar changed
  set old [$iterm getNet]
  if {$old eq $net} return
  [$iterm getInst] setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} { $other setDoNotTouch 0 }
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] pins_removed
    $iterm disconnect
  }
  $iterm connect $net
  if {![dict exists $changed [$net getName]]} { dict set changed [$net getName] pins_added }
}

proc edit_step {} {
  global start_dir eco_dir design decode_gates revision data_bits spare_prefix
  global changes_file nets_file trim_file

  load_libraries
  read_db $start_dir/$design.odb
  set block [block]
  set free [free_spares $block]
  set changed {}
  set rows {}
  set report [open $eco_dir/edit.rpt w]

  # Port buffers and the data nets that feed them
  set bits {}
  for {set bit 0} {$bit < $data_bits} {incr bit} {
    set port [$block findBTerm "ahb_hrdata\[$bit\]"]
    set buffer [[driver_of [$port getNet]] getInst]
    set input {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { lappend input $iterm }
    }
    if {[llength $input] != 1} { error "the driver of ahb_hrdata\[$bit\] is no buffer" }
    set input [lindex $input 0]
    set data [$input getNet]
    set source [[driver_of $data] getInst]
    dict set bits $bit [list $buffer $input $data $source]
  }

  # Merge gates. A bit's cost is the wire from the data net's driver to the
  # gate and on to the port buffer. The cheapest free pair goes first.
  set merges {}
  set candidates [dict get $free AO21]
  while {[dict size $merges] < $data_bits} {
    set best {}
    dict for {bit entry} $bits {
      if {[dict exists $merges $bit]} continue
      lassign $entry buffer input data source
      foreach candidate $candidates {
        set point [lindex $candidate 2]
        set cost [expr {[distance [centre $source] $point] + [distance $point [centre $buffer]]}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $bit $candidate] }
      }
    }
    lassign $best cost bit candidate
    dict set merges $bit [list {*}$candidate $cost]
    set candidates [lsearch -all -inline -not -exact $candidates $candidate]
  }
  dict set free AO21 $candidates

  # Decode gates, from the registers outward
  set registers {}
  set points {}
  foreach {name kind inputs} $decode_gates {
    foreach input $inputs {
      if {[lindex $input 0] ne "reg"} continue
      set inst [register_inst $block [lindex $input 1]]
      dict set registers [lindex $input 1] $inst
      lappend points [centre $inst]
    }
  }
  set gate_nets {}
  set gate_insts {}
  foreach {name kind inputs} $decode_gates {
    set xs {}
    set ys {}
    foreach input $inputs {
      if {[lindex $input 0] eq "reg"} {
        lassign [centre [dict get $registers [lindex $input 1]]] x y
      } else {
        lassign [centre [dict get $gate_insts $input]] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set point [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]]
    lassign [take_spare free $kind $point] inst cluster
    dict set gate_insts $name $inst
    set net [odb::dbNet_create $block revision_$name]
    dict set gate_nets $name $net
    dict set changed [$net getName] new
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    foreach input $inputs iterm $pins {
      if {[lindex $input 0] eq "reg"} {
        set register [dict get $registers [lindex $input 1]]
        set source [[$register findITerm QN] getNet]
        set from "[lindex $input 1] (QN)"
      } else {
        set source [dict get $gate_nets $input]
        set from $input
      }
      rewire $iterm $source changed
    }
    [$inst findITerm Y] connect $net
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $cluster "decode $name = $kind of [join [lmap input $inputs { expr {[lindex $input 0] eq "reg" ? "[lindex $input 1]_n" : $input} }] {, }]"]
    puts $report [format "decode %-10s %-5s %-20s %7.1f um from its inputs" $name $kind [$inst getName] \
      [um [distance [centre $inst] $point]]]
  }

  # The decode net's buffer, nearest the middle of the merge gates
  set xs [lmap {bit entry} $merges { lindex $entry 2 0 }]
  set ys [lmap {bit entry} $merges { lindex $entry 2 1 }]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lassign [take_spare free BUF $middle] decode_buffer cluster
  set decode [odb::dbNet_create $block revision_decode]
  dict set changed [$decode getName] new
  rewire [$decode_buffer findITerm A] [dict get $gate_nets hit] changed
  [$decode_buffer findITerm Y] connect $decode
  lappend rows [list [$decode_buffer getName] [[$decode_buffer getMaster] getName] $cluster "decode buffer, drives the merge gates"]

  # Merge ahead of each port buffer: Y = B | (A1 & A2), with A1 the decode,
  # A2 the tie of the bit's value and B the old data. The port buffer keeps
  # the old data net and its wire, which the merge gate now drives, and the
  # old driver moves to a new net into B.
  dict for {bit entry} $merges {
    lassign $entry inst cluster point cost
    lassign [dict get $bits $bit] buffer input data source
    set level [expr {($revision >> $bit) & 1 ? "high" : "low"}]
    set tie [tie_net $block $cluster $level]
    set feed [odb::dbNet_create $block revision_data_$bit]
    dict set changed [$feed getName] new
    set driver [driver_of $data]
    $driver disconnect
    $driver connect $feed
    dict set changed [$data getName] pins_removed
    rewire [$inst findITerm A1] $decode changed
    rewire [$inst findITerm A2] $tie changed
    rewire [$inst findITerm B] $feed changed
    [$inst findITerm Y] connect $data
    set tie_inst [tie_cell $tie]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $cluster \
      "ahb_hrdata\[$bit\] merge ahead of [$buffer getName], value from [$tie_inst getName]"]
    lappend rows [list [$tie_inst getName] [[$tie_inst getMaster] getName] $cluster \
      "tie of [$inst getName]/A2, bit $bit = [expr {$level eq "high"}]"]
    puts $report [format "bit %d  %-18s %-6s %-24s %-18s wire estimate %6.1f um" $bit [$inst getName] $level \
      [$buffer getName] [$source getName] [um $cost]]
  }

  # Used spares and the spare tie nets keep their marks.
  foreach row $rows {
    [$block findInst [lindex $row 0]] setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} { $net setDoNotTouch 1 }
  }

  # Loads of the new nets
  foreach name [concat [dict keys $gate_nets] decode] {
    set net [$block findNet revision_$name]
    puts $report [format "net %-22s %2d loads" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  }
  dict for {name register} $registers {
    set net [[$register findITerm QN] getNet]
    puts $report [format "register %-16s QN net %-12s %2d loads" $name [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  }

  # Every changed net keeps its wires. A net that lost a pin is trimmed
  # after the edit, and the router joins the new pins to what is left. The
  # trim needs the pins that stay on each such net.
  set kept {}
  set file [open $trim_file w]
  dict for {name kind} $changed {
    set net [$block findNet $name]
    if {$kind ne "new"} { lappend kept $name }
    if {$kind ne "pins_removed"} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      puts $file [format "%s %s/%s %d %d %d %d" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      puts $file [format "%s %s %d %d %d %d" $name [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $file

  set file [open $changes_file w]
  puts $file "# Spare cells used by the release 2.2 metal ECO, and the tie cells that they read."
  puts $file "# Written by eco/revision.tcl."
  puts $file [format "%-24s %-24s %-8s %s" instance cell cluster function]
  foreach row [lsort -index 0 -unique $rows] {
    puts $file [format "%-24s %-24s %-8s %s" {*}$row]
  }
  close $file
  set file [open $nets_file w]
  foreach name [lsort [dict keys $changed]] { puts $file $name }
  close $file

  puts $report "spare cells used: [llength [lsort -index 0 -unique $rows]]"
  puts $report "nets changed: [dict size $changed], of which [llength $kept] keep their wires, trimmed where they lost a pin"
  close $report

  write_db  $eco_dir/edit.odb
  write_def $eco_dir/edit.def
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router moves neighbouring wires when it routes into a finished
# layout. Here it sees only the changed nets: every other net, clock nets
# included, is made special with its wires as special wires, so that the
# changed nets are routed around them. Only the changed nets are spliced
# back into the trimmed DEF.
proc route_step {} {
  global eco_dir nets_file metal_layers stubs_file

  load_libraries
  read_def $eco_dir/trimmed.def
  set block [block]

  set changed {}
  set file [open $nets_file]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the edited layout" }
    lappend changed $net
  }
  close $file
  set held 0
  set shapes 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
    odb::dbWire_destroy $wire
    incr held
  }
  puts "held as special wires: $held nets, $shapes shapes"

  # The router draws anew a net that has wire above its top layer. Such a
  # net keeps its wire here as special wiring, the pins that the wire
  # reaches leave it for the session, and a pin at each open end of the
  # wire takes their place, so that only the new pins are routed to it.
  set ends {}
  set reached {}
  set file [open $stubs_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line name kind a b c
    if {$kind eq "reached"} {
      lassign [split $a /] inst_name pin_name
      dict lappend reached $name [[$block findInst $inst_name] findITerm $pin_name]
    } else {
      dict lappend ends $name [list $a $b $c]
    }
  }
  close $file

  # The via onto a pin that leaves stays out of the session's wiring, or it
  # would short to the pin. The spliced layout keeps it.
  dict for {name points} $ends {
    set net [$block findNet $name]
    set boxes {}
    if {[dict exists $reached $name]} {
      foreach iterm [dict get $reached $name] {
        lappend boxes [$iterm getBBox]
        $iterm disconnect
        puts "stub $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] leaves for the route"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set on_pin 0
          foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set on_pin 1 }
          }
          if {$on_pin} continue
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    foreach point $points {
      lassign $point layer_name x y
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      set half [expr {[$layer getWidth] / 2}]
      set bterm [odb::dbBTerm_create $net "${name}_end_${x}_${y}"]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      $bpin setPlacementStatus FIRM
      puts "stub $name: open end on $layer_name at $x $y"
    }
  }

  set_routing_layers -signal $metal_layers -clock $metal_layers
  global_route -verbose
  detailed_route -output_drc $eco_dir/route_drc.rpt -no_timing -verbose 1
  write_def $eco_dir/routed_changes.def
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The spliced DEF is read into a new database, from which the netlist and
# the parasitics of both corners are written.
proc finish_step {} {
  global eco_dir design tap_master platform layout_flavours

  load_libraries
  read_def $eco_dir/spliced.def
  set ::clock_tree_built 1
  load_constraints
  check_placement

  set fill_masters {}
  foreach flavour $layout_flavours {
    lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_db  $eco_dir/$design.odb
  write_def $eco_dir/$design.def
  write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_dir/$design.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {ss ff} {
    write_spef $eco_dir/$design.$corner.spef
  }
  detailed_route -check_only -output_drc $eco_dir/check_drc.rpt
}

switch $step {
  edit   { edit_step }
  route  { route_step }
  finish { finish_step }
  default { error "unknown step $step" }
}
