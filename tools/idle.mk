# ----------------------------------------------------------------------------
# idle.mk  Simulator call of the idle power check
# ----------------------------------------------------------------------------

# $(1) is the SAIF file and $(2) the window's start in ticks (1 ps, the
# finest precision of the sources). poppy counts from there to the end of
# the run, which power_window sets. The kit's cells are marked as cells, so
# the file holds the nets around them but not their ports.
IDLE_SIM_WINDOW = $(call CHECK_SIM_NETLIST,srstrack_tb) --top power_window \
                  --activity $(1) --activity-scope srstrack_tb.dut --activity-from $(2)
