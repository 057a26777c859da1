# ----------------------------------------------------------------------------
# slow_clock_root.tcl  Buffer chain between a clock port and its tree
# ----------------------------------------------------------------------------

read_db $::env(PLANT_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set clock   core_clk
set buffers 6
if {[info exists ::env(PLANT_CLOCK)]}   { set clock $::env(PLANT_CLOCK) }
if {[info exists ::env(PLANT_BUFFERS)]} { set buffers $::env(PLANT_BUFFERS) }

set master [$db findMaster BUFx2_ASAP7_75t_R]
set port   [$block findBTerm $clock]
set net    [$port getNet]
set box    [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x      [$box xMin]
set y      [$box yMax]
set step   [expr {2 * [$block getDbUnitsPerMicron]}]

# The tree's root now hangs off the last buffer, and the port drives the
# first one.
set tree [odb::dbNet_create $block ${clock}_planted_tree]
$tree setSigType CLOCK
foreach iterm [$net getITerms] {
  $iterm disconnect
  $iterm connect $tree
}

set feed $net
for {set index 0} {$index < $buffers} {incr index} {
  set inst [odb::dbInst_create $block $master ${clock}_planted_buffer_$index]
  $inst setLocation $x [expr {$y + $index * $step}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  if {$index == $buffers - 1} {
    set feed $tree
  } else {
    set feed [odb::dbNet_create $block ${clock}_planted_$index]
    $feed setSigType CLOCK
  }
  [$inst findITerm Y] connect $feed
}

write_db $::env(PLANT_DB)
puts "$buffers buffers between $clock and its tree"
