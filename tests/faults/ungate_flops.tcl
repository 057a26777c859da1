# ----------------------------------------------------------------------------
# ungate_flops.tcl  Move flip-flops off their clock gates
# ----------------------------------------------------------------------------

read_db $::env(PLANT_DB)
set block [ord::get_db_block]

set share 0.15
if {[info exists ::env(PLANT_SHARE)]} { set share $::env(PLANT_SHARE) }

# Flops behind a net, through buffers and inverters
proc flops_behind {net} {
  set flops {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
          lappend flops $inst
        } elseif {$pin eq "A"} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Gates by size
# ----------------------------------------------------------------------------

set total 0
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  if {![string match ICG* [$master getName]]} { incr total; continue }
  set flops [flops_behind [[$inst findITerm GCLK] getNet]]
  lappend gates [list $inst [llength $flops] $flops]
}
set gates [lsort -integer -decreasing -index 1 $gates]

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------

# Each flop takes the clock that enters its gate, so it keeps its clock
# and loses only the gating.
set moved 0
foreach gate $gates {
  if {$moved >= $share * $total} break
  lassign $gate inst count flops
  set source [[$inst findITerm CLK] getNet]
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect $source
  }
  incr moved $count
  puts "[$inst getName]: $count flops moved to [$source getName]"
}

write_db $::env(PLANT_DB)
puts "$moved of $total flops moved off their clock gates"
