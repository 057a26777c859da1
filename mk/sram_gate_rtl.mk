# ----------------------------------------------------------------------------
# sram_gate_rtl.mk  Patched RTL, its synthesis, equivalence and bench
# ----------------------------------------------------------------------------

.PHONY: sram-gate-rtl sram-gate-synth sram-gate-equivalence-synth sram-gate-equivalence \
        sram-gate-bench sram-gate-bench-synth

SRAM_GATE_PATCH := eco/sram_gate.patch
SRAM_GATE_TREE  := $(SRAM_GATE_OUT)/tree

# Read once the design file exists, so that the list follows the patch. An
# empty list stops make, because the equivalence check would then fall back
# on the release 1.0 RTL.
SRAM_GATE_FILES = $(or $(shell python3 -c "import json; print(' '.join(json.load(open('$(SRAM_GATE_DESIGN)'))['files']))"),\
                    $(error no RTL files in $(SRAM_GATE_DESIGN)))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(SRAM_GATE_OUT)/rtl.sha: FORCE | $(BUILD)
	$(call stamp,$@,$(sort $(wildcard rtl/*)) $(SRAM_GATE_PATCH) design.json scripts/patched_design.py,$(shell patch --version | head -n 1))

# No fuzz is allowed, so a hunk that does not match exactly stops the build.
# design.json is written by scripts/patched_design.py.
$(SRAM_GATE_DESIGN): $(SRAM_GATE_OUT)/rtl.sha
	rm -rf $(SRAM_GATE_TREE) $(SRAM_GATE_RTL) $@
	mkdir -p $(SRAM_GATE_TREE)
	cp -r rtl $(SRAM_GATE_TREE)/rtl
	patch -d $(SRAM_GATE_TREE) -p1 -F0 -N --batch --no-backup-if-mismatch < $(SRAM_GATE_PATCH)
	mv $(SRAM_GATE_TREE)/rtl $(SRAM_GATE_RTL)
	rmdir $(SRAM_GATE_TREE)
	python3 scripts/patched_design.py design.json $(SRAM_GATE_RTL) $@.new \
	  --add rtl/sram_clock_gate.sv:rtl/clock_gate.sv
	mv $@.new $@

sram-gate-rtl: $(SRAM_GATE_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SRAM_GATE_SYNTH_OUT := $(SRAM_GATE_OUT)/synth

$(SRAM_GATE_SYNTH_OUT)/inputs.sha: $(SRAM_GATE_DESIGN) FORCE
	$(call stamp,$@,$(SRAM_GATE_FILES) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) tools/synth.tcl,$(SYNTH_VERSION))

# the recipe of the release 1.0 synthesis, on the patched copy
$(SRAM_GATE_SYNTH): $(SRAM_GATE_SYNTH_OUT)/inputs.sha
	cp $(SDC_FUNC) $(SRAM_GATE_SYNTH_OUT)/$(LEVEL).sdc
	$(call logged,SYNTH_SETUP=$(SETUP) SYNTH_OUT=$(SRAM_GATE_SYNTH_OUT) SYNTH_THREADS=$(THREADS) \
	  SYNTH_RTL="$(SRAM_GATE_FILES)" SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN),$(SRAM_GATE_SYNTH_OUT)/synth.log)
	@cat $(SRAM_GATE_SYNTH_OUT)/synth_summary.rpt

# The twelve gates must keep their cell and names. Registers and macros
# must match release 1.0, and the cell count may move by 5%, because the
# gated macro clocks change the timing that the logic is mapped for.
SRAM_GATE_CELL     := ICGx5_ASAP7_75t_L
SRAM_GATE_BASELINE := $(SYNTH_OUT)/synth_summary.rpt

sram-gate-synth: $(SRAM_GATE_SYNTH) $(SYNTH_OUT)/$(LEVEL).v
	python3 scripts/sram_gate_cells.py $(SRAM_GATE_SYNTH) --cell $(SRAM_GATE_CELL) \
	  --summary $(SRAM_GATE_SYNTH_OUT)/synth_summary.rpt --baseline $(SRAM_GATE_BASELINE) --tolerance 0.05

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# As for release 1.0, the final netlist leaves scan_out out of the check and
# holds scan_en low.
SRAM_GATE_EQUIV_NETLIST ?= $(SRAM_GATE_LAYOUT)/$(LEVEL).v

sram-gate-equivalence-synth: $(SRAM_GATE_SYNTH)
	$(call EQUIVALENCE_RUN,sram_gate_synth,$(SRAM_GATE_SYNTH),,,$(SRAM_GATE_FILES),$(SRAM_GATE_SYNTH))

sram-gate-equivalence: $(SRAM_GATE_SYNTH) $(SRAM_GATE_EQUIV_NETLIST)
	$(call EQUIVALENCE_RUN,sram_gate_final,$(SRAM_GATE_EQUIV_NETLIST),scan_out,scan_en,$(SRAM_GATE_FILES),$(SRAM_GATE_SYNTH))

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The twelve runs of design.json on the patched RTL, then on its netlist.
# The RTL instantiates the SRAM clock gate, so both need its model.
SRAM_GATE_BENCH_OUT    := $(SRAM_GATE_OUT)/bench
SRAM_GATE_MODELS       := $(OWN_MODELS) tests/models/ICGx5_ASAP7_75t_L.sv tests/models/ICGx5_ASAP7_75t_SL.sv
SRAM_GATE_RUNS         := $(shell python3 -c "import json; \
                            print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")
SRAM_GATE_NETLIST_RUNS ?= $(SRAM_GATE_RUNS)
SRAM_GATE_BENCH_NETLIST ?= $(SRAM_GATE_SYNTH)

# $(1) names the folder, $(2) is the simulator call with its sources and
# $(3) lists the runs, each with its plusargs joined by commas.
define sram_gate_runs
	@mkdir -p $(SRAM_GATE_BENCH_OUT)/$(1)
	@test -n "$(strip $(3))" || { echo "$(1): no runs"; exit 1; }
	@status=0; \
	for run in $(3); do \
	  name=$$(echo $$run | tr -d + | sed 's/test=//; s/,seed=/_/'); \
	  log=$(SRAM_GATE_BENCH_OUT)/$(1)/$$name.log; \
	  start=$$(date +%s); \
	  $(2) $$(echo $$run | tr , ' ') > $$log 2>&1 || status=1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  test "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" || status=1; \
	  grep -q 'BENCH FAIL' $$log && status=1; \
	  echo "$(1), $$name: $$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -n 1 || echo 'no verdict'), $$seconds s" \
	    $$(grep -E '^FIGURE (walk|ingress)_cycles' $$log | cut -d' ' -f2-); \
	done; \
	exit $$status
endef

sram-gate-bench: $(SRAM_GATE_DESIGN)
	$(call sram_gate_runs,rtl,$(call CHECK_SIM,srstrack_tb) $(SRAM_GATE_MODELS) $(SRAM_GATE_FILES) $(BENCH_FILES),$(SRAM_GATE_RUNS))

# The cell shells are made for each run, so that another netlist given on
# the command line never meets the shells of the last one.
sram-gate-bench-synth: $(SRAM_GATE_BENCH_NETLIST) | sram-gate-bench
	@mkdir -p $(SRAM_GATE_BENCH_OUT)/netlist
	python3 tests/scan/cells.py $(SRAM_GATE_BENCH_NETLIST) $(SRAM_GATE_BENCH_OUT)/netlist/cells.v \
	  $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) --own ICGx2_ASAP7_75t_L --own ICGx5_ASAP7_75t_L \
	  --own ICGx5_ASAP7_75t_SL
	$(call sram_gate_runs,netlist,$(call CHECK_SIM_NETLIST,srstrack_tb) $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) \
	  $(ASAP7_MODELS)/empty.v $(SRAM_GATE_BENCH_OUT)/netlist/cells.v $(SRAM_GATE_MODELS) $(SRAM_GATE_BENCH_NETLIST) \
	  $(BENCH_FILES),$(SRAM_GATE_NETLIST_RUNS))
