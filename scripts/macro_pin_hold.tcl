# ----------------------------------------------------------------------------
# macro_pin_hold.tcl  Hold slack at the SRAM input pins
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] ../flow/lib]
source $flow_lib/stage.tcl

# FF with extracted wires, one mode a session
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ff
foreach lib [concat [corner_libs FF $layout_flavours] $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Worst hold slack over each macro's data and control pins
set mode $::env(CHECK_MODE)
set output [open $::env(CHECK_REPORT) w]
set worst 1e9
set misses 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_worst 1e9
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk"} continue
    set slack [get_property [get_pins [$inst getName]/$name] slack_min_rise]
    foreach edge {slack_min_fall} {
      set other [get_property [get_pins [$inst getName]/$name] $edge]
      if {$other < $slack} { set slack $other }
    }
    if {$slack < $macro_worst} {
      set macro_worst $slack
      set worst_pin $name
    }
    if {$slack < 0} { incr misses }
  }
  set worst [expr {min($worst, $macro_worst)}]
  puts $output [format "%-5s %-40s worst hold %7.1f ps at %s" $mode [string map {\\ ""} [$inst getName]] $macro_worst $worst_pin]
}
close $output
if {$misses} {
  puts "FAIL: $misses macro input pins miss hold in $mode mode at FF (worst [format %.1f $worst] ps)"
  exit 1
}
puts "macro input pins in $mode mode at FF: worst hold slack [format %.1f $worst] ps"
