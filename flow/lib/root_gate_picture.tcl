# ----------------------------------------------------------------------------
# root_gate_picture.tcl  PNGs of the root gate and always-on branch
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

# Nets and cells of a branch, from its root gate down to the registers
proc branch {gate} {
  set nets {}
  set cells {}
  set front [list [output_net $gate]]
  while {[llength $front]} {
    set further {}
    foreach net $front {
      if {$net eq "NULL"} continue
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend cells $inst
        if {[clock_cell [[$inst getMaster] getName]]} { lappend further [output_net $inst] }
      }
    }
    set front $further
  }
  return [list $nets $cells]
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# The clock gates that core_clk reaches through buffers alone. The twin's
# enable is held by a tie cell.
set root_gates {}
set entry_buffers {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set further {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set kind gated
        foreach driver [[[$inst findITerm ENA] getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} { set kind always_on }
        }
        dict set root_gates $kind $inst
      } elseif {[clock_cell $master]} {
        lappend entry_buffers $inst
        lappend further [output_net $inst]
      }
    }
  }
  set front $further
}
foreach kind {gated always_on} {
  if {![dict exists $root_gates $kind]} { error "core_clk feeds no $kind root gate" }
}

# ----------------------------------------------------------------------------
# Highlights
# ----------------------------------------------------------------------------

# groups: 0 root gates and the buffers before and after them, 1 always-on
# clock nets, 2 always-on registers, 3 first net of the gated branch
lassign [branch [dict get $root_gates always_on]] always_on_nets always_on_cells
foreach net $always_on_nets { gui::highlight_net [$net getName] 1 }
foreach inst $always_on_cells {
  if {[clock_cell [[$inst getMaster] getName]]} continue
  gui::highlight_inst [$inst getName] 2
}

foreach inst $entry_buffers { gui::highlight_inst [$inst getName] 0 }
dict for {kind gate} $root_gates {
  gui::highlight_inst [$gate getName] 0
  set buffer_net [output_net $gate]
  foreach iterm [$buffer_net getITerms] {
    if {![$iterm isOutputSignal]} { gui::highlight_inst [[$iterm getInst] getName] 0 }
  }
}
set trunk [output_net [lindex [lmap iterm [[output_net [dict get $root_gates gated]] getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm getInst
}] 0]]
gui::highlight_net [$trunk getName] 3

puts "always-on branch: [llength $always_on_nets] clock nets, [llength $always_on_cells] loads"

# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------

# Highlights need the GUI (openroad -gui). Wires, fill and taps would hide
# them.
set hidden {
  -display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  -display_option {{Instances/Physical/Fill cell} false}
}
set width 800
gui::fit
save_image -width $width -area [list 0 0 [expr {[[$block getDieArea] xMax] / double($dbu)}] \
  [expr {[[$block getDieArea] yMax] / double($dbu)}]] {*}$hidden $::env(PICTURE_PNG)

# the clock entry, 40 by 20 um around the core_clk pin
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set area [list [expr {$pin_x - 20}] 0 [expr {$pin_x + 20}] 20]
save_image -width $width -area $area {*}$hidden [file rootname $::env(PICTURE_PNG)]_entry.png
