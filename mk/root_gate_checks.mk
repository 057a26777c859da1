# ----------------------------------------------------------------------------
# root_gate_checks.mk  Own checks of the root clock gate
# ----------------------------------------------------------------------------

.PHONY: root-gate-lockstep root-gate-idle-edges root-gate-wake

ROOT_GATE_OUT     := $(BUILD)/root_gate
ROOT_GATE_MODELS  := $(wildcard tb/models/*.sv) tests/models/ICGx5_ASAP7_75t_L.sv tests/models/BUFx3_ASAP7_75t_L.sv
ROOT_GATE_MONITOR := tests/root_gate/root_gate_monitor.sv
ROOT_GATE_INCLUDE := -I tests/sram_gate -I tests/root_gate
ROOT_GATE_SOURCES := $(ROOT_GATE_MODELS) $(RTL)

# All twelve runs of design.json, each with its plusargs joined by commas,
# and the name of each run's log
comma := ,
ROOT_GATE_RUNS := $(shell python3 -c "import json; \
                    print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")
root_gate_name = $(subst =,-,$(subst $(comma),_,$(subst +,,$(1))))

# $(1) is the folder, $(2) the simulator call with its sources and $(3)
# the runs. The exit status and time go into each log, and summary.py
# fails a log without them or without its verdicts.
define root_gate_runs
	@mkdir -p $(1)
	@rm -f $(1)/*.log
	@for run in $(3); do \
	  name=$$(echo $$run | tr -d + | tr , _ | tr = -); \
	  start=$$(date +%s); \
	  $(2) $$(echo $$run | tr , ' ') > $(1)/$$name.log 2>&1; \
	  echo "EXIT $$?" >> $(1)/$$name.log; \
	  echo "SECONDS $$(( $$(date +%s) - start ))" >> $(1)/$$name.log; \
	done
endef

# ----------------------------------------------------------------------------
# Lockstep against the gate held open
# ----------------------------------------------------------------------------

root-gate-lockstep:
	$(call root_gate_runs,$(ROOT_GATE_OUT)/lockstep,$(call CHECK_SIM,root_gate_lockstep) $(ROOT_GATE_INCLUDE) \
	  $(ROOT_GATE_SOURCES) $(BENCH_FILES) $(ROOT_GATE_MONITOR) tests/root_gate/lockstep_compare.sv \
	  tests/root_gate/lockstep_bench.sv,$(ROOT_GATE_RUNS))
	@python3 tests/root_gate/summary.py lockstep \
	  $(foreach run,$(ROOT_GATE_RUNS),$(ROOT_GATE_OUT)/lockstep/$(call root_gate_name,$(run)).log)

# ----------------------------------------------------------------------------
# Clock edges behind the closed gate
# ----------------------------------------------------------------------------

root-gate-idle-edges:
	$(call root_gate_runs,$(ROOT_GATE_OUT)/idle_edges,$(call CHECK_SIM,root_gate_idle_edges) $(ROOT_GATE_INCLUDE) \
	  $(ROOT_GATE_SOURCES) $(BENCH_FILES) $(ROOT_GATE_MONITOR) tests/root_gate/idle_edges_bench.sv,$(ROOT_GATE_RUNS))
	@python3 tests/root_gate/summary.py idle-edges \
	  $(foreach run,$(ROOT_GATE_RUNS),$(ROOT_GATE_OUT)/idle_edges/$(call root_gate_name,$(run)).log)

# ----------------------------------------------------------------------------
# Wake cases
# ----------------------------------------------------------------------------

# The directed bench takes the reference model for its expected words.
root-gate-wake:
	$(call root_gate_runs,$(ROOT_GATE_OUT)/wake,$(call CHECK_SIM,root_gate_wake) $(ROOT_GATE_INCLUDE) \
	  $(ROOT_GATE_SOURCES) tb/srstrack_model.sv $(ROOT_GATE_MONITOR) tests/root_gate/lockstep_compare.sv \
	  tests/root_gate/wake_tb.sv,+seed=1)
	@python3 tests/root_gate/summary.py wake $(ROOT_GATE_OUT)/wake/seed-1.log
