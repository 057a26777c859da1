# ----------------------------------------------------------------------------
# routed.tcl  laypnr repair after the detailed route
# ----------------------------------------------------------------------------

# Timing is repaired on extracted wires, with rerouting, and the markers
# that the rounds leave are mended before the stage is saved.
repair_routed_timing -rounds 3 -hold_margin 8 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
finish_route
detailed_route -check_only -output_drc $::build_dir/route_drc.rpt
