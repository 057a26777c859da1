# ----------------------------------------------------------------------------
# Makefile  Build of the srstrack level
# ----------------------------------------------------------------------------

LEVEL     := srstrack
THREADS   ?= 8
BUILD     ?= build
OUT       := $(BUILD)/$(LEVEL)
FINAL     := $(OUT)/final
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# design.json lists the RTL once for synthesis, the bench and sign-off
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

SDC_FUNC   := constraints/$(LEVEL).func.sdc
SDC_SHIFT  := constraints/$(LEVEL).shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
SETUP      := flow/$(LEVEL)/setup.tcl
FLOW_LIB   := $(wildcard flow/lib/*.tcl) $(wildcard $(PNR_HOOKS)/*.tcl)

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and the tool's version, and is
# rewritten only when that changes. Stages depend on their stamps, so they
# are redone when the content of an input changes, not its date.
# Lanes of make test may check one stamp at once, so each writes its own
# temporary file.
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# A layout stage repeats exactly only at one thread count. A stage's stamp
# stops before it is written at another count, so a check run with fewer
# threads never rebuilds the layout. Name a stage's output with -o to use it
# at another count.
LAYOUT_THREADS := 8
define pinned_threads
	@test "$(THREADS)" = "$(LAYOUT_THREADS)" || { echo "FAIL: $@ is a layout stage's stamp, written only at \
	THREADS=$(LAYOUT_THREADS), not $(THREADS)"; exit 1; }
endef

# The log's last lines are shown when a step fails.
define logged
	$(1) > $(2) 2>&1 || { tail -n 25 $(2); exit 1; }
endef

.PHONY: all synth floorplan place picture check-floorplan early clean FORCE

all: place

$(BUILD):
	@test -d $@ || mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_OUT := $(OUT)/synth

$(SYNTH_OUT)/inputs.sha: FORCE | $(BUILD)
	$(call stamp,$@,$(RTL) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) tools/synth.tcl,$(SYNTH_VERSION))

$(SYNTH_OUT)/$(LEVEL).v: $(SYNTH_OUT)/inputs.sha
	cp $(SDC_FUNC) $(SYNTH_OUT)/$(LEVEL).sdc
	$(call logged,SYNTH_SETUP=$(SETUP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(THREADS) \
	  SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN),$(SYNTH_OUT)/synth.log)
	@cat $(SYNTH_OUT)/synth_summary.rpt

synth: $(SYNTH_OUT)/$(LEVEL).v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

FLOW_ENV := FLOW_BUILD=$(OUT) FLOW_SETUP=$(SETUP) FLOW_SDC=$(SDC_FUNC) \
            FLOW_NETLIST=$(SYNTH_OUT)/$(LEVEL).v FLOW_HOOKS=$(PNR_HOOKS) \
            FLOW_UNITS=$(OUT)/unit_members.tsv

$(OUT)/floorplan.sha: $(SYNTH_OUT)/$(LEVEL).v FORCE
	$(pinned_threads)
	$(call stamp,$@,$(filter-out FORCE,$^) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) flow/$(LEVEL)/floorplan.tcl,$(PNR_VERSION) threads $(THREADS))

$(OUT)/floorplan.odb: $(OUT)/floorplan.sha
	$(call logged,$(FLOW_ENV) $(PNR_RUN) flow/$(LEVEL)/floorplan.tcl,$(OUT)/floorplan.log)
	@cat $(OUT)/floorplan.rpt

floorplan: $(OUT)/floorplan.odb

# Each cell's unit, from the netlist's names and connections, for the
# placement regions
$(OUT)/unit_members.tsv: $(OUT)/floorplan.odb scripts/unit_placement.py
	python3 scripts/unit_placement.py --setup $(SETUP) --def $(OUT)/floorplan.def --out $(OUT) --members $@.new
	mv $@.new $@

$(OUT)/place.sha: $(OUT)/floorplan.odb $(OUT)/unit_members.tsv FORCE
	$(pinned_threads)
	$(call stamp,$@,$(filter-out FORCE,$^) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) flow/$(LEVEL)/place.tcl $(wildcard $(PNR_HOOKS)/*.tcl),$(PNR_VERSION) threads $(THREADS))

$(OUT)/placed.odb: $(OUT)/place.sha
	$(call logged,$(FLOW_ENV) $(PNR_RUN) flow/$(LEVEL)/place.tcl,$(OUT)/place.log)
	@cat $(OUT)/place.rpt

place: $(OUT)/placed.odb

# ----------------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------------

$(OUT)/placed.png: $(OUT)/placed.odb flow/lib/picture.tcl
	$(call logged,FLOW_SETUP=$(SETUP) PICTURE_DEF=$(OUT)/placed.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl,$(OUT)/picture.log)

picture: $(OUT)/placed.png

check-floorplan: $(OUT)/placed.odb
	CHECK_SETUP=$(SETUP) CHECK_DEF=$(OUT)/placed.def CHECK_NETLIST=$(SYNTH_OUT)/$(LEVEL).v \
	  $(PNR_RUN) scripts/check_floorplan.tcl

early: $(OUT)/placed.odb
	signoff run signoff/$(LEVEL).toml --early $(OUT)/placed.def

clean:
	rm -rf $(OUT)

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: unit bench mutants coverage model test signoff-function

unit:
	UNIT_BUILD_DIR=$(abspath $(BUILD))/unit tests/unit/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(THREADS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage -j $(THREADS)

# the protocol models run outside CI
model:
	MODEL_BUILD=$(abspath $(BUILD))/models models/run.sh

# The test command of the README, which CI runs. The RTL checks run beside
# the layout up to the finished database, and the ECOs beside the checks of
# that database. The two lanes of a group build no stage in common.
TEST_RTL    := unit bench mutants coverage xcheck bench-two-lanes sram-clock-edges root-gate-lockstep \
               root-gate-idle-edges root-gate-wake reset-crossing revision-bench
TEST_LAYOUT := place check-floorplan gated-share scan-check picture cts check-clock-tree route finish \
               route-check vt-mix
TEST_ECO    := eco eco-vt-mix eco-gated-share eco-clock-tree scan-crossing
TEST_FINAL  := early equivalence

test:
	scripts/run_steps.sh "$(TEST_RTL)" "$(TEST_LAYOUT)" -- "$(TEST_ECO)" "$(TEST_FINAL)"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The root gate picture of the final layout and its close-up of the clock
# entry. Highlights are drawn only by the viewer's own window, so it runs
# offscreen.
$(OUT)/root_gate.png: $(FINAL)/$(LEVEL).def flow/lib/root_gate_picture.tcl
	$(call logged,FLOW_SETUP=$(SETUP) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/lib/root_gate_picture.tcl,$(OUT)/root_gate_picture.log)

# doc/figures/placed.png, layout.png, root_gate.png and root_gate_entry.png
# are made here and committed
figures: $(OUT)/placed.odb $(FINAL)/$(LEVEL).def $(OUT)/root_gate.png flow/lib/picture.tcl
	FLOW_SETUP=$(SETUP) PICTURE_DEF=$(OUT)/placed.def PICTURE_PNG=doc/figures/placed.png PICTURE_WIDTH=560 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl > $(OUT)/figures.log 2>&1
	FLOW_SETUP=$(SETUP) PICTURE_DEF=$(FINAL)/$(LEVEL).def PICTURE_PNG=doc/figures/layout.png PICTURE_WIDTH=560 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl >> $(OUT)/figures.log 2>&1
	cp $(OUT)/root_gate.png $(OUT)/root_gate_entry.png doc/figures/

# ----------------------------------------------------------------------------
# Scan and reset checks
# ----------------------------------------------------------------------------

.PHONY: scan-check xcheck

# The kit models only its RVT cells. The LVT and SLVT cells get shells
# around them, and the clock gate and the SRAMs use the testbench models.
ASAP7_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_OUT      := $(OUT)/scan
SCAN_NETLIST  ?= $(OUT)/placed.v
SCAN_DEF      ?= $(OUT)/placed.def
OWN_MODELS    := tb/models/ICGx2_ASAP7_75t_L.sv tests/models/BUFx3_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                 tests/models/ICGx5_ASAP7_75t_L.sv tests/models/ICGx5_ASAP7_75t_SL.sv tests/models/ICGx5_ASAP7_75t_R.sv
OWN_CELLS     := ICGx2_ASAP7_75t_L BUFx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_R

# Lengths and inversions come from the DEF and the shift runs on the
# netlist, so a netlist that differs from its layout fails.
scan-check: place
	@mkdir -p $(SCAN_OUT)
	python3 tests/scan/chains.py $(SCAN_DEF) $(SCAN_OUT)/chains.txt
	python3 tests/scan/cells.py $(SCAN_NETLIST) $(SCAN_OUT)/cells.v \
	  $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) $(OWN_CELLS:%=--own %)
	@status=0; \
	$(call CHECK_SIM_NETLIST,scan_tb) $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) $(ASAP7_MODELS)/empty.v \
	  $(SCAN_OUT)/cells.v $(OWN_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv \
	  +chains=$(SCAN_OUT)/chains.txt > $(SCAN_OUT)/scan.log 2>&1 || status=1; \
	grep -E '^chain|passed,' $(SCAN_OUT)/scan.log || tail -n 25 $(SCAN_OUT)/scan.log; \
	exit $$status

XCHECK_OUT := $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL)

# four states from power-up, both resets at their minimum lengths
xcheck:
	@mkdir -p $(XCHECK_OUT)
	@status=0; \
	$(call CHECK_SIM,xcheck_tb) $(OWN_MODELS) $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_OUT)/xcheck.log 2>&1 || status=1; \
	cat $(XCHECK_OUT)/xcheck.log; \
	exit $$status

# The block is built at four lanes. The RTL also runs at two, which the
# sign-off's bench does not take, so these runs check it against the model.
TWO_LANES_OUT  := $(BUILD)/two_lanes
TWO_LANES_RUNS := workload,21 holdoff,23
BENCH_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: bench-two-lanes

bench-two-lanes:
	@mkdir -p $(TWO_LANES_OUT)
	@status=0; \
	for run in $(TWO_LANES_RUNS); do \
	  test=$${run%,*}; seed=$${run#*,}; \
	  $(call CHECK_SIM,srstrack_tb) -D SRSTRACK_LANES=2 $(OWN_MODELS) $(RTL) $(BENCH_FILES) \
	    +test=$$test +seed=$$seed > $(TWO_LANES_OUT)/$$test.log 2>&1 || status=1; \
	  grep -q 'BENCH PASS' $(TWO_LANES_OUT)/$$test.log || status=1; \
	  echo "two lanes, test=$$test: $$(grep -E 'BENCH (PASS|FAIL)' $(TWO_LANES_OUT)/$$test.log | tail -n 1)"; \
	  grep FIGURE $(TWO_LANES_OUT)/$$test.log || true; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: equivalence equivalence-synth

# The last netlist of the flow is the final one. The scan chains drive
# scan_out there, so it leaves that check, and scan_en is held low.
EQUIV_NETLIST       ?= $(FINAL)/$(LEVEL).v
EQUIV_SYNTH_NETLIST ?= $(SYNTH_OUT)/$(LEVEL).v

# The proof takes a copy without the spare cells, which would hide a spare
# output wired into the logic. Their isolation is checked first.
equivalence: $(FINAL)/$(LEVEL).def
	python3 scripts/spare_isolation.py --setup $(SETUP) $(EQUIV_NETLIST)
	$(call EQUIVALENCE_RUN,final,$(EQUIV_NETLIST),scan_out,scan_en)

equivalence-synth: $(SYNTH_OUT)/$(LEVEL).v
	python3 scripts/spare_isolation.py --setup $(SETUP) --allow-none $(EQUIV_SYNTH_NETLIST)
	$(call EQUIVALENCE_RUN,synth,$(EQUIV_SYNTH_NETLIST))

# ----------------------------------------------------------------------------
# Clock tree, routing and final layout
# ----------------------------------------------------------------------------


.PHONY: cts route finish gds picture-final check-clock-tree

$(OUT)/cts.sha: $(OUT)/placed.odb FORCE
	$(pinned_threads)
	$(call stamp,$@,$(filter-out FORCE,$^) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) flow/$(LEVEL)/clock.tcl,$(PNR_VERSION) threads $(THREADS))

$(OUT)/cts.odb: $(OUT)/cts.sha
	$(call logged,$(FLOW_ENV) $(PNR_RUN) flow/$(LEVEL)/clock.tcl,$(OUT)/cts.log)
	@cat $(OUT)/cts.rpt $(OUT)/cts_clocks.rpt

cts: $(OUT)/cts.odb

$(OUT)/route.sha: $(OUT)/cts.odb FORCE
	$(pinned_threads)
	$(call stamp,$@,$(filter-out FORCE,$^) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) flow/$(LEVEL)/route.tcl,$(PNR_VERSION) threads $(THREADS))

$(OUT)/routed.odb: $(OUT)/route.sha
	$(call logged,$(FLOW_ENV) $(PNR_RUN) flow/$(LEVEL)/route.tcl,$(OUT)/route.log)
	@cat $(OUT)/route.rpt

route: $(OUT)/routed.odb

$(OUT)/finish.sha: $(OUT)/routed.odb FORCE
	$(pinned_threads)
	$(call stamp,$@,$(filter-out FORCE,$^) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) flow/$(LEVEL)/finish.tcl,$(PNR_VERSION) threads $(THREADS))

$(FINAL)/$(LEVEL).def: $(OUT)/finish.sha
	$(call logged,$(FLOW_ENV) FLOW_FINAL=$(FINAL) $(PNR_RUN) flow/$(LEVEL)/finish.tcl,$(OUT)/finish.log)
	@cat $(OUT)/finish.rpt

# The finish stage writes the database, netlist and parasitics with the DEF.
$(FINAL)/$(LEVEL).odb $(FINAL)/$(LEVEL).v $(FINAL)/$(LEVEL).ss.spef $(FINAL)/$(LEVEL).ff.spef: $(FINAL)/$(LEVEL).def ;

# The cells' layouts replace their LEF views. The SRAMs, which the kit ships
# as LEF only, keep their LEF pins and outline.
$(FINAL)/$(LEVEL).gds: $(FINAL)/$(LEVEL).def flow/lib/stream_gds.py $(SETUP)
	$(call logged,klayout -zz -rd setup=$(SETUP) -rd def_file=$< -rd gds_file=$@ -r flow/lib/stream_gds.py,$(OUT)/gds.log)

gds: $(FINAL)/$(LEVEL).gds
finish: gds

$(FINAL)/$(LEVEL).png: $(FINAL)/$(LEVEL).def flow/lib/picture.tcl
	$(call logged,FLOW_SETUP=$(SETUP) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl,$(OUT)/picture-final.log)

picture-final: $(FINAL)/$(LEVEL).png

check-clock-tree: $(OUT)/cts.odb
	$(FLOW_ENV) CHECK_STAGE=cts $(PNR_RUN) scripts/check_clock_tree.tcl

# router markers and final slack, against the pending list
route-check: $(FINAL)/$(LEVEL).def
	scripts/check_route.sh $(OUT)/route.rpt $(OUT)/finish.rpt signoff/pending

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

.PHONY: gated-share vt-mix

# SLVT at most 28% of the cells of the final layout
vt-mix: $(FINAL)/$(LEVEL).def
	CHECK_DB=$(FINAL)/$(LEVEL).odb $(PNR_RUN) scripts/vt_mix.tcl

# at least 90% of flip-flops behind a clock gate, on the placed design
gated-share: $(OUT)/placed.odb
	CHECK_DB=$(OUT)/placed.odb $(PNR_RUN) scripts/gated_share.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff

# Every level from a clean build to GDS, the Vt-swap ECO and the hand-off
# set, the whole sign-off of the layout before and after the ECO, and the
# project's own checks of the targets that sign-off does not measure.
# Runs outside CI.
OWN_CHECKS := unit bench-two-lanes xcheck check-floorplan gated-share scan-check check-clock-tree route-check vt-mix \
              equivalence eco-vt-mix eco-gated-share eco-clock-tree idle-power views-check handoff-timing \
              sram-clock-edges sram-clock-edges-netlist sram-gate-scan root-gate-lockstep root-gate-idle-edges \
              root-gate-wake reset-crossing revision-bench scan-crossing handoff-stock-timing

# SIGNOFF_FLAGS=--release runs the configurations against the release
# bars, the release-only faults included.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(OUT)
	$(MAKE) gds eco handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(LEVEL)_eco.toml -D build=$(BUILD) --out $(BUILD)/signoff/$(LEVEL)_eco -j $(THREADS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	scripts/run_steps.sh "$(OWN_CHECKS)" || status=1; \
	exit $$status

# signoff/srstrack.power.toml is made here from the final DEF and committed
power-sources: $(FINAL)/$(LEVEL).def
	python3 scripts/power_sources.py $< signoff/$(LEVEL).power.toml

# ----------------------------------------------------------------------------
# Idle power, hand-off views and the Vt-swap ECO
# ----------------------------------------------------------------------------

# The layout after the Vt-swap ECO is the one handed off, so the views and
# the idle power are taken from it.
HANDOFF      := $(OUT)/eco
IDLE_NETLIST ?= $(HANDOFF)/$(LEVEL).v
IDLE_SPEF    ?= $(HANDOFF)/$(LEVEL).ss.spef
VIEWS_SOURCE ?= $(HANDOFF)/$(LEVEL).odb

include mk/idle.mk
include mk/power_checks.mk
include mk/views.mk
include mk/eco.mk
include mk/handoff.mk
include mk/units.mk

include mk/sram_gate_checks.mk
include mk/root_gate_checks.mk
include mk/netlist_bench.mk
include mk/simulator_fault.mk
include mk/reset_checks.mk
include mk/revision_checks.mk
