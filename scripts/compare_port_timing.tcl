# ----------------------------------------------------------------------------
# compare_port_timing.tcl  Port slacks of the block or its model
# ----------------------------------------------------------------------------

set corner [string tolower $::env(CHECK_CORNER)]
set out [open $::env(CHECK_OUT) w]

proc emit {args} {
  puts $::out [join $args " "]
}

# ----------------------------------------------------------------------------
# Flat block, in the router
# ----------------------------------------------------------------------------

if {$::env(CHECK_MODE) eq "block"} {
  source $::env(CHECK_SETUP)

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners $corner
  foreach lib [concat [corner_libs [string toupper $corner] $layout_flavours] $macro_libs] {
    read_liberty $lib
  }
  source $platform/setRC.tcl

  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)

  # functional mode with scan_en held low, budgets from the mean arrival
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # The budgets count from the register that the SDC takes as the mean
  # arrival, late for -max and early for -min. The model session needs both.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set reference [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    with_output_to_variable text { report_arrival -digits 4 $reference }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      emit unparsed reference $name
      continue
    }
    emit reference $name $early $late [get_full_name $reference]
  }

# ----------------------------------------------------------------------------
# Timing model in a wrapper, in OpenSTA
# ----------------------------------------------------------------------------

} else {
  read_liberty $::env(CHECK_LIB)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)

  # The model's arcs count from its clock pins. Every port delay of the SDC
  # is moved by the block's arrival at the reference register of its clock,
  # as the -reference_pin of the block session does, so that both sides
  # count the budgets from the same instant.
  set reference $::env(CHECK_REFERENCE)

  proc moved_delay {command args} {
    set clock ""
    set side ""
    set delay ""
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { set clock [lindex $args [incr index]]; lappend words -clock $clock; continue }
        -max - -min { set side $word }
        -reference_pin { error "$command $args: the model has no register to refer to" }
      }
      if {$delay eq "" && [string is double -strict $word]} {
        set delay $word
        continue
      }
      lappend words $word
    }
    if {$clock eq "" || $side eq "" || $delay eq ""} {
      error "$command $args: a budget needs -clock, -max or -min and a delay"
    }
    if {![dict exists $::reference $clock]} {
      error "$command $args: no reference arrival of $clock"
    }
    lassign [dict get $::reference $clock] early late
    # inputs launch late for setup, outputs are captured early for setup
    if {$command eq "input"} {
      set shift [expr {$side eq "-max" ? $late : $early}]
    } else {
      set shift [expr {$side eq "-max" ? -$early : -$late}]
    }
    return [linsert $words end-1 [expr {$delay + $shift}]]
  }

  rename set_input_delay  plain_set_input_delay
  rename set_output_delay plain_set_output_delay
  proc set_input_delay {args}  { plain_set_input_delay  {*}[moved_delay input {*}$args] }
  proc set_output_delay {args} { plain_set_output_delay {*}[moved_delay output {*}$args] }

  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # The model keeps the arcs of scan_en for shift mode. With scan_en held
  # low, OpenSTA still gives that port a slack (-284 ps at SS) that no path
  # report shows, so the arcs are cut.
  foreach name $::env(CHECK_HELD) {
    set_false_path -from [get_ports $name]
  }
}

# The model cannot carry the set_max_delay bounds between the clocks, and
# the chip is asked to declare them asynchronous. Both sides leave those
# paths out, so each port is timed against its own clock only.
set groups {}
foreach clock [all_clocks] { lappend groups -group $clock }
set_clock_groups -asynchronous {*}$groups

# ----------------------------------------------------------------------------
# Worst slack at each port
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# A port's slack is that of the worst path through it. INF stands for a
# port that no check reaches.
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
}
set slacks {}
foreach port $ports {
  dict set slacks [get_full_name $port] [list [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}

# The block's slacks again without the credit for clock paths shared with
# the reference register, which the model cannot carry.
if {$::env(CHECK_MODE) eq "block"} {
  set sta_crpr_enabled 0
  foreach port $ports {
    dict lappend slacks [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
}

dict for {name values} $slacks {
  emit slack $name {*}$values
}

emit done
close $out
