# ----------------------------------------------------------------------------
# idle.mk  Idle power against full load on the hand-off netlist
# ----------------------------------------------------------------------------

include tools/idle.mk

.PHONY: idle-power

IDLE_OUT     ?= $(BUILD)/idle
IDLE_NETLIST ?= $(FINAL)/$(LEVEL).v
IDLE_LIMIT   ?= 0.15
IDLE_CELLS_MW ?= 0.6
IDLE_BLOCK_MW ?= 2.2
IDLE_TEST    := +test=workload +seed=1

# The flow extracts one set of wires for both corners, so the SS file
# serves the typical corner as well.
IDLE_SPEF ?= $(FINAL)/$(LEVEL).ss.spef

IDLE_BENCH     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
IDLE_PERIOD_PS := $(shell python3 -c "import json; print(round(1000 * next(clock['period_ns'] \
                    for clock in json.load(open('design.json'))['clocks'] if clock['port'] == 'core_clk')))")
IDLE_MODELS    := $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) $(ASAP7_MODELS)/empty.v
IDLE_WINDOWS   := load idle

# ----------------------------------------------------------------------------
# Windows of one netlist
# ----------------------------------------------------------------------------

# $(1) is the folder, $(2) the netlist, $(3) its SPEF, $(4) the cells that
# have a model of the project's and $(5) those models. $(6), a metal ECO's
# change list, names the spares that count as logic. Each netlist gets its
# own set of rules, so two layouts can be measured side by side.
define idle_windows

$(1)/cells.v: $(2) tests/scan/cells.py
	@mkdir -p $(1)
	python3 tests/scan/cells.py $(2) $$@ $(IDLE_MODELS) $(4:%=--own %) || { rm -f $$@; exit 1; }

# The whole run gives the windows and must pass on the netlist.
$(1)/windows.txt: $(1)/cells.v $(2) $(5) $(IDLE_BENCH) scripts/idle_power.py
	rm -f $$@
	$$(call logged,$$(call CHECK_SIM_NETLIST,srstrack_tb) $(IDLE_MODELS) $(1)/cells.v $(5) $(2) $(IDLE_BENCH) \
	  $(IDLE_TEST),$(1)/workload.log)
	python3 scripts/idle_power.py windows $(1)/workload.log $$@

# Each window is a run of its own, ended at the window's close, so that the
# activity covers exactly that window.
$(IDLE_WINDOWS:%=$(1)/%.nets.saif): $(1)/%.nets.saif: $(1)/windows.txt tests/power/power_window.sv
	rm -f $$@
	start=$$$$(awk '$$$$1 == "$$*" { print $$$$2 }' $$<); \
	end=$$$$(awk '$$$$1 == "$$*" { print $$$$3 }' $$<); \
	test -n "$$$$start" && test -n "$$$$end" || { echo "FAIL: no $$* window in $$<"; exit 1; }; \
	$$(call logged,$$(call IDLE_SIM_WINDOW,$$@.part,$$$$((start * 1000))) $(IDLE_MODELS) $(1)/cells.v $(5) $(2) \
	  $(IDLE_BENCH) tests/power/power_window.sv $(IDLE_TEST) +window_end_ns=$$$$end,$(1)/$$*.log)
	grep -q '^WINDOW CLOSED' $(1)/$$*.log || { echo "FAIL: the $$* run ended before its window closed"; exit 1; }
	mv $$@.part $$@

$(IDLE_WINDOWS:%=$(1)/%.pins.saif): $(1)/%.pins.saif: $(1)/%.nets.saif $(2) scripts/pin_activity.py
	rm -f $$@
	start=$$$$(awk '$$$$1 == "$$*" { print $$$$2 }' $(1)/windows.txt); \
	end=$$$$(awk '$$$$1 == "$$*" { print $$$$3 }' $(1)/windows.txt); \
	python3 scripts/pin_activity.py $(2) $$< $$@.part --scope srstrack_tb/dut \
	  --clock core_clk --period-ps $(IDLE_PERIOD_PS) --window-ns $$$$((end - start))
	mv $$@.part $$@

$(IDLE_WINDOWS:%=$(1)/%.power.json): $(1)/%.power.json: $(1)/%.pins.saif $(2) $(3) $(SDC_FUNC) \
                                     $(SDC_HELPER) $(SETUP) scripts/idle_power.tcl $(6)
	rm -f $(1)/$$*.power.*
	$$(call logged,FLOW_SETUP=$(SETUP) POWER_NETLIST=$(2) POWER_SPEF=$(3) $(if $(6),POWER_USED=$(6)) \
	  POWER_SDC=$(SDC_FUNC) POWER_SCOPE=srstrack_tb/dut POWER_ACTIVITY=$$< POWER_OUT=$(1)/$$*.power \
	  sta -no_splash -threads 1 -exit scripts/idle_power.tcl,$(1)/$$*.sta.log)
	test -s $$@ || { tail -n 25 $(1)/$$*.sta.log; echo "FAIL: no power report for the $$* window"; exit 1; }

endef

$(eval $(call idle_windows,$(IDLE_OUT),$(IDLE_NETLIST),$(IDLE_SPEF),$(OWN_CELLS),$(OWN_MODELS)))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# At idle, at TT on the hand-off layout's wires: standard cells at most
# 0.6 mW and 15% of full load, the whole block at most 2.2 mW and 15%.
idle-power: $(IDLE_WINDOWS:%=$(IDLE_OUT)/%.power.json)
	python3 scripts/idle_power.py compare --windows $(IDLE_OUT)/windows.txt --limit $(IDLE_LIMIT) \
	  --whole-block-limit $(IDLE_LIMIT) --cell-limit-mw $(IDLE_CELLS_MW) --block-limit-mw $(IDLE_BLOCK_MW) \
	  $(IDLE_OUT)/load.power $(IDLE_OUT)/idle.power
