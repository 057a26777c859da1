# ----------------------------------------------------------------------------
# plant_sram_gate.mk  Planted faults of the SRAM clock gate checks
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

SRAM_GATE_OUT     := $(BUILD)/srstrack/sram_gate
SRAM_GATE_NETLIST := $(SRAM_GATE_OUT)/layout/srstrack.v

.PHONY: plant-open-sram-gates plant-tie-sram-enables plant-tie-sram-test-enables

# The fault edits the patched copy, so the copy is made first.
plant-open-sram-gates:
	$(MAKE) sram-gate-rtl BUILD=$(BUILD) THREADS=$(THREADS)
	python3 tests/faults/open_sram_gates.py $(SRAM_GATE_OUT)/rtl

plant-tie-sram-enables:
	python3 tests/faults/tie_sram_gates.py $(SRAM_GATE_NETLIST) --pin ENA --level high

plant-tie-sram-test-enables:
	python3 tests/faults/tie_sram_gates.py $(SRAM_GATE_NETLIST) --pin SE --level low
