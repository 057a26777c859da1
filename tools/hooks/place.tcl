# ----------------------------------------------------------------------------
# place.tcl  laypnr settings before placement
# ----------------------------------------------------------------------------

# A percent of period is worth ten of area at this stage, and ends within
# reach are closed even where the worst one stays behind.
set_opt_config -area_per_period 10 -close_reachable 1
