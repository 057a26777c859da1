# ----------------------------------------------------------------------------
# stock_timing.tcl  Hand-off set timed alone in stock OpenSTA
# ----------------------------------------------------------------------------

# The session file that sources this one sets design, mode, corner,
# libraries, hidden and used (the spare cells of a metal ECO's change
# list), and runs in a folder that holds the hand-off files.
set out [open $mode.$corner.txt w]

proc emit {args} {
  puts $::out [join $args " "]
  flush $::out
}

# ----------------------------------------------------------------------------
# Seal
# ----------------------------------------------------------------------------

foreach folder $hidden {
  if {[llength [glob -nocomplain -directory $folder *]]} { emit visible $folder }
}

# ----------------------------------------------------------------------------
# Kit and hand-off files
# ----------------------------------------------------------------------------

foreach lib $libraries { read_liberty $lib }
read_verilog $design.v
link_design $design
read_spef $design.$corner.spef

# with_output_to_variable would swallow the error, so the messages are
# caught around read_sdc directly.
sta::redirect_string_begin
set failed [catch {read_sdc $design.$mode.sdc} message]
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^(Error|Warning)} $line]} { emit sdc_message $line }
}
if {$failed} {
  emit sdc_error [lindex [split $message \n] 0]
}

set clocks {core_clk ahb_hclk}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} { emit no_clock $clock }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Flip-flops, latches and macros alike. A pin without a rising transition
# of its clock prints 'r ---:---' on every line of that clock. Spares of
# the change list are timed as logic.
foreach name $used {
  if {![llength [get_cells -quiet $name]]} { emit used_missing $name }
}
set spare 0
set used_pins 0
set unclocked 0
set rising {}
set missing {}
foreach clock $clocks {
  dict set rising $clock 0
  dict set missing $clock 0
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_* $name]} {
    if {[lindex [split $name /] 0] ni $used} {
      incr spare
      continue
    }
    incr used_pins
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set seen {}
  foreach {line clock rise} [regexp -all -inline -line {^\((\S+) [\^v]\) r (\S+) f \S+$} $text] {
    if {![dict exists $seen $clock]} { dict set seen $clock 0 }
    if {$rise ne "---:---"} { dict set seen $clock 1 }
  }
  if {![dict size $seen]} {
    incr unclocked
    emit unclocked $name
    continue
  }
  dict for {clock found} $seen {
    if {$clock ni $clocks} continue
    if {$found} {
      dict incr rising $clock
    } else {
      dict incr missing $clock
      emit no_rise $clock $name
    }
  }
}
dict for {clock count} $rising { emit sinks $clock $count [dict get $missing $clock] }
emit spare $spare
emit used $used_pins
emit unclocked_total $unclocked

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

foreach {check side} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $side -digits 2]
  if {[regexp {worst slack \S+ (\S+)} $text -> slack]} {
    emit slack $check $slack
  } else {
    emit slack $check unread
  }
}

emit done
close $out
