# ----------------------------------------------------------------------------
# views.tcl  Abstract, supply-pin netlist or one corner's model
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../lib/stage.tcl]

set source_db $::env(VIEWS_SOURCE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is closed over its whole area, so the
# chip reaches only the edge pins and the M9 supply straps.
if {[info exists ::env(VIEWS_LEF)]} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  exit
}

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# Fill and tap cells stay out, as in the netlist without supply pins, so
# the two differ only in VDD and VSS.
if {[info exists ::env(VIEWS_PG_NETLIST)]} {
  read_db $source_db
  set fill_masters {}
  foreach flavour $layout_flavours {
    lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_verilog -include_pwr_gnd -remove_cells [concat $fill_masters $tap_master] $::env(VIEWS_PG_NETLIST)
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Only one corner is loaded in a session. With SS and FF loaded together,
# the FF model took the SS minimum period and some SS setup times.
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach lib [concat [corner_libs [string toupper $corner] $layout_flavours] $macro_libs] {
  read_liberty -corner $corner $lib
}

read_db $source_db

# scan ports keep their arcs, as in the layout
set ::clock_tree_built 1
set ::sdc_scan_en_free 1
read_sdc $::env(VIEWS_SDC)
read_spef -corner $corner $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEWS_LIB)
