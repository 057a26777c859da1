# ----------------------------------------------------------------------------
# checks.mk  Simulator calls of the scan and reset checks
# ----------------------------------------------------------------------------

# poppy simulates in four states unless told otherwise. The netlist runs
# without the specify blocks of the cell models, in zero delay.
CHECK_SIM         = poppy sim --timescale 1ns/1ps --threads $(THREADS) --top $(1)
CHECK_SIM_NETLIST = $(call CHECK_SIM,$(1)) -nospecify

# Two-state starts of the module named by $(1). Every register, latch and
# memory word in it starts at one, or at values drawn from the seed $(2).
# The part then stays in two states, so an X that a model assigns (the SRAM
# model's read data without an access) becomes a drawn value.
CHECK_SIM_START_ONES   = --two-state=1 --two-state-module $(1)
CHECK_SIM_START_RANDOM = --two-state=random:$(2) --two-state-module $(1)
