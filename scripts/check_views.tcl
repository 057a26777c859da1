# ----------------------------------------------------------------------------
# check_views.tcl  Abstract or timing model read back for check_views.py
# ----------------------------------------------------------------------------

set design $::env(CHECK_DESIGN)
set out [open $::env(CHECK_OUT) w]

proc emit {args} {
  puts $::out [join $args " "]
}

# ----------------------------------------------------------------------------
# Abstract, in OpenROAD
# ----------------------------------------------------------------------------

if {$::env(CHECK_MODE) eq "lef"} {
  source $::env(CHECK_SETUP)
  read_lef $tech_lef
  read_lef $::env(CHECK_LEF)

  set db     [ord::get_db]
  set dbu    [[$db getTech] getDbUnitsPerMicron]
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    emit missing $design
    close $out
    exit 1
  }
  emit class [$master getType]
  emit size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]

  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { emit routing_layer [$layer getName] [$layer getRoutingLevel] }
  }

  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend layers [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      }
    }
    set layers [lsort -unique $layers]
    emit pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [expr {[llength $layers] ? [join $layers ,] : "-"}]
  }

  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { lappend blocked [$layer getName] }
  }
  foreach layer [lsort -unique $blocked] { emit obstruction $layer }

  emit done
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Timing model, in OpenSTA
# ----------------------------------------------------------------------------

read_liberty $::env(CHECK_LIB)
set cell [lindex [get_lib_cells -quiet */$design] 0]
if {$cell eq ""} {
  emit missing $design
  close $out
  exit 1
}

set clocks {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus]} continue
  set is_clock [get_property $port is_clock]
  emit pin [get_name $port] [get_property $port direction] $is_clock
  if {$is_clock} { lappend clocks [get_name $port] }
}

foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
  emit arc [string map {" " _} [$arcs role]] $from [get_name [$arcs to]]
}

# One instance of the model in a wrapper with the same ports
read_verilog $::env(CHECK_WRAPPER)
link_design views_check

# A period of 1 ps makes every minimum period check of the model a
# violation, so that each is listed. Arrivals do not depend on it.
foreach clock $clocks {
  create_clock -name $clock -period 1 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

# clock to output
foreach clock $clocks {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
foreach clock $clocks {
  foreach port [all_outputs] {
    foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max] {
      if {[$end is_unconstrained]} continue
      emit arrival $clock [get_name $port] [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
}

# minimum period
with_output_to_variable text { report_check_types -min_period -violators -verbose }
foreach {match pin period} [regexp -all -inline {Pin: block/(\S+)\s+\S+\s+period\s+(-?[0-9.]+)\s+min period} $text] {
  emit min_period $pin [expr {abs($period)}]
}

emit done
close $out
