# ----------------------------------------------------------------------------
# metal.mk  Release 2.2 metal-only ECO on the release 2.1 layout
# ----------------------------------------------------------------------------

.PHONY: metal metal-start metal-paths

METAL_OUT     := $(OUT)/metal
METAL_START   := $(ECO_OUT)
METAL_INPUTS  := $(METAL_START)/$(LEVEL).def $(METAL_START)/$(LEVEL).odb
METAL_SUM     := eco/release_2_1.sha256
METAL_SCRIPTS := eco/revision.tcl eco/revision_trim.py scripts/splice_def_nets.py
METAL_ENV     := FLOW_BUILD=$(OUT) FLOW_SETUP=$(SETUP) FLOW_SDC=$(SDC_FUNC) \
                 ECO_START=$(METAL_START) ECO_OUT=$(METAL_OUT)

# Layers that the change may draw on, and so the masks that may change
METAL_MASKS := M2,M3,M4,V1,V2,V3

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The chip is built on release 2.1's base layers, so the ECO starts only
# from a rebuilt DEF that is exactly release 2.1's hand-off DEF (run r12).
# Another thread count, router version or flow library gives other places
# and pins, which the frozen check would then take as the start.
define metal_start_check
	@recorded=$$(awk '!/^#/ { print $$1; exit }' $(METAL_SUM)); \
	found=$$(sha256sum < $(METAL_START)/$(LEVEL).def | cut -d' ' -f1); \
	if [ -z "$$recorded" ] || [ "$$found" != "$$recorded" ]; then \
	  echo "FAIL: $(METAL_START)/$(LEVEL).def has SHA-256 $$found, not release 2.1's $$recorded ($(METAL_SUM))"; \
	  echo "      this build: $(PNR_VERSION), $(SYNTH_VERSION), threads $(THREADS)"; \
	  exit 1; \
	fi; \
	echo "start DEF is release 2.1's hand-off DEF (SHA-256 $$found)"
endef

metal-start: $(METAL_START)/$(LEVEL).def
	$(metal_start_check)

# ----------------------------------------------------------------------------
# Edit, route, splice and finish
# ----------------------------------------------------------------------------

$(OUT)/metal.sha: $(METAL_START)/$(LEVEL).def FORCE
	$(pinned_threads)
	$(call stamp,$@,$(METAL_INPUTS) $(METAL_SUM) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) $(METAL_SCRIPTS),$(PNR_VERSION) threads $(THREADS))

# Wire that a removed pin leaves open is cut back on the layers that may
# change. The changed nets are then routed in a session of their own, with
# every other net held, and only their wires are spliced into the trimmed
# DEF. A net that keeps wire on another layer is routed to its open ends,
# and the new wires are added to the kept ones.
$(METAL_OUT)/$(LEVEL).def: $(OUT)/metal.sha
	$(metal_start_check)
	@mkdir -p $(METAL_OUT)
	$(call logged,$(METAL_ENV) ECO_STEP=edit $(PNR_RUN) eco/revision.tcl,$(METAL_OUT)/edit.log)
	@cat $(METAL_OUT)/edit.rpt
	python3 eco/revision_trim.py $(METAL_OUT)/edit.def $(METAL_OUT)/trim_pins.txt $(METAL_OUT)/trimmed.def \
	  --allowed $(METAL_MASKS) --stubs $(METAL_OUT)/stubs.txt
	$(call logged,$(METAL_ENV) ECO_STEP=route $(PNR_RUN) eco/revision.tcl,$(METAL_OUT)/route.log)
	@count=$$(grep -c 'violation type' $(METAL_OUT)/route_drc.rpt); \
	  echo "router violations in the route session: $$count"; test $$count -eq 0
	python3 scripts/splice_def_nets.py $(METAL_OUT)/trimmed.def $(METAL_OUT)/routed_changes.def \
	  $(METAL_OUT)/changed_nets.txt $(METAL_OUT)/spliced.def --add $(METAL_OUT)/stubs.txt
	$(call logged,$(METAL_ENV) ECO_STEP=finish $(PNR_RUN) eco/revision.tcl,$(METAL_OUT)/finish.log)
	@count=$$(grep -c 'violation type' $(METAL_OUT)/check_drc.rpt); \
	  echo "router check of the spliced layout: $$count violations"; test $$count -eq 0

