# ----------------------------------------------------------------------------
# checks.mk  Simulator calls of the scan and reset checks
# ----------------------------------------------------------------------------

# poppy simulates in four states unless told otherwise. The netlist runs
# without the specify blocks of the cell models, in zero delay.
CHECK_SIM         = poppy sim --timescale 1ns/1ps --threads $(THREADS) --top $(1)
CHECK_SIM_NETLIST = $(call CHECK_SIM,$(1)) -nospecify
