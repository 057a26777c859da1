# ----------------------------------------------------------------------------
# vt_swap.tcl  Vt swap to RVT on the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../flow/lib/stage.tcl]

set step      $::env(ECO_STEP)
set start_dir $::env(ECO_START)
set eco_dir   $::env(ECO_OUT)
file mkdir $eco_dir

# Sign-off extracts its own wires. On r05 it read 7 ps more setup slack
# than the final SPEF on the worst path, but up to 17 ps less at single
# endpoints (SRAM read paths, scan_out[0]), so every swap keeps 20 ps.
set setup_margin 20.0
set hold_margin  5.0
set min_rvt      0.35

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------

# Setup is swapped at SS and hold checked at FF, each alone in its session,
# so that the port budgets take each corner's own mean clock arrival.
set corner   [dict get {setup SS hold FF check SS} $step]
set database [expr {$step eq "check" ? "$eco_dir/$design.odb" : "$start_dir/$design.odb"}]
set spef_dir [expr {$step eq "check" ? $eco_dir : $start_dir}]

# Libraries of the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libs $corner $layout_flavours] $macro_libs] { read_liberty $lib }
set_dont_use $dont_use
source $platform/setRC.tcl
foreach {layer resistance} $thick_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# Final wires
read_db $database
read_spef $spef_dir/$design.[string tolower $corner].spef

# Functional mode as sign-off times it, scan enable held low
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [block]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Slew, load and fanout misses
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Leakage of the standard cells in mW, macros aside
proc cell_leakage {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}]
}

# Cells by flavour, taps and fill aside
proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr counts $flavour }
  }
  return $counts
}

proc rvt_share {} {
  set counts [vt_counts]
  return [expr {double([dict get $counts R]) / [tcl::mathop::+ {*}[dict values $counts]]}]
}

# One line of the ECO report
proc figure {name value {format %10.3f}} {
  set report [open $::eco_dir/eco.rpt a]
  puts $report [format "%-28s $format" $name $value]
  close $report
}

# Figure of an earlier session
proc earlier {name} {
  set report [open $::eco_dir/eco.rpt]
  set found ""
  while {[gets $report line] >= 0} {
    if {[lindex $line 0] eq $name} { set found [lindex $line 1] }
  }
  close $report
  return $found
}

# ----------------------------------------------------------------------------
# Slack at the pins a swap can change
# ----------------------------------------------------------------------------

# Unconstrained pins count as 1e9
proc pin_slack {iterm side} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_$side]
  if {![string is double -strict $slack] || $slack > 1e6} { return 1e9 }
  return $slack
}

# A swap changes the delay through the cell and the load on the drivers of
# its inputs, so every path it touches passes one of these pins.
proc touched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { lappend pins $driver }
    }
  }
  return $pins
}

# Least slack a swap can touch
proc swap_slack {inst side} {
  set slack 1e9
  foreach iterm [touched_pins $inst] {
    set slack [expr {min($slack, [pin_slack $iterm $side])}]
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# The same cell in another flavour, when it is not barred. Clock gates, tree
# buffers and every cell with a pin on a clock net stay as they are.
proc vt_twin {inst flavours target} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return "" }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} { return "" }
  if {$flavour ni $flavours || [regexp {^(TAPCELL|FILLER|DECAP)} $stem]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} { return "" }
  }
  set twin [[ord::get_db] findMaster $stem$target]
  if {$twin eq "NULL"} { return "" }
  set cells [get_lib_cells -quiet */$stem$target]
  if {![llength $cells] || [get_property [lindex $cells 0] dont_use]} { return "" }
  return $twin
}

# Entries of instance, twin and original master
proc swap_all {entries} {
  foreach entry $entries {
    lassign $entry inst twin
    $inst swapMaster $twin
  }
}

proc undo_all {entries} {
  foreach entry $entries {
    lassign $entry inst twin original
    $inst swapMaster $original
  }
}

# ----------------------------------------------------------------------------
# Setup step at SS
# ----------------------------------------------------------------------------

