# ----------------------------------------------------------------------------
# idle.mk  Idle power against full load on the final netlist
# ----------------------------------------------------------------------------

include tools/idle.mk

.PHONY: idle-power

IDLE_OUT     ?= $(BUILD)/idle
IDLE_NETLIST ?= $(FINAL)/$(LEVEL).v
IDLE_LIMIT   ?= 0.15
IDLE_TEST    := +test=workload +seed=1

# The flow extracts one set of wires for both corners, so the SS file
# serves the typical corner as well.
IDLE_SPEF ?= $(FINAL)/$(LEVEL).ss.spef

IDLE_BENCH     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
IDLE_PERIOD_PS := $(shell python3 -c "import json; print(round(1000 * next(clock['period_ns'] \
                    for clock in json.load(open('design.json'))['clocks'] if clock['port'] == 'core_clk')))")
IDLE_MODELS    := $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) $(ASAP7_MODELS)/empty.v
IDLE_SOURCES    = $(IDLE_MODELS) $(IDLE_OUT)/cells.v $(OWN_MODELS) $(IDLE_NETLIST) $(IDLE_BENCH)

IDLE_WINDOWS := load idle
IDLE_NETS    := $(IDLE_WINDOWS:%=$(IDLE_OUT)/%.nets.saif)
IDLE_PINS    := $(IDLE_WINDOWS:%=$(IDLE_OUT)/%.pins.saif)
IDLE_POWER   := $(IDLE_WINDOWS:%=$(IDLE_OUT)/%.power.json)

# ----------------------------------------------------------------------------
# Workload on the netlist
# ----------------------------------------------------------------------------

$(IDLE_OUT)/cells.v: $(IDLE_NETLIST) tests/scan/cells.py
	@mkdir -p $(IDLE_OUT)
	python3 tests/scan/cells.py $(IDLE_NETLIST) $@ $(IDLE_MODELS) --own ICGx2_ASAP7_75t_L || { rm -f $@; exit 1; }

# The whole run gives the windows and must pass on the netlist.
$(IDLE_OUT)/windows.txt: $(IDLE_OUT)/cells.v $(IDLE_NETLIST) $(OWN_MODELS) $(IDLE_BENCH) scripts/idle_power.py
	rm -f $@
	$(call logged,$(call CHECK_SIM_NETLIST,srstrack_tb) $(IDLE_SOURCES) $(IDLE_TEST),$(IDLE_OUT)/workload.log)
	python3 scripts/idle_power.py windows $(IDLE_OUT)/workload.log $@

# Each window is a run of its own, ended at the window's close, so that the
# activity covers exactly that window.
$(IDLE_NETS): $(IDLE_OUT)/%.nets.saif: $(IDLE_OUT)/windows.txt tests/power/power_window.sv
	rm -f $@
	start=$$(awk '$$1 == "$*" { print $$2 }' $<); \
	end=$$(awk '$$1 == "$*" { print $$3 }' $<); \
	test -n "$$start" && test -n "$$end" || { echo "FAIL: no $* window in $<"; exit 1; }; \
	$(call logged,$(call IDLE_SIM_WINDOW,$@.part,$$((start * 1000))) $(IDLE_SOURCES) \
	  tests/power/power_window.sv $(IDLE_TEST) +window_end_ns=$$end,$(IDLE_OUT)/$*.log)
	grep -q '^WINDOW CLOSED' $(IDLE_OUT)/$*.log || { echo "FAIL: the $* run ended before its window closed"; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Activity onto pins and power
# ----------------------------------------------------------------------------

$(IDLE_PINS): $(IDLE_OUT)/%.pins.saif: $(IDLE_OUT)/%.nets.saif $(IDLE_NETLIST) scripts/pin_activity.py
	rm -f $@
	start=$$(awk '$$1 == "$*" { print $$2 }' $(IDLE_OUT)/windows.txt); \
	end=$$(awk '$$1 == "$*" { print $$3 }' $(IDLE_OUT)/windows.txt); \
	python3 scripts/pin_activity.py $(IDLE_NETLIST) $< $@.part --scope srstrack_tb/dut \
	  --clock core_clk --period-ps $(IDLE_PERIOD_PS) --window-ns $$((end - start))
	mv $@.part $@

$(IDLE_POWER): $(IDLE_OUT)/%.power.json: $(IDLE_OUT)/%.pins.saif $(IDLE_NETLIST) $(IDLE_SPEF) $(SDC_FUNC) \
               $(SDC_HELPER) $(SETUP) scripts/idle_power.tcl
	rm -f $(IDLE_OUT)/$*.power.*
	$(call logged,FLOW_SETUP=$(SETUP) POWER_NETLIST=$(IDLE_NETLIST) POWER_SPEF=$(IDLE_SPEF) \
	  POWER_SDC=$(SDC_FUNC) POWER_SCOPE=srstrack_tb/dut POWER_ACTIVITY=$< POWER_OUT=$(IDLE_OUT)/$*.power \
	  sta -no_splash -threads 1 -exit scripts/idle_power.tcl,$(IDLE_OUT)/$*.sta.log)
	test -s $@ || { tail -n 25 $(IDLE_OUT)/$*.sta.log; echo "FAIL: no power report for the $* window"; exit 1; }

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# standard-cell power at idle at most 15% of full load, TT, final SPEF
idle-power: $(IDLE_POWER)
	python3 scripts/idle_power.py compare --windows $(IDLE_OUT)/windows.txt --limit $(IDLE_LIMIT) \
	  $(IDLE_OUT)/load.power $(IDLE_OUT)/idle.power
