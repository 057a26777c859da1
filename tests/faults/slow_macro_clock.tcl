# ----------------------------------------------------------------------------
# slow_macro_clock.tcl  Buffer chain in front of one SRAM clock pin
# ----------------------------------------------------------------------------

read_db $::env(PLANT_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set macro   {gen_bank\[0\].bank.accumulator.macro}
set buffers 6

set master [$db findMaster BUFx2_ASAP7_75t_R]
set pin    [[$block findInst $macro] findITerm clk]
set net    [$pin getNet]
lassign [[$block findInst $macro] getLocation] x y

# The macro's clock pin now hangs off the last buffer of the chain.
$pin disconnect
set feed $net
for {set index 0} {$index < $buffers} {incr index} {
  set inst [odb::dbInst_create $block $master planted_macro_clock_buffer_$index]
  $inst setLocation [expr {$x - 4000}] [expr {$y - 2000 - $index * 270}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  set feed [odb::dbNet_create $block planted_macro_clock_$index]
  $feed setSigType CLOCK
  [$inst findITerm Y] connect $feed
}
$pin connect $feed

write_db $::env(PLANT_DB)
puts "planted $buffers buffers in front of $macro/clk"
