# ----------------------------------------------------------------------------
# plant_sram_gate.mk  Planted faults of the SRAM clock gate checks
# ----------------------------------------------------------------------------

BUILD   ?= build
NETLIST ?= $(BUILD)/srstrack/eco/srstrack.v

.PHONY: plant-open-sram-gates plant-tie-sram-enables plant-tie-sram-test-enables

plant-open-sram-gates:
	patch -p1 -F0 < tests/faults/open_sram_gates.patch

plant-tie-sram-enables:
	python3 tests/faults/tie_sram_gates.py $(NETLIST) --pin ENA --level high

plant-tie-sram-test-enables:
	python3 tests/faults/tie_sram_gates.py $(NETLIST) --pin SE --level low
