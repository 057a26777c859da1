# ----------------------------------------------------------------------------
# routed_clock_tree.tcl  Clock insertion and skew on extracted wires
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] ../flow/lib]
source $flow_lib/stage.tcl
source $flow_lib/clocks.tcl

set insertion_limit 380.0
set skew_limit      60.0
if {[info exists ::env(CHECK_INSERTION_PS)]} { set insertion_limit $::env(CHECK_INSERTION_PS) }
if {[info exists ::env(CHECK_SKEW_PS)]}      { set skew_limit $::env(CHECK_SKEW_PS) }

# ----------------------------------------------------------------------------
# One corner, its libraries and its extracted wires
# ----------------------------------------------------------------------------

# Each corner is timed in a session of its own, as sign-off does, so that
# no clock path takes another corner's delays.
set corner   $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners [string tolower $corner]
foreach lib [concat [corner_libs $corner $layout_flavours] $macro_libs] { read_liberty $lib }
set_dont_use $dont_use
source $platform/setRC.tcl
foreach {layer resistance} $thick_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

read_db $database
if {$spef eq "placement"} {
  # an edited database ahead of its route, on wire estimates
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock path of a sink
# ----------------------------------------------------------------------------

# Stages from the sink back to the clock port: each cell that drives the
# clock net on the way, with the late arrival at its output.
proc clock_path {sink_name scene} {
  set stages {}
  set pin [get_pins $sink_name]
  while {1} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} break
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set arrival [dict get [lindex [dict values [rise_arrivals $driver [list $scene]]] 0] $scene]
    lappend stages [list [get_full_name $inst] $master $arrival]
    set input ""
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $candidate is_clock]} { set input $candidate }
    }
    if {$input eq ""} {
      foreach name {A CLK} {
        set found [get_pins -quiet [get_full_name $inst]/$name]
        if {$found ne ""} { set input $found; break }
      }
    }
    if {$input eq ""} break
    set pin $input
  }
  return [lreverse $stages]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set scene  [string tolower $corner]
set rows   [clock_tree_figures [list $scene]]
set faults 0
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner, database $database, wires $spef"
foreach row $rows {
  lassign $row clock row_corner count early late skew early_pin late_pin
  set verdict pass
  if {$late > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr faults
  }
  set line [format "%-10s %-4s %6d sinks  insertion %6.1f ps  skew %6.1f ps  %s" \
    $clock $corner $count $late $skew $verdict]
  puts $line
  puts $report $line
  puts $report "  earliest sink $early_pin at [format %.1f $early] ps"
  puts $report "  latest sink   $late_pin at [format %.1f $late] ps"
  foreach {label sink} [list earliest $early_pin latest $late_pin] {
    puts $report "  path to the $label sink:"
    foreach stage [clock_path $sink $scene] {
      lassign $stage name master arrival
      puts $report [format "    %8.1f ps  %-24s %s" $arrival $master $name]
    }
  }
}
foreach clock {core_clk ahb_hclk} {
  if {[lsearch -index 0 $rows $clock] < 0} {
    puts "$clock reaches no sink"
    incr faults
  }
}
close $report

if {$faults} {
  puts "clock tree at $corner: $faults faults against $insertion_limit ps insertion and $skew_limit ps skew"
  exit 1
}
puts "clock tree at $corner: within $insertion_limit ps insertion and $skew_limit ps skew"
