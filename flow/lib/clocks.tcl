# ----------------------------------------------------------------------------
# clocks.tcl  Clock tree insertion and skew at every sink
# ----------------------------------------------------------------------------

# Sinks are the clock pins of every flop and SRAM, behind the clock gates
# too. The timer's own skew report stops at the first level of registers
# it meets, so the gated flops are measured here.
proc clock_sinks {} {
  set pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin clk
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      set pin CLK
    } else {
      continue
    }
    lappend pins [get_pins "[$inst getName]/$pin"]
  }
  return $pins
}

# Late arrival of the rising edge of each clock at a pin, by corner, as
# {clock {corner ps}}.
proc rise_arrivals {pin corners} {
  set found {}
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
        dict set found $clock $corner $late
      }
    }
  }
  return $found
}

# One row for each clock and corner: sinks, least and largest arrival,
# their spread, and the sinks at both ends.
proc clock_tree_figures {corners} {
  set arrivals {}
  foreach pin [clock_sinks] {
    set name [get_full_name $pin]
    dict for {clock times} [rise_arrivals $pin $corners] {
      dict for {corner late} $times { dict lappend arrivals [list $clock $corner] [list $late $name] }
    }
  }

  set rows {}
  dict for {key entries} $arrivals {
    lassign $key clock corner
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] early_time early_pin
    lassign [lindex $sorted end] late_time late_pin
    lappend rows [list $clock $corner [llength $sorted] $early_time $late_time \
      [expr {$late_time - $early_time}] $early_pin $late_pin]
  }
  return [lsort -index 0 [lsort -index 1 $rows]]
}

proc write_clock_figures {rows file} {
  set out [open $file w]
  puts $out [format "%-10s %-6s %7s %10s %10s %8s  %s" clock corner sinks earliest_ps insertion_ps skew_ps "earliest / latest sink"]
  foreach row $rows {
    lassign $row clock corner count early late skew early_pin late_pin
    puts $out [format "%-10s %-6s %7d %10.1f %10.1f %8.1f  %s / %s" $clock $corner $count $early $late $skew $early_pin $late_pin]
  }
  close $out
}
