# ----------------------------------------------------------------------------
# spare_list.tcl  List of the spare cells of a database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../flow/lib/spares.tcl]

read_db $::env(SPARES_DB)
write_spare_list [ord::get_db_block] $::env(SPARES_LIST)
