# ----------------------------------------------------------------------------
# spare_list.tcl  List of the spare cells of a database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../flow/lib/spares.tcl]

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
write_spare_list $block $::env(SPARES_LIST)

# After a metal ECO, the cells of its change list (SPARES_USED) leave the
# list, whose lines keep their format.
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set parser [file join [file dirname [info script]] spare_isolation.py]
  if {[catch {exec python3 $parser --print-used --used $::env(SPARES_USED)} used]} {
    file delete $::env(SPARES_LIST)
    puts [lindex [split $used \n] 0]
    exit 1
  }
  dict for {name master} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      file delete $::env(SPARES_LIST)
      puts "FAIL: $name ($master) of the change list $::env(SPARES_USED) is not in $::env(SPARES_DB)"
      exit 1
    }
  }

  set file [open $::env(SPARES_LIST)]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set free [lmap line [lrange $lines 1 end] {
    if {[dict exists $used [lindex $line 1]]} continue
    set line
  }]
  set file [open $::env(SPARES_LIST) w]
  puts $file [join [concat [lrange $lines 0 0] $free] \n]
  close $file
  puts "spare list: [llength $free] free spare cells, [dict size $used] used by the change list"
}
