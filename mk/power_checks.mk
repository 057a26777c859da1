# ----------------------------------------------------------------------------
# power_checks.mk  Full-load power and static drop of the hand-off layout
# ----------------------------------------------------------------------------

.PHONY: power-load static-drop

POWER_THREADS       ?= 4
POWER_GOALS         ?= signoff/$(LEVEL)_eco.toml
POWER_FINAL_OUT     ?= $(BUILD)/load_final
POWER_FINAL_NETLIST ?= $(FINAL)/$(LEVEL).v
POWER_FINAL_SPEF    ?= $(FINAL)/$(LEVEL).ss.spef
POWER_ECO_OUT       ?= $(BUILD)/load_eco
POWER_ECO_NETLIST   ?= $(HANDOFF)/$(LEVEL).v
POWER_ECO_SPEF      ?= $(HANDOFF)/$(LEVEL).ss.spef

# ----------------------------------------------------------------------------
# Full load before and after the ECO
# ----------------------------------------------------------------------------

$(eval $(call idle_windows,$(POWER_FINAL_OUT),$(POWER_FINAL_NETLIST),$(POWER_FINAL_SPEF),$(OWN_CELLS),$(OWN_MODELS)))
$(eval $(call idle_windows,$(POWER_ECO_OUT),$(POWER_ECO_NETLIST),$(POWER_ECO_SPEF),$(OWN_CELLS),$(OWN_MODELS)))

# The simulator gets its own thread count here. The setting is private, so
# that the layout stages' stamps, which hold THREADS, never see it.
POWER_SIM_RUNS := $(foreach folder,$(POWER_FINAL_OUT) $(POWER_ECO_OUT),$(folder)/windows.txt $(folder)/load.nets.saif)
$(POWER_SIM_RUNS): private override THREADS = $(POWER_THREADS)

# Goals of the ECO layout at TT, from its sign-off configuration
power-load: $(POWER_FINAL_OUT)/load.power.json $(POWER_ECO_OUT)/load.power.json scripts/load_power.py $(POWER_GOALS)
	python3 scripts/load_power.py --goals $(POWER_GOALS) --windows $(POWER_ECO_OUT)/windows.txt \
	  --before $(POWER_FINAL_OUT)/load.power --after $(POWER_ECO_OUT)/load.power

# ----------------------------------------------------------------------------
# Static drop at full load
# ----------------------------------------------------------------------------

DROP_THREADS  ?= 4
DROP_OUT      ?= $(BUILD)/drop
DROP_DEF      ?= $(HANDOFF)/$(LEVEL).def
DROP_SPEF     ?= $(HANDOFF)/$(LEVEL).ss.spef
DROP_ACTIVITY ?= $(POWER_ECO_OUT)/load.pins.saif
DROP_SOURCES  ?= signoff/$(LEVEL).power.toml
DROP_LIMITS   ?= signoff/$(LEVEL).limits.toml
DROP_NETS     := VDD VSS

# The typical corner's supply
DROP_SUPPLY_V ?= 0.7

$(DROP_OUT)/sources.txt: $(DROP_SOURCES) $(DROP_LIMITS) scripts/static_drop.py
	@mkdir -p $(DROP_OUT)
	rm -f $@
	python3 scripts/static_drop.py sources --sources $(DROP_SOURCES) --limits $(DROP_LIMITS) \
	  --nets $(DROP_NETS) --out $(DROP_OUT)

# The log is kept only when the tool ends cleanly, so that a crash is run
# again rather than judged.
$(DROP_OUT)/drop.log: $(DROP_OUT)/sources.txt $(DROP_DEF) $(DROP_SPEF) $(DROP_ACTIVITY) $(SDC_FUNC) $(SDC_HELPER) \
                      $(SETUP) scripts/static_drop.tcl
	rm -f $@ $(DROP_OUT)/*.voltage.csv
	$(call logged,FLOW_SETUP=$(SETUP) DROP_DEF=$(DROP_DEF) DROP_SPEF=$(DROP_SPEF) DROP_SDC=$(SDC_FUNC) \
	  DROP_SCOPE=srstrack_tb/dut DROP_ACTIVITY=$(DROP_ACTIVITY) DROP_SUPPLY_V=$(DROP_SUPPLY_V) DROP_OUT=$(DROP_OUT) \
	  openroad -threads $(DROP_THREADS) -no_splash -no_init -exit scripts/static_drop.tcl,$@.part)
	mv $@.part $@

static-drop: $(DROP_OUT)/drop.log
	python3 scripts/static_drop.py judge --log $< --limits $(DROP_LIMITS) --nets $(DROP_NETS) \
	  --supply $(DROP_SUPPLY_V)

# ----------------------------------------------------------------------------
# Leakage by instance
# ----------------------------------------------------------------------------

# Leakage of every instance of the ECO layout at TT, with the full-load
# activity, summed by Vt flavour and by spare or kept cell. LEAKAGE_SPARES
# is the number of spare cells that the layout must hold. Outside CI.
LEAKAGE_OUT    ?= $(BUILD)/leakage
LEAKAGE_SPARES ?= 1320

.PHONY: leakage-split

leakage-split: $(POWER_ECO_OUT)/load.pins.saif scripts/leakage_split.tcl scripts/leakage_split.py
	@mkdir -p $(LEAKAGE_OUT)
	$(call logged,FLOW_SETUP=$(SETUP) SPLIT_NETLIST=$(POWER_ECO_NETLIST) SPLIT_SPEF=$(POWER_ECO_SPEF) \
	  SPLIT_SDC=$(SDC_FUNC) SPLIT_ACTIVITY=$< SPLIT_OUT=$(LEAKAGE_OUT)/eco \
	  sta -no_splash -threads 1 -exit scripts/leakage_split.tcl,$(LEAKAGE_OUT)/eco.log)
	python3 scripts/leakage_split.py $(LEAKAGE_OUT)/eco --spares $(LEAKAGE_SPARES) \
	  --named 'always_on_head.*' 'scan_lockup_15'
