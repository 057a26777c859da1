# ----------------------------------------------------------------------------
# clocks.tcl  Clock tree insertion and skew at every sink
# ----------------------------------------------------------------------------

# Sinks are the clock pins of every flop and SRAM, behind the clock gates
# too, spare flops aside, whose clocks are tied off. The timer's own skew
# report stops at the first level of registers it meets, so the gated flops
# are measured here.
proc clock_sinks {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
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

# ----------------------------------------------------------------------------
# Branches behind the root gate
# ----------------------------------------------------------------------------

proc clock_buffer {master} {
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The heads of core_clk's two branches, reached through buffers alone: the
# root gate (gated) and the always-on head buffer (always_on).
proc root_gates {} {
  global always_on_head
  set found {}
  set nets [list [[[block] findBTerm core_clk] getNet]]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq $always_on_head} {
          dict lappend found always_on $inst
        } elseif {[string match ICG* $master]} {
          dict lappend found gated $inst
        } elseif {[clock_buffer $master] && [output_net $inst] ne "NULL"} {
          lappend further [output_net $inst]
        }
      }
    }
    set nets $further
  }
  return $found
}

# Register and SRAM clock pins behind a gate, through buffers and the
# clock gates further down, as instance names.
proc branch_sinks {gate} {
  set sinks {}
  set nets [list [output_net $gate]]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match SDFH* $name] || [string match DFF* $name]} {
          lappend sinks [$inst getName]
        } elseif {[string match ICG* $name] || [clock_buffer $name]} {
          lappend further [output_net $inst]
        }
      }
    }
    set nets $further
  }
  return $sinks
}

# Branch of every sink under the root gates, as {instance branch}. The
# names are the timer's, without the escapes of the database.
proc sink_branches {} {
  set branches {}
  dict for {branch gates} [root_gates] {
    foreach gate $gates {
      foreach sink [branch_sinks $gate] { dict set branches [string map {\\ {}} $sink] $branch }
    }
  }
  return $branches
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# One row for each clock and corner: sinks, least and largest arrival,
# their spread, and the sinks at both ends. core_clk also gets a row for
# each branch of its root gate, as core_clk:gated and core_clk:always_on.
# Sinks without an arrival are listed in ::untimed_sinks.
proc clock_tree_figures {corners} {
  set branches [sink_branches]
  set arrivals {}
  set ::untimed_sinks {}
  foreach pin [clock_sinks] {
    set name [get_full_name $pin]
    set times [rise_arrivals $pin $corners]
    if {![dict size $times]} { lappend ::untimed_sinks $name }
    set inst [file dirname $name]
    dict for {clock corner_times} $times {
      set keys [list $clock]
      if {$clock eq "core_clk" && [dict exists $branches $inst]} {
        lappend keys "$clock:[dict get $branches $inst]"
      }
      foreach key $keys {
        dict for {corner late} $corner_times { dict lappend arrivals [list $key $corner] [list $late $name] }
      }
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
  puts $out [format "%-18s %-6s %7s %10s %10s %8s  %s" clock corner sinks earliest_ps insertion_ps skew_ps "earliest / latest sink"]
  foreach row $rows {
    lassign $row clock corner count early late skew early_pin late_pin
    puts $out [format "%-18s %-6s %7d %10.1f %10.1f %8.1f  %s / %s" $clock $corner $count $early $late $skew $early_pin $late_pin]
  }
  if {[info exists ::untimed_sinks] && [llength $::untimed_sinks]} {
    puts $out "sinks without a clock arrival: [llength $::untimed_sinks], first [lindex $::untimed_sinks 0]"
  }
  close $out
}

# ----------------------------------------------------------------------------
# Root gate report
# ----------------------------------------------------------------------------

proc microns {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Registers in the fan-in of a pin, through logic and buffers. The logic
# on the way is left in ::fanin_logic.
proc fanin_registers {iterm} {
  set found {}
  set ::fanin_logic {}
  set seen {}
  set pins [list $iterm]
  while {[llength $pins]} {
    set further {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
          lappend found $inst
          continue
        }
        lappend ::fanin_logic $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend further $input }
        }
      }
    }
    set pins $further
  }
  return $found
}

# Worst path of a kind from one branch into the other, as {path slack}.
# The search starts or ends at the always-on branch, which is the smaller,
# and takes several paths to each end, since the worst may stay inside it.
proc worst_crossing {delay scene from_branch to_branch branches} {
  set options [list -path_delay $delay -scene $scene -group_path_count 5000 -endpoint_path_count 10 -sort_by_slack]
  set small always_on
  set members {}
  dict for {inst branch} $branches { if {$branch eq $small} { lappend members $inst } }
  if {$from_branch eq $small} {
    set paths [find_timing_paths -from [get_pins [lmap inst $members { string cat [escaped $inst] /CLK }]] {*}$options]
  } else {
    set paths [find_timing_paths -to [get_cells [lmap inst $members { escaped $inst }]] {*}$options]
  }
  foreach path $paths {
    set start [file dirname [get_full_name [get_property $path startpoint]]]
    if {![dict exists $branches $start] || [dict get $branches $start] ne $from_branch} continue
    set end [file dirname [get_full_name [get_property $path endpoint]]]
    if {[dict exists $branches $end] && [dict get $branches $end] eq $to_branch} {
      return [list $path [get_property $path slack]]
    }
  }
  return {}
}

