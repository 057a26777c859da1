# ----------------------------------------------------------------------------
# scan_crossing.tcl  Shift timing through the scan lockup latches
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] ../flow/lib]
source $flow_lib/stage.tcl

# ----------------------------------------------------------------------------
# One corner, its libraries and its extracted wires
# ----------------------------------------------------------------------------

set corner [string tolower $::env(CHECK_CORNER)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners $corner
foreach lib [concat [corner_libs $::env(CHECK_CORNER) $layout_flavours] $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
foreach {layer resistance} $thick_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths through each latch
# ----------------------------------------------------------------------------

set faults {}
set out [open $::env(CHECK_REPORT) w]
set latches [get_cells -quiet -filter "ref_name =~ DLL*"]
if {![llength $latches]} { lappend faults "no lockup latch in the design" }

# Worst path of a kind, as {slack text}, or {} where nothing is timed.
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  with_output_to_variable text [list report_checks -path_delay $delay {*}$args -digits 1 -fields {capacitance slew}]
  return [list [get_property $path slack] $text $start $end]
}

set summary {}
foreach latch $latches {
  set name [get_full_name $latch]
  foreach {leg args} [list into [list -to [get_pins $name/D]] out_of [list -from [get_pins $name/CLK]]] {
    foreach delay {max min} {
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      set found [worst $delay {*}$args]
      if {![llength $found]} {
        lappend faults "no $kind path $leg $name"
        continue
      }
      lassign $found slack text start end
      dict set summary "$leg $kind" $slack
      puts $out [format "%-8s %-6s %-5s %8.1f ps  %s -> %s" $corner $leg $kind $slack $start $end]
      puts $out $text
    }
  }
}

# Every other path between the clocks, each way, as a check that the mode
# times them together.
foreach {from to} {core_clk ahb_hclk ahb_hclk core_clk} {
  foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set found [worst $delay -from [get_clocks $from] -to [get_clocks $to]]
    if {![llength $found]} {
      puts $out [format "%-8s %s to %s %s: no timed path" $corner $from $to $kind]
      continue
    }
    lassign $found slack text start end
    puts $out [format "%-8s %s to %s %-5s %8.1f ps  %s -> %s" $corner $from $to $kind $slack $start $end]
  }
}
close $out

# The ahb_hclk pin may come late by the hold slack out of the latch and
# early by its setup slack.
if {[dict exists $summary "out_of hold"] && [dict exists $summary "out_of setup"]} {
  puts [format "scan crossing %s: latch setup %.1f ps, hold %.1f ps; ahb_hclk may lag core_clk by %.1f ps and lead it by %.1f ps" \
    $corner [dict get $summary "out_of setup"] [dict get $summary "out_of hold"] \
    [dict get $summary "out_of hold"] [dict get $summary "out_of setup"]]
}
dict for {key slack} $summary {
  if {$slack < 0} { lappend faults [format "%s slack of the latch is %.1f ps" $key $slack] }
}
foreach text $faults { puts "FAIL: $text" }
if {[llength $faults]} { exit 1 }
puts "PASS: scan crossing at $corner"
