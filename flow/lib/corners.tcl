# ----------------------------------------------------------------------------
# corners.tcl  SS and FF corners for the stages after placement
# ----------------------------------------------------------------------------

# Setup is judged at SS and hold at FF. Both corners are loaded into one
# session, and the SRAMs serve both with their single typical view.
set timing_corners {ss SS ff FF}

proc load_corner_libraries {} {
  global tech_lef cell_lefs macro_lefs layout_flavours macro_libs dont_use
  global platform thick_layer_rc timing_corners

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

  define_corners {*}[dict keys $timing_corners]
  dict for {corner kit_corner} $timing_corners {
    foreach lib [concat [corner_libs $kit_corner $layout_flavours] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }

  set_dont_use $dont_use
  source $platform/setRC.tcl
  foreach {layer resistance} $thick_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc load_corner_stage {name} {
  global build_dir
  load_corner_libraries
  read_db $build_dir/$name.odb
  load_constraints
}
