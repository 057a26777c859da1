# ----------------------------------------------------------------------------
# tools.mk  How each step calls its tool
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# gatesyn gives the same netlist at any thread count, so the thread count
# stays out of the stage's hash.
SYNTH_VERSION = $(shell gatesyn --version)
SYNTH_RUN     = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Settings of laypnr's own, sourced by the flow at the named stage
PNR_VERSION = $(shell laypnr --version)
PNR_RUN     = laypnr -threads $(THREADS) -no_init -exit
PNR_HOOKS   = tools/hooks

include tools/checks.mk
include tools/eqcheck.mk
