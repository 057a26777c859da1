# ----------------------------------------------------------------------------
# clock.tcl  laypnr settings for the clock tree stage
# ----------------------------------------------------------------------------

# High effort closed setup after the tree (-23 ps at normal effort, +1 ps
# at high) at about twice the repair time.
set_effort high