# The finish step writes the database, netlist, parasitics and lists with
# the DEF.
$(METAL_OUT)/$(LEVEL).odb $(METAL_OUT)/$(LEVEL).v $(METAL_OUT)/$(LEVEL).ss.spef $(METAL_OUT)/$(LEVEL).ff.spef \
  $(METAL_OUT)/changes.txt $(METAL_OUT)/changed_nets.txt: $(METAL_OUT)/$(LEVEL).def ;

$(METAL_OUT)/$(LEVEL).gds: $(METAL_OUT)/$(LEVEL).def flow/lib/stream_gds.py $(SETUP)
	$(call logged,klayout -zz -rd setup=$(SETUP) -rd def_file=$< -rd gds_file=$@ -r flow/lib/stream_gds.py,$(METAL_OUT)/gds.log)

metal: $(METAL_OUT)/$(LEVEL).gds

# ----------------------------------------------------------------------------
# Read paths of the changed bits
# ----------------------------------------------------------------------------

# Setup and hold slack to ahb_hrdata[7:0] in release 2.1 and 2.2, through
# the old data nets and through the decode, at each corner and mode in a
# session of its own. TT takes the SS wires, since the kit has one set of
# extraction rules.
METAL_PATH_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(foreach release,2.1 2.2,$(corner):$(mode):$(release))))

metal-paths: $(METAL_OUT)/$(LEVEL).def
	@mkdir -p $(METAL_OUT)/paths
	@echo $(METAL_PATH_RUNS) | tr ' ' '\n' | xargs -P 4 -I{} sh -c ' \
	  run={}; corner=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; release=$${rest#*:}; \
	  folder=$$(if [ $$release = 2.1 ]; then echo $(METAL_START); else echo $(METAL_OUT); fi); \
	  wires=$$(if [ $$corner = FF ]; then echo ff; else echo ss; fi); \
	  name=$(METAL_OUT)/paths/$${release}_$${corner}_$${mode}; \
	  FLOW_BUILD=$(OUT) FLOW_SETUP=$(SETUP) CHECK_CORNER=$$corner CHECK_DB=$$folder/$(LEVEL).odb \
	    CHECK_SPEF=$$folder/$(LEVEL).$$wires.spef CHECK_SDC=constraints/$(LEVEL).$$mode.sdc CHECK_REPORT=$$name.rpt \
	    $(PNR_RUN) eco/revision_paths.tcl > $$name.log 2>&1 || { echo "FAIL: $$name.log"; tail -n 5 $$name.log; exit 1; }'
	@for corner in SS TT FF; do for mode in func shift; do \
	  echo "$$corner, $$mode: release 2.1, then 2.2 (ps)"; \
	  cat $(METAL_OUT)/paths/2.1_$${corner}_$$mode.rpt $(METAL_OUT)/paths/2.2_$${corner}_$$mode.rpt; \
	done; done | tee $(METAL_OUT)/paths.rpt

# ----------------------------------------------------------------------------
# Change list and sign-off
# ----------------------------------------------------------------------------

.PHONY: metal-frozen metal-frozen-check metal-isolation metal-equivalence metal-equivalence-synth metal-signoff

# The frozen table follows from the ECO's list of changed nets. It is
# written here and committed, and the check holds the committed copy to
# the layout.
METAL_FROZEN := signoff/$(LEVEL)_metal.frozen.toml
METAL_USED   := $(METAL_OUT)/changes.txt

metal-frozen: $(METAL_OUT)/$(LEVEL).def scripts/metal_frozen.py
	python3 scripts/metal_frozen.py $(METAL_OUT)/changed_nets.txt $(METAL_FROZEN)

