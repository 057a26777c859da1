# ----------------------------------------------------------------------------
# drop_spares.tcl  Remove the spare cells of the core's west half
# ----------------------------------------------------------------------------

read_db $::env(PLANT_DB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# A cluster goes whole, by the middle of its cells. The flow marks the
# spares and their nets dont_touch, which the database also holds against
# removal and disconnection.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  dict lappend clusters $cluster [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}

foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}

set removed 0
dict for {cluster cells} $clusters {
  set xs [lmap cell $cells { lindex $cell 1 }]
  if {[tcl::mathop::+ {*}$xs] / [llength $xs] >= $middle} continue
  foreach cell $cells {
    [lindex $cell 0] setDoNotTouch 0
    odb::dbInst_destroy [lindex $cell 0]
  }
  incr removed
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# The floorplan check reads the DEF beside the database.
write_db $::env(PLANT_DB)
write_def [file rootname $::env(PLANT_DB)].def
puts "$removed of [dict size $clusters] spare clusters removed west of x = [expr {$middle / double([$block getDbUnitsPerMicron])}] um"
