# ----------------------------------------------------------------------------
# eqcheck_hints.tcl  Synthesis rerun that keeps stages and hints
# ----------------------------------------------------------------------------

# The flow's own script runs unchanged, with its synthesize call also writing
# the inner stages and the clock gating hints. Neither changes the netlist,
# and the caller compares it with the flow's to be sure.
set hints_dir $::env(SYNTH_HINTS)

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::hints_dir
  write_hints $::hints_dir
}

source [file join [file dirname [info script]] synth.tcl]