metal-frozen-check: $(METAL_OUT)/$(LEVEL).def scripts/metal_frozen.py
	python3 scripts/metal_frozen.py $(METAL_OUT)/changed_nets.txt $(METAL_OUT)/frozen.toml
	@cmp $(METAL_OUT)/frozen.toml $(METAL_FROZEN) \
	  || { echo "FAIL: $(METAL_FROZEN) differs from the layout's, make metal-frozen writes it"; exit 1; }
	@echo "$(METAL_FROZEN) matches the layout"

# Spares that the change list does not name stay off the logic.
metal-isolation: $(METAL_OUT)/$(LEVEL).def
	python3 scripts/spare_isolation.py --setup $(SETUP) --used $(METAL_USED) $(METAL_OUT)/$(LEVEL).v

# The ECO netlist against the patched RTL's own synthesis and against the
# patched RTL, with the listed spares kept in the proof
metal-equivalence-synth: $(REVISION_SYNTH)
	$(call EQUIVALENCE_RUN,revision_synth,$(REVISION_SYNTH),,,$(REVISION_FILES),$(REVISION_SYNTH))

metal-equivalence: $(REVISION_SYNTH) $(METAL_OUT)/$(LEVEL).def
	python3 scripts/spare_isolation.py --setup $(SETUP) --used $(METAL_USED) $(METAL_OUT)/$(LEVEL).v
	$(call EQUIVALENCE_RUN,metal,$(METAL_OUT)/$(LEVEL).v,scan_out,scan_en,$(REVISION_FILES),$(REVISION_SYNTH),$(METAL_USED))

metal-signoff: metal revision-rtl
	signoff run signoff/$(LEVEL)_metal.toml -D build=$(BUILD) --out $(BUILD)/signoff/$(LEVEL)_metal -j $(THREADS)

# ----------------------------------------------------------------------------
# Masks and hand-off set
# ----------------------------------------------------------------------------

.PHONY: metal-masks metal-handoff metal-handoff-timing metal-handoff-stock-timing

# The masks that changed, from a layer-by-layer comparison of the GDS files
# of release 2.1 and 2.2
$(METAL_OUT)/$(LEVEL).masks.txt: $(METAL_OUT)/$(LEVEL).gds $(METAL_START)/$(LEVEL).gds scripts/changed_masks.py
	python3 scripts/changed_masks.py $(METAL_START)/$(LEVEL).gds $(METAL_OUT)/$(LEVEL).gds $@.new \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --allowed $(METAL_MASKS) --threads $(THREADS)
	mv $@.new $@

metal-masks: $(METAL_OUT)/$(LEVEL).masks.txt

$(METAL_OUT)/$(LEVEL).changes.txt: $(METAL_OUT)/changes.txt
	cp $< $@

# The views of release 2.1, written from the metal layout, with the change
# list and the mask list. The spare list keeps only the free spares.
METAL_HANDOFF      := $(METAL_OUT)/handoff
METAL_HANDOFF_VARS := VIEWS_SOURCE=$(METAL_OUT)/$(LEVEL).odb HANDOFF=$(METAL_OUT) VIEWS=$(METAL_OUT)/views \
                      VIEWS_WORK=$(METAL_OUT)/views_work HANDOFF_DIR=$(METAL_HANDOFF) \
                      HANDOFF_EXTRA="changes.txt masks.txt" SPARES_USED=$(METAL_USED) \
                      -o $(METAL_OUT)/$(LEVEL).def -o $(METAL_OUT)/$(LEVEL).gds

metal-handoff: $(METAL_OUT)/$(LEVEL).gds $(METAL_OUT)/$(LEVEL).changes.txt $(METAL_OUT)/$(LEVEL).masks.txt
	$(MAKE) handoff $(METAL_HANDOFF_VARS)

metal-handoff-timing: metal-handoff
	$(MAKE) handoff-timing $(METAL_HANDOFF_VARS)

metal-handoff-stock-timing: metal-handoff
	$(MAKE) handoff-stock-timing $(METAL_HANDOFF_VARS) CHECK_USED=$(METAL_USED)

# ----------------------------------------------------------------------------
# Netlist bench
# ----------------------------------------------------------------------------

