# ----------------------------------------------------------------------------
# macro_clock_arrivals.tcl  Clock arrival at each SRAM clock pin
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] ../flow/lib]
source $flow_lib/stage.tcl

# One corner a session, on extracted wires
set corner $::env(CHECK_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners [string tolower $corner]
foreach lib [concat [corner_libs $corner $layout_flavours] $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
foreach {layer resistance} $thick_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Rising arrival at each macro's clock pin, and the cell that drives it
set output [open $::env(CHECK_REPORT) w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { error "no clock arrival at [$inst getName]/clk" }
  set driver ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  puts $output [format "%-40s %8.1f %s" [$inst getName] $arrival [$driver getName]]
}
close $output
