# ----------------------------------------------------------------------------
# revision_picture.tcl  PNG of the REVISION change around the AHB-Lite pins
# ----------------------------------------------------------------------------

source $::env(FLOW_SETUP)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Highlights
# ----------------------------------------------------------------------------

# The change list's first column names the used spares, and the list of
# changed nets the wires of the change.
set used {}
set file [open $::env(PICTURE_CHANGES)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(spare_\S+)} $line -> name]} { lappend used $name }
}
close $file
set file [open $::env(PICTURE_NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file

set kinds {
  0 green   spares    "free spare cells"
  1 yellow  registers "address, valid and write registers"
  2 cyan    nets      "changed nets"
  3 magenta buffers   "ahb_hrdata[7:0] port buffers"
  4 red     used      "used spare cells"
}
set highlighted [dict create]
proc highlight {kind type name} {
  global kinds highlighted
  foreach {group colour label text} $kinds {
    if {$label ne $kind} continue
    if {$type eq "inst"} { gui::highlight_inst $name $group } else { gui::highlight_net $name $group }
    dict incr highlighted $kind
    return
  }
  error "no highlight group for $kind"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    highlight [expr {$name in $used ? "used" : "spares"}] inst $name
  } elseif {[regexp {^ahb_regs\.data_(address|valid|write)} [string map {\\ ""} $name]]} {
    highlight registers inst $name
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { highlight buffers inst [[$iterm getInst] getName] }
  }
}
foreach name $changed { highlight nets net $name }

foreach {group colour label text} $kinds {
  set count [expr {[dict exists $highlighted $label] ? [dict get $highlighted $label] : 0}]
  puts [format "highlight %d  %-8s %5d  %s" $group $colour $count $text]
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

# Only the highlighted nets are drawn, over dimmed cells and layers.
set hidden {
  -display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  -display_option {{Instances/Physical/Fill cell} false}
  -display_option {Misc/Instances/Names false}
}
gui::set_display_controls "Misc/Background" color #78787c
gui::set_display_controls "Layers/*" color #5a5a5ea0

# 50 by 30 um over the south edge, where the AHB-Lite pins and registers are
set area {56 0 106 30}
save_image -width 800 -area $area {*}$hidden $::env(PICTURE_PNG)