.PHONY: metal-netlist-bench

# The patched bench's runs on the ECO netlist, and its run of the REVISION
# cases alone, from X, all ones and a random start. The bench's files and runs come from the patched design file, so
# they are handed to a second make.
$(eval $(call netlist_bench,metal,$(METAL_OUT)/$(LEVEL).v,X,))
$(eval $(call netlist_bench,metal_ones,$(METAL_OUT)/$(LEVEL).v,ones,$(call CHECK_SIM_START_ONES,$(LEVEL))))
$(eval $(call netlist_bench,metal_random,$(METAL_OUT)/$(LEVEL).v,random:$(NETLIST_BENCH_SEED),$(call CHECK_SIM_START_RANDOM,$(LEVEL),$(NETLIST_BENCH_SEED))))

METAL_BENCH_RUNS = $(shell python3 -c "import json; \
                     print(' '.join(r.replace(' ', ',') for r in json.load(open('$(REVISION_DESIGN)'))['bench']['plusargs']))") \
                   $(firstword $(REVISION_RUNS))
METAL_BENCH_SETS ?= netlist-bench-metal netlist-bench-metal-ones netlist-bench-metal-random

metal-netlist-bench: $(REVISION_DESIGN) $(METAL_OUT)/$(LEVEL).def
	$(MAKE) -j $(THREADS) $(METAL_BENCH_SETS) NETLIST_BENCH_FILES="$(REVISION_BENCH_FILES)" \
	  NETLIST_BENCH_RUNS="$(METAL_BENCH_RUNS)" -o $(METAL_OUT)/$(LEVEL).def -o $(REVISION_DESIGN)

# ----------------------------------------------------------------------------
# Targets of release 2.1 on the metal layout
# ----------------------------------------------------------------------------

.PHONY: metal-check-spares metal-vt-mix metal-gated-share metal-clock-tree metal-scan-crossing \
        metal-idle-power metal-power-load metal-static-drop

# The spare plan on the metal layout, with the listed cells wired as logic
metal-check-spares: $(METAL_OUT)/$(LEVEL).def
	CHECK_SETUP=$(SETUP) CHECK_DEF=$(METAL_OUT)/$(LEVEL).def CHECK_USED=$(METAL_USED) \
	  $(PNR_RUN) scripts/check_spares.tcl

metal-vt-mix: $(METAL_OUT)/$(LEVEL).def
	CHECK_DB=$(METAL_OUT)/$(LEVEL).odb CHECK_MIN_RVT=0.35 CHECK_USED=$(METAL_USED) $(PNR_RUN) scripts/vt_mix.tcl

metal-gated-share: $(METAL_OUT)/$(LEVEL).def
	CHECK_DB=$(METAL_OUT)/$(LEVEL).odb CHECK_USED=$(METAL_USED) $(PNR_RUN) scripts/gated_share.tcl

metal-clock-tree: $(METAL_OUT)/$(LEVEL).def
	@status=0; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(FLOW_ENV) CHECK_CORNER=$$corner CHECK_DB=$(METAL_OUT)/$(LEVEL).odb \
	    CHECK_SPEF=$(METAL_OUT)/$(LEVEL).$$lower.spef CHECK_REPORT=$(METAL_OUT)/clock_$$lower.rpt \
	    $(PNR_RUN) scripts/routed_clock_tree.tcl > $(METAL_OUT)/clock_$$lower.log 2>&1 || status=1; \
	  grep -E '^(core_clk|ahb_hclk|clock tree)' $(METAL_OUT)/clock_$$lower.log || tail -n 25 $(METAL_OUT)/clock_$$lower.log; \
	done; \
	exit $$status

