# ----------------------------------------------------------------------------
# scan.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

# The port that clocks a flop, found through clock gates, buffers and
# inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The flop that a synchronizer's first stage feeds, through at most a few
# buffers or inverters.
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          return $load
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
        }
      }
    }
    set nets $further
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units of a domain (a flop, or a synchronizer's two stages together) are
# cut into vertical strips, west to east, whose flop counts follow the
# shares given. Each chain climbs the west half of its strip and comes down
# the east half, so that both of its ends lie near the south edge and its
# ports.
proc order_chains {units shares} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set placed {}
  foreach unit $units { lappend placed [list {*}[centre [lindex $unit 0]] $unit] }
  set placed [lsort -integer -index 0 $placed]

  set whole [tcl::mathop::+ 0.0 {*}$shares]
  set bounds {}
  set sum 0.0
  foreach share [lrange $shares 0 end-1] {
    set sum [expr {$sum + $share}]
    lappend bounds [expr {$sum / $whole * $total}]
  }

  set chains {}
  set strip {}
  set size 0
  foreach entry $placed {
    lappend strip $entry
    incr size [llength [lindex $entry 2]]
    if {[llength $bounds] && $size >= [lindex $bounds 0]} {
      lappend chains $strip
      set strip {}
      set bounds [lrange $bounds 1 end]
    }
  }
  lappend chains $strip

  set ordered {}
  foreach strip $chains {
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set flops {}
    foreach entry [concat $west $east] { lappend flops {*}[lindex $entry 2] }
    lappend ordered $flops
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SI of each flop takes QN of the one before, so the chains invert. The
# scan output port leaves its tie cell for the last flop's QN.
proc stitch_chain {block flops index} {
  set net [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {$loads == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
}

# A lockup latch where a chain changes clock. It is open while the
# launching flop's clock is low, so it passes the shifted bit half a period
# after that flop takes it, and the capturing flop may see its clock up to
# about half a period late.
proc insert_lockup_latch {block launch capture master name} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm D] connect [[$launch findITerm QN] getNet]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]

  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  [$capture findITerm SI] disconnect
  [$capture findITerm SI] connect $net

  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}
