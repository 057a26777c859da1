# ----------------------------------------------------------------------------
# sram_gate_checks.mk  Own checks of the SRAM clock gates
# ----------------------------------------------------------------------------

.PHONY: sram-clock-edges sram-clock-edges-netlist sram-gate-scan

# The clock gates' models stand in for the kit's models of the cells in the
# RTL and the netlist.
SRAM_CHECK_OUT     := $(OUT)/sram_checks
SRAM_CHECK_NETLIST ?= $(HANDOFF)/$(LEVEL).v
SRAM_CHECK_CELLS   := $(OWN_CELLS)
SRAM_CHECK_MODELS  := $(OWN_MODELS)
SRAM_CHECK_KIT     := $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) $(ASAP7_MODELS)/empty.v
SRAM_CHECK_BENCH   := $(BENCH_FILES) tests/sram_gate/sram_clock_monitor.sv
SRAM_CHECK_FILES   := $(RTL)

# ----------------------------------------------------------------------------
# Clock edges against accesses
# ----------------------------------------------------------------------------

# An access counts as one after a long idle when its macro had no access
# for 1,000 cycles. In a walk each bank is read about every eight cycles,
# and the bench's idle stretches between slots run to 5,000 cycles.
SRAM_CHECK_IDLE := 1000

# All twelve runs of design.json, each with its plusargs joined by commas.
# Every run starts from reset and core_reset repeats it.
SRAM_CHECK_RUNS := $(shell python3 -c "import json; \
                     print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")
SRAM_CHECK_NETLIST_RUNS ?= +test=workload,+seed=1

# $(1) is the folder, $(2) the simulator call with its sources and $(3)
# the runs. edge_summary.py reads the logs and fails a run without its
# verdicts or with a non-zero exit.
define sram_check_runs
	@mkdir -p $(1)
	@rm -f $(1)/*.log
	@for run in $(3); do \
	  name=$$(echo $$run | tr -d + | tr , _ | tr = -); \
	  start=$$(date +%s); \
	  $(2) +idle_cycles=$(SRAM_CHECK_IDLE) $$(echo $$run | tr , ' ') > $(1)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "EXIT $$status" >> $(1)/$$name.log; \
	  echo "$$name: exit $$status, $$(( $$(date +%s) - start )) s"; \
	done
endef

sram-clock-edges:
	$(call sram_check_runs,$(SRAM_CHECK_OUT)/rtl,$(call CHECK_SIM,sram_clock_monitor) -I tests/sram_gate \
	  $(SRAM_CHECK_MODELS) $(SRAM_CHECK_FILES) $(SRAM_CHECK_BENCH),$(SRAM_CHECK_RUNS))
	python3 tests/sram_gate/edge_summary.py --require-idle --require-reset $(SRAM_CHECK_OUT)/rtl/*.log

$(SRAM_CHECK_OUT)/cells.v: $(SRAM_CHECK_NETLIST) tests/scan/cells.py
	@mkdir -p $(dir $@)
	python3 tests/scan/cells.py $(SRAM_CHECK_NETLIST) $@ $(SRAM_CHECK_KIT) $(SRAM_CHECK_CELLS:%=--own %) || { rm -f $@; exit 1; }

sram-clock-edges-netlist: $(SRAM_CHECK_OUT)/cells.v
	$(call sram_check_runs,$(SRAM_CHECK_OUT)/netlist,$(call CHECK_SIM_NETLIST,sram_clock_monitor) \
	  -D GATE_NETLIST -I tests/sram_gate $(SRAM_CHECK_KIT) $(SRAM_CHECK_OUT)/cells.v $(SRAM_CHECK_MODELS) \
	  $(SRAM_CHECK_NETLIST) $(SRAM_CHECK_BENCH),$(SRAM_CHECK_NETLIST_RUNS))
	python3 tests/sram_gate/edge_summary.py $(SRAM_CHECK_OUT)/netlist/*.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every core_clk edge in shift must reach every macro.
sram-gate-scan: $(SRAM_CHECK_OUT)/cells.v
	@status=0; \
	$(call CHECK_SIM_NETLIST,sram_scan_tb) -D GATE_NETLIST -I tests/sram_gate $(SRAM_CHECK_KIT) \
	  $(SRAM_CHECK_OUT)/cells.v $(SRAM_CHECK_MODELS) $(SRAM_CHECK_NETLIST) tests/sram_gate/sram_scan_tb.sv \
	  > $(SRAM_CHECK_OUT)/scan.log 2>&1 || status=1; \
	grep -E '^(macro|gen_bank|SRAM SCAN)' $(SRAM_CHECK_OUT)/scan.log || tail -n 25 $(SRAM_CHECK_OUT)/scan.log; \
	grep -q '^SRAM SCAN PASS' $(SRAM_CHECK_OUT)/scan.log || status=1; \
	exit $$status
