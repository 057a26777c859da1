# ----------------------------------------------------------------------------
# root_gate_picture.tcl  PNGs of the clock entry and always-on branch
# ----------------------------------------------------------------------------

source $::env(FLOW_SETUP)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc clock_cell {master} {
  foreach pattern {BUF* INV* ICG*} { if {[string match $pattern $master]} { return 1 } }
  return 0
}

proc tied_high {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc loads {net} {
  set cells {}
  if {$net eq "NULL"} { return $cells }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
  }
  return $cells
}

# Nets and cells of a branch, from its head down to the registers
proc branch {head} {
  set nets {}
  set cells {}
  set front [list [output_net $head]]
  while {[llength $front]} {
    set further {}
    foreach net $front {
      if {$net eq "NULL"} continue
      lappend nets $net
      foreach inst [loads $net] {
        lappend cells $inst
        if {[clock_cell [[$inst getMaster] getName]]} { lappend further [output_net $inst] }
      }
    }
    set front $further
  }
  return [list $nets $cells]
}

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------

# The root gate and the always-on head are fixed beside the core_clk pin,
# and the clock tree's buffers on the way to them are not. The head is a
# buffer, or in older layouts a clock gate whose enable is tied high.
set root_gates {}
set heads      {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set further {}
  foreach net $front {
    foreach inst [loads $net] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[tied_high [$inst findITerm ENA]]} { lappend heads $inst } else { lappend root_gates $inst }
      } elseif {[clock_cell $master] && [$inst isFixed]} {
        lappend heads $inst
      } elseif {[clock_cell $master] && [output_net $inst] ne "NULL"} {
        lappend further [output_net $inst]
      }
    }
  }
  set front $further
}
if {[llength $root_gates] != 1 || [llength $heads] != 1} {
  error "core_clk reaches root gates {[lmap inst $root_gates { $inst getName }]} and heads {[lmap inst $heads { $inst getName }]}"
}
set root_gate [lindex $root_gates 0]
set head      [lindex $heads 0]

# ----------------------------------------------------------------------------
# Highlights
# ----------------------------------------------------------------------------

# The GUI has eight highlight groups of fixed colours, drawn in order, so
# the few cells of the clock entry take the last groups to stay on top.
set kinds {
  0 green        spares     "spare cells"
  1 yellow       registers  "always-on registers"
  2 cyan         branch     "always-on clock nets"
  3 magenta      head       "always-on head and its root buffer"
  4 red          root       "root gate, its root buffer and the trunk net"
  7 blue         lockup     "lockup latches and their D and Q nets"
}
set highlighted [dict create]
proc highlight {kind type object} {
  global kinds highlighted
  foreach {group colour name text} $kinds {
    if {$name ne $kind} continue
    if {$type eq "inst"} { gui::highlight_inst [$object getName] $group } else { gui::highlight_net [$object getName] $group }
    dict incr highlighted $kind
    return
  }
  error "no highlight group for $kind"
}

lassign [branch $head] always_on_nets always_on_cells
foreach net $always_on_nets { highlight branch net $net }
foreach inst $always_on_cells {
  if {![clock_cell [[$inst getMaster] getName]]} { highlight registers inst $inst }
}

foreach inst [concat [list $root_gate] [loads [output_net $root_gate]]] { highlight root inst $inst }
set trunk [output_net [lindex [loads [output_net $root_gate]] 0]]
if {$trunk ne "NULL"} { highlight root net $trunk }
foreach inst [concat [list $head] [loads [output_net $head]]] { highlight head inst $inst }

set lockups {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { highlight spares inst $inst }
  if {[string match DLL* [[$inst getMaster] getName]]} {
    highlight lockup inst $inst
    foreach pin {D Q} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { highlight lockup net $net }
    }
    lappend lockups $inst
  }
}

puts "root gate [$root_gate getName], always-on head [$head getName] ([[$head getMaster] getName])"
puts "always-on branch: [llength $always_on_nets] clock nets, [llength $always_on_cells] loads"
foreach {group colour name text} $kinds {
  set count [expr {[dict exists $highlighted $name] ? [dict get $highlighted $name] : 0}]
  puts [format "highlight %d  %-13s %5d  %s" $group $colour $count $text]
}

# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------

# Highlights need the GUI (openroad -gui). Wires and fill would hide them.
# The viewer draws standard cells as grey outlines that no control
# recolours, so a background of nearly their grey dims them, and the
# macros' layers are made faint.
set hidden {
  -display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  -display_option {{Instances/Physical/Fill cell} false}
  -display_option {Misc/Instances/Names false}
}
gui::set_display_controls "Misc/Background" color #78787c
gui::set_display_controls "Layers/*" color #5a5a5ea0

# The cells too small to find in the whole layout are named, the head to
# the left of the root gate beside it and the latches higher up. Offsets
# are given in pixels of the image.
set named [list $head "always-on head" {bottom right} $root_gate "root gate" {bottom left}]
foreach inst $lockups { lappend named $inst [$inst getName] {bottom center} }
proc name_cells {pixel} {
  global named dbu
  gui::clear_labels
  foreach {inst text anchor} $named {
    set box   [$inst getBBox]
    set left  [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set top   [expr {[$box yMax] / double($dbu)}]
    switch $anchor {
      {bottom right} { set position [list [expr {$left - 12 * $pixel}] [expr {$top + 12 * $pixel}]] }
      {bottom left}  { set position [list [expr {$right + 12 * $pixel}] [expr {$top + 12 * $pixel}]] }
      default        { set position [list [expr {($left + $right) / 2}] [expr {$top + 36 * $pixel}]] }
    }
    add_label -position $position -anchor $anchor -color white $text
  }
}

# The viewer leaves out cells less than a pixel high, so the whole layout
# is drawn at a little over a pixel a row, about 960 pixels across.
set die [list 0 0 [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set resolution [expr {$row_height / 1.08}]
name_cells $resolution
save_image -resolution $resolution -area $die {*}$hidden $::env(PICTURE_PNG)

# the clock entry, 40 by 20 um around the core_clk pin
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set area [list [expr {$pin_x - 20}] 0 [expr {$pin_x + 20}] 20]
name_cells [expr {40.0 / 800}]
save_image -width 800 -area $area {*}$hidden [file rootname $::env(PICTURE_PNG)]_entry.png