# A swapped cell whose touched pins fall below the margin goes back, the
# lowest ranked first, until every other cell of its group keeps the margin.
proc settle {entries} {
  global setup_margin
  set kept $entries
  set short {}
  foreach entry $entries {
    if {[swap_slack [lindex $entry 0] max] < $setup_margin} { lappend short $entry }
  }
  while {[llength $short]} {
    set entry [lindex $short end]
    undo_all [list $entry]
    set kept [lsearch -all -inline -not -exact $kept $entry]
    set still {}
    foreach other [lrange $short 0 end-1] {
      if {[swap_slack [lindex $other 0] max] < $setup_margin} { lappend still $other }
    }
    set short $still
  }

  # Taking cells back moves loads, so the kept ones are checked once more.
  set short {}
  foreach entry $kept {
    if {[swap_slack [lindex $entry 0] max] < $setup_margin} { lappend short $entry }
  }
  if {[llength $short]} {
    undo_all $short
    foreach entry $short { set kept [lsearch -all -inline -not -exact $kept $entry] }
  }
  return $kept
}

# A group that breaks a figure of the whole design is split until the
# swaps at fault are found and left out.
proc try_group {entries floors} {
  lassign $floors setup_floor hold_floor misses
  swap_all $entries
  set kept [settle $entries]
  if {[worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor
      && [electrical_misses] <= $misses} {
    return $kept
  }
  undo_all $kept
  if {[llength $kept] <= 1} { return {} }
  set half [expr {[llength $kept] / 2}]
  set accepted [try_group [lrange $kept 0 [expr {$half - 1}]] $floors]
  lappend accepted {*}[try_group [lrange $kept $half end] $floors]
  return $accepted
}

# Cells are swapped from the most setup slack down, in groups re-ranked
# every round. Each cell is tried once in a pass, since its slack only
# shrinks later.
proc swap_pass {flavours target group_size floors} {
  global setup_margin block
  set twins {}
  foreach inst [$block getInsts] {
    set twin [vt_twin $inst $flavours $target]
    if {$twin ne ""} { dict set twins $inst [list $twin [$inst getMaster]] }
  }
  puts "[join $flavours /] to $target in groups of $group_size: [dict size $twins] cells"

  set accepted {}
  for {set round 0} {[dict size $twins]} {incr round} {
    set ranked {}
    dict for {inst pair} $twins {
      set slack [swap_slack $inst max]
      if {$slack > $setup_margin} { lappend ranked [list $slack $inst] }
    }
    if {![llength $ranked]} break
    set ranked [lsort -real -decreasing -index 0 $ranked]

    set group {}
    foreach entry [lrange $ranked 0 [expr {$group_size - 1}]] {
      set inst [lindex $entry 1]
      lappend group [list $inst {*}[dict get $twins $inst]]
      dict unset twins $inst
    }
    set kept [try_group $group $floors]
    lappend accepted {*}$kept
    puts [format "round %d: %d of %d swapped from %.1f ps down, worst setup %.1f ps" \
      $round [llength $kept] [llength $group] [lindex $ranked 0 0] [worst_slack -max]]
  }
  return $accepted
}

# ----------------------------------------------------------------------------
# Hold step at FF
# ----------------------------------------------------------------------------

# Hold and electrical figures kept
proc hold_holds {hold_floor misses} {
  return [expr {[worst_slack -min] >= $hold_floor && [electrical_misses] <= $misses}]
}

# Swaps of the setup step are made again in their order. A group that
# breaks hold is split until the swaps at fault are found and left out.
proc apply_with_hold {entries hold_floor misses} {
  swap_all $entries
  if {[hold_holds $hold_floor $misses]} { return $entries }
  undo_all $entries
  if {[llength $entries] == 1} {
    puts "left out: [[lindex $entries 0 0] getName]"
    return {}
  }
  set half [expr {[llength $entries] / 2}]
  set kept [apply_with_hold [lrange $entries 0 [expr {$half - 1}]] $hold_floor $misses]
  lappend kept {*}[apply_with_hold [lrange $entries $half end] $hold_floor $misses]
  return $kept
}

# Swap lists
proc read_swaps {file} {
  set entries {}
  set list [open $file]
  while {[gets $list line] >= 0} {
    lassign $line name twin_name
    set inst [[block] findInst $name]
    lappend entries [list $inst [[ord::get_db] findMaster $twin_name] [$inst getMaster]]
  }
  close $list
  return $entries
}

proc write_swaps {entries file} {
  set list [open $file w]
  foreach entry $entries {
    lassign $entry inst twin original
    puts $list [list [$inst getName] [$twin getName] [$original getName]]
  }
  close $list
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

switch $step {
  setup {
    # Figures before the swap
    close [open $eco_dir/eco.rpt w]
    figure rvt_share_before         [rvt_share]
    figure setup_wns_ss_before_ps   [worst_slack -max] %10.1f
    figure hold_wns_ss_before_ps    [worst_slack -min] %10.1f
    figure leakage_ss_before_mw     [cell_leakage] %10.4f
    figure electrical_misses_before [electrical_misses] %10d

    # Floors of setup, hold and electrical misses
    set floors [list [expr {min([worst_slack -max], $setup_margin)}] \
                     [expr {min([worst_slack -min], $hold_margin)}] [electrical_misses]]

    # SLVT cells go to LVT first, where slack allows, because SLVT leaks
    # several times more than LVT. Every LVT and SLVT cell is then offered
    # RVT, in large groups and then the rest in small ones, which keep more
    # cells on shared paths. In the other order the swap reached more RVT
    # but left a third more cell leakage.
    set accepted {}
    foreach {flavours target group_size} {SL L 500 SL L 50 {L SL} R 500 {L SL} R 50} {
      lappend accepted {*}[swap_pass $flavours $target $group_size $floors]
    }
    write_swaps $accepted $eco_dir/swaps_setup.txt
    figure setup_floor_ps           [lindex $floors 0]

    # Swap counts
    set to_rvt 0
    foreach entry $accepted {
      if {[string match *_R [[lindex $entry 1] getName]]} { incr to_rvt }
    }
    figure swapped_to_rvt           $to_rvt %10d
    figure swapped_slvt_to_lvt      [expr {[llength $accepted] - $to_rvt}] %10d
    figure setup_wns_ss_swapped_ps  [worst_slack -max] %10.1f
  }

  hold {
    # Hold at FF agreed with sign-off's to 0.1 ps on r05.
    set start_hold [worst_slack -min]
    set hold_floor [expr {min($start_hold, $hold_margin)}]
    set misses [electrical_misses]
    figure hold_wns_ff_before_ps    $start_hold %10.1f
    figure leakage_ff_before_mw     [cell_leakage] %10.4f

    # Swaps in groups of 4000
    set entries [read_swaps $eco_dir/swaps_setup.txt]
    set kept {}
    for {set first 0} {$first < [llength $entries]} {incr first 4000} {
      lappend kept {*}[apply_with_hold [lrange $entries $first [expr {$first + 3999}]] $hold_floor $misses]
    }
    write_swaps $kept $eco_dir/swaps.txt
    figure swapped                  [llength $kept] %10d
    figure hold_wns_ff_after_ps     [worst_slack -min] %10.1f
    figure leakage_ff_after_mw      [cell_leakage] %10.4f

    # Views ahead of extraction, which drops the router's patches
    set fill_masters {}
    foreach flavour $layout_flavours {
      lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    write_db  $eco_dir/$design.odb
    write_def $eco_dir/$design.def
    write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_dir/$design.v

    # One set of extraction rules for both corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach name {ss ff} {
      write_spef $eco_dir/$design.$name.spef
    }
  }

  check {
    # Figures after the swap
    set setup_floor [expr {[earlier setup_floor_ps] - 0.01}]
    set counts [vt_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    foreach flavour {R L SL} {
      figure [string tolower $flavour]vt_share_after [expr {double([dict get $counts $flavour]) / $cells}]
    }
    figure setup_wns_ss_after_ps    [worst_slack -max] %10.1f
    figure setup_tns_ss_after_ps    [total_negative_slack -max] %10.1f
    figure hold_wns_ss_after_ps     [worst_slack -min] %10.1f
    figure electrical_misses_ss     [electrical_misses] %10d
    figure leakage_ss_after_mw      [cell_leakage] %10.4f

    # Setup, RVT share and electrical misses
    set share [expr {double([dict get $counts R]) / $cells}]
    set misses [earlier electrical_misses_before]
    # A failed check removes the DEF, make's target, so that the stage is
    # redone on the next call.
    if {[worst_slack -max] < $setup_floor || $share < $min_rvt || [electrical_misses] > $misses} {
      file delete $eco_dir/$design.def
      error [format "ECO check failed: setup %.1f ps (floor %.1f), RVT %.3f (at least %.2f), %d electrical misses (%d before)" \
        [worst_slack -max] $setup_floor $share $min_rvt [electrical_misses] $misses]
    }
  }
}
