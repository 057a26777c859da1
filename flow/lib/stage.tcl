# ----------------------------------------------------------------------------
# stage.tcl  Loading and saving of a layout stage
# ----------------------------------------------------------------------------

# Build folder and the level's settings come from make.
set build_dir $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)

# ----------------------------------------------------------------------------
# Libraries and layers
# ----------------------------------------------------------------------------

proc load_libraries {} {
  global tech_lef cell_lefs macro_lefs layout_flavours macro_libs dont_use
  global platform thick_layer_rc

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [corner_libs SS $layout_flavours] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }

  set_dont_use $dont_use
  source $platform/setRC.tcl
  foreach {layer resistance} $thick_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The layout reads the functional constraints with scan enable left free,
# so that repair sees the shift paths too.
proc load_constraints {} {
  set ::sdc_scan_en_free 1
  read_sdc $::env(FLOW_SDC)
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

proc load_stage {name} {
  global build_dir
  load_libraries
  read_db $build_dir/$name.odb
  load_constraints
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Settings that only the layout tool knows stand in its own hook files.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} { source $hook }
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}
