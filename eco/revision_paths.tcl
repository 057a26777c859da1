# ----------------------------------------------------------------------------
# revision_paths.tcl  Read paths to ahb_hrdata[7:0], old and new
# ----------------------------------------------------------------------------

set flow_lib [file join [file dirname [info script]] ../flow/lib]
source $flow_lib/stage.tcl

set corner   $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set sdc      $::env(CHECK_SDC)
set out      $::env(CHECK_REPORT)

# ----------------------------------------------------------------------------
# One corner and mode a session
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners [string tolower $corner]
foreach lib [concat [corner_libs $corner $layout_flavours] $macro_libs] { read_liberty $lib }
source $platform/setRC.tcl
foreach {layer resistance} $thick_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
read_db $database
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

# Worst slack of the paths to a port through a net, in ps, or none
proc worst {kind net port} {
  set paths [find_timing_paths -path_delay $kind -through [get_nets $net] -to [get_ports $port] \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  return [format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Paths of each bit
# ----------------------------------------------------------------------------

# The old data net keeps its name. In release 2.2 it feeds the merge gate's
# B input, whose A1 input carries the decode. In release 2.1 it feeds the
# port buffer.
set report [open $out w]
puts $report [format "%-14s %-16s %-16s %10s %10s %10s %10s" port data_net merge \
  setup_old setup_new hold_old hold_new]
for {set bit 0} {$bit < 8} {incr bit} {
  set port "ahb_hrdata\[$bit\]"
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set feed [[driver_of [$input getNet]] getInst]
  if {[string match spare_* [$feed getName]]} {
    set data [[$feed findITerm B] getNet]
    set decode [[$feed findITerm A1] getNet]
    set merge [$feed getName]
  } else {
    set data [$input getNet]
    set decode ""
    set merge "-"
  }
  set row [list $port [$data getName] $merge [worst max [$data getName] $port]]
  lappend row [expr {$decode eq "" ? "none" : [worst max [$decode getName] $port]}]
  lappend row [worst min [$data getName] $port]
  lappend row [expr {$decode eq "" ? "none" : [worst min [$decode getName] $port]}]
  puts $report [format "%-14s %-16s %-16s %10s %10s %10s %10s" {*}$row]
}
close $report

# The worst new path in full
if {[llength [get_nets -quiet revision_decode]]} {
  report_checks -path_delay max -through [get_nets revision_decode] -to [get_ports ahb_hrdata*] \
    -fields {slew cap fanout} -digits 1
}