proc path_text {path scene delay} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  with_output_to_variable text [list report_checks -path_delay $delay -scene $scene -from [get_pins [escaped $start]] \
    -to [get_pins [escaped $end]] -digits 1]
  return $text
}

# Placement of the clock entry, the enable's worst setup path and the worst
# paths between the branches, for the stage named.
proc write_root_gate_report {file setup_scene hold_scenes} {
  set out [open $file w]
  set gates [root_gates]
  set branches [sink_branches]

  puts $out "Clock entry"
  foreach branch {gated always_on} {
    if {![dict exists $gates $branch]} {
      puts $out [format "  %-10s no root gate found" $branch]
      continue
    }
    foreach gate [dict get $gates $branch] {
      lassign [$gate getLocation] x y
      set loads [lmap iterm [[output_net $gate] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        format "%s %s at %.1f um" [$load getName] [[$load getMaster] getName] [distance $gate $load]
      }]
      puts $out [format "  %-10s %-24s %-18s %-6s at %7.2f %6.2f um, drives %s" $branch [$gate getName] \
        [[$gate getMaster] getName] [$gate getPlacementStatus] [microns $x] [microns $y] [join $loads {, }]]
    }
  }
  set counts {}
  dict for {inst branch} $branches { dict incr counts $branch }
  puts $out "  sinks: [join [lmap {branch count} $counts { string cat "$branch $count" }] {, }]"
  puts $out ""

  if {[dict exists $gates gated]} {
    set gate [lindex [dict get $gates gated] 0]
    set enable [$gate findITerm ENA]
    puts $out "Enable fan-in registers, distance from [$gate getName]"
    foreach reg [lsort -command {apply {{a b} {
        expr {[distance $::report_gate $a] < [distance $::report_gate $b] ? -1 : 1}
      }}} [set ::report_gate $gate; fanin_registers $enable]] {
      puts $out [format "  %6.1f um  %s" [distance $gate $reg] [$reg getName]]
    }
    puts $out ""
    set pin [get_pins "[$gate getName]/ENA"]
    set registers [get_pins [lmap reg [fanin_registers $enable] { string cat [$reg getName] /CLK }]]
    foreach {label from} [list "any start" {} "registers" [list -from $registers]] {
      set paths [find_timing_paths {*}$from -to $pin -path_delay max -scene $setup_scene]
      puts $out [format "Enable setup at %s, %s: slack %.1f ps" $setup_scene $label [get_property [lindex $paths 0] slack]]
      with_output_to_variable text [list report_checks {*}$from -to $pin -path_delay max -scene $setup_scene -digits 1]
      puts $out $text
    }
  }

  foreach {from to} {always_on gated gated always_on} {
    foreach {delay scenes} [list max [list $setup_scene] min $hold_scenes] {
      foreach scene $scenes {
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        set found [worst_crossing $delay $scene $from $to $branches]
        if {![llength $found]} {
          puts $out "Worst $kind $from to $to at $scene: no timed path"
          continue
        }
        lassign $found path slack
        puts $out [format "Worst %s %s to %s at %s: slack %.1f ps" $kind $from $to $scene $slack]
        puts $out [path_text $path $scene $delay]
      }
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Scan chain crossing
# ----------------------------------------------------------------------------

# The flop whose QN reaches a pin through buffers and inverters
proc chain_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![clock_buffer $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Early and late arrival of an edge at a pin, as {clock early late}
proc edge_window {pin corner edge} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set mark [expr {$edge eq "rise" ? {\^\) r} : {v\) r \S+ f}}]
  foreach line [split $text \n] {
    if {[regexp "^\\((\\S+) $mark (\[-0-9.\]+):(\[-0-9.\]+)" $line -> clock early late]} {
      return [list $clock $early $late]
    }
  }
  return {}
}

# Clock arrivals around each lockup latch: the rising edge at the flop
# that launches into it, the falling edge that opens it and the rising
# edge at the flop that it feeds. Its paths are timed in shift mode by the
# sign-off and by the scan crossing check.
proc write_scan_crossing {file corners} {
  set out [open $file w]
  puts $out [format "%-6s %-24s %-12s %9s %9s  %s" corner latch pin clock early_ps "late_ps  instance"]
  set found 0
  foreach latch [[block] getInsts] {
    if {![string match DLL* [[$latch getMaster] getName]]} continue
    incr found
    set launch [chain_driver [$latch findITerm D]]
    set captures {}
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend captures [$iterm getInst] }
    }
    if {$launch eq "" || [llength $captures] != 1} {
      puts $out "[$latch getName]: no chain through it"
      continue
    }
    set rows [list launch [$launch getName] rise latch [$latch getName] fall capture [[lindex $captures 0] getName] rise]
    foreach corner $corners {
      foreach {role inst edge} $rows {
        lassign [edge_window [get_pins "[escaped $inst]/CLK"] $corner $edge] clock early late
        if {$clock eq ""} { set clock none; set early nan; set late nan }
        puts $out [format "%-6s %-24s %-12s %9s %9.1f %9.1f  %s" $corner [$latch getName] "$role $edge" $clock $early $late $inst]
      }
    }
  }
  if {!$found} { puts $out "no lockup latch" }
  close $out
}
