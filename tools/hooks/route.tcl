# ----------------------------------------------------------------------------
# route.tcl  laypnr settings for the routing stage
# ----------------------------------------------------------------------------

# repair on global routes as after the tree
set_effort high