metal-scan-crossing: $(METAL_OUT)/$(LEVEL).def
	@status=0; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(FLOW_ENV) CHECK_CORNER=$$corner CHECK_DB=$(METAL_OUT)/$(LEVEL).odb CHECK_SDC=$(SDC_SHIFT) \
	    CHECK_SPEF=$(METAL_OUT)/$(LEVEL).$$lower.spef CHECK_REPORT=$(METAL_OUT)/scan_crossing_$$lower.rpt \
	    $(PNR_RUN) scripts/scan_crossing.tcl > $(METAL_OUT)/scan_crossing_$$lower.log 2>&1 || status=1; \
	  grep -E '^(scan crossing|PASS|FAIL)' $(METAL_OUT)/scan_crossing_$$lower.log || tail -n 25 $(METAL_OUT)/scan_crossing_$$lower.log; \
	done; \
	exit $$status

# Idle and full-load power of the metal netlist at TT, as for release 2.1,
# with the listed spares counted as logic. Outside CI.
METAL_POWER_OUT := $(BUILD)/load_metal
METAL_IDLE_OUT  := $(BUILD)/idle_metal

$(eval $(call idle_windows,$(METAL_IDLE_OUT),$(METAL_OUT)/$(LEVEL).v,$(METAL_OUT)/$(LEVEL).ss.spef,$(OWN_CELLS),$(OWN_MODELS),$(METAL_USED)))
$(eval $(call idle_windows,$(METAL_POWER_OUT),$(METAL_OUT)/$(LEVEL).v,$(METAL_OUT)/$(LEVEL).ss.spef,$(OWN_CELLS),$(OWN_MODELS),$(METAL_USED)))

metal-idle-power: $(IDLE_WINDOWS:%=$(METAL_IDLE_OUT)/%.power.json)
	python3 scripts/idle_power.py compare --windows $(METAL_IDLE_OUT)/windows.txt --limit $(IDLE_LIMIT) \
	  --whole-block-limit $(IDLE_LIMIT) --cell-limit-mw $(IDLE_CELLS_MW) --block-limit-mw $(IDLE_BLOCK_MW) \
	  $(METAL_IDLE_OUT)/load.power $(METAL_IDLE_OUT)/idle.power

# release 2.1 before, 2.2 after, against the goals of the metal configuration
metal-power-load: $(POWER_ECO_OUT)/load.power.json $(METAL_POWER_OUT)/load.power.json scripts/load_power.py
	python3 scripts/load_power.py --goals signoff/$(LEVEL)_metal.toml --windows $(METAL_POWER_OUT)/windows.txt \
	  --before $(POWER_ECO_OUT)/load.power --after $(METAL_POWER_OUT)/load.power

metal-static-drop: $(METAL_POWER_OUT)/load.power.json
	$(MAKE) static-drop DROP_OUT=$(BUILD)/drop_metal DROP_DEF=$(METAL_OUT)/$(LEVEL).def \
	  DROP_SPEF=$(METAL_OUT)/$(LEVEL).ss.spef DROP_ACTIVITY=$(METAL_POWER_OUT)/load.pins.saif \
	  -o $(METAL_OUT)/$(LEVEL).def

# New wire and vias by layer, with the longest new piece and the most new
# wire on one net, for want of antenna rules in the kit
.PHONY: metal-wires

metal-wires: $(METAL_OUT)/$(LEVEL).def eco/revision_wires.py
	python3 eco/revision_wires.py $(METAL_START)/$(LEVEL).def $(METAL_OUT)/$(LEVEL).def \
	  $(METAL_OUT)/changed_nets.txt | tee $(METAL_OUT)/wires.rpt

# doc/figures/revision.png is made here and committed. Highlights are drawn
# only by the viewer's own window, so it runs offscreen.
.PHONY: metal-figure

metal-figure: $(METAL_OUT)/$(LEVEL).def eco/revision_picture.tcl
	$(call logged,FLOW_SETUP=$(SETUP) PICTURE_DEF=$(METAL_OUT)/$(LEVEL).def PICTURE_PNG=doc/figures/revision.png \
	  PICTURE_CHANGES=$(METAL_OUT)/changes.txt PICTURE_NETS=$(METAL_OUT)/changed_nets.txt \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/revision_picture.tcl,$(METAL_OUT)/picture.log)
	@grep '^highlight' $(METAL_OUT)/picture.log
