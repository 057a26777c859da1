# ----------------------------------------------------------------------------
# eco.mk  Vt-swap ECO on the final layout
# ----------------------------------------------------------------------------

.PHONY: eco eco-vt-mix eco-gated-share eco-clock-tree eco-signoff scan-crossing

ECO_OUT   := $(OUT)/eco
ECO_VIEWS := $(FINAL)/$(LEVEL).odb $(FINAL)/$(LEVEL).ss.spef $(FINAL)/$(LEVEL).ff.spef
ECO_ENV   := FLOW_BUILD=$(OUT) FLOW_SETUP=$(SETUP) FLOW_SDC=$(SDC_FUNC) \
             ECO_START=$(FINAL) ECO_OUT=$(ECO_OUT)

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

$(OUT)/eco.sha: $(FINAL)/$(LEVEL).def FORCE
	$(pinned_threads)
	$(call stamp,$@,$(ECO_VIEWS) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) eco/vt_swap.tcl,$(PNR_VERSION) threads $(THREADS))

# Setup is swapped at SS, hold is checked at FF and the result is timed at
# SS again, each in a session of its own.
$(ECO_OUT)/$(LEVEL).def: $(OUT)/eco.sha
	@mkdir -p $(ECO_OUT)
	$(call logged,$(ECO_ENV) ECO_STEP=setup $(PNR_RUN) eco/vt_swap.tcl,$(ECO_OUT)/setup.log)
	$(call logged,$(ECO_ENV) ECO_STEP=hold $(PNR_RUN) eco/vt_swap.tcl,$(ECO_OUT)/hold.log)
	$(call logged,$(ECO_ENV) ECO_STEP=check $(PNR_RUN) eco/vt_swap.tcl,$(ECO_OUT)/check.log)
	@cat $(ECO_OUT)/eco.rpt

# No wire moves, so only the cells' layouts change in the GDS.
$(ECO_OUT)/$(LEVEL).gds: $(ECO_OUT)/$(LEVEL).def flow/lib/stream_gds.py $(SETUP)
	$(call logged,klayout -zz -rd setup=$(SETUP) -rd def_file=$< -rd gds_file=$@ -r flow/lib/stream_gds.py,$(ECO_OUT)/gds.log)

eco: $(ECO_OUT)/$(LEVEL).gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# RVT at least 35% of the cells after the swap, SLVT still at most 28%
eco-vt-mix: $(ECO_OUT)/$(LEVEL).def
	CHECK_DB=$(ECO_OUT)/$(LEVEL).odb CHECK_MIN_RVT=0.35 $(PNR_RUN) scripts/vt_mix.tcl

eco-signoff: eco
	signoff run signoff/$(LEVEL)_eco.toml -D build=$(BUILD) --out $(BUILD)/signoff/$(LEVEL)_eco -j $(THREADS)

# at least 90% of flip-flops behind a clock gate, on the database handed off
eco-gated-share: $(ECO_OUT)/$(LEVEL).def
	CHECK_DB=$(ECO_OUT)/$(LEVEL).odb $(PNR_RUN) scripts/gated_share.tcl

# Insertion and skew on the database handed off, with its extracted wires,
# at SS and at FF, each corner in a session of its own
eco-clock-tree: $(ECO_OUT)/$(LEVEL).def
	@status=0; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(FLOW_ENV) CHECK_CORNER=$$corner CHECK_DB=$(ECO_OUT)/$(LEVEL).odb \
	    CHECK_SPEF=$(ECO_OUT)/$(LEVEL).$$lower.spef CHECK_REPORT=$(ECO_OUT)/clock_$$lower.rpt \
	    $(PNR_RUN) scripts/routed_clock_tree.tcl > $(ECO_OUT)/clock_$$lower.log 2>&1 || status=1; \
	  grep -E '^(core_clk|ahb_hclk|clock tree)' $(ECO_OUT)/clock_$$lower.log || tail -n 25 $(ECO_OUT)/clock_$$lower.log; \
	done; \
	exit $$status

# Shift timing through the lockup latch on the database handed off, at SS
# and at FF, each corner in a session of its own
scan-crossing: $(ECO_OUT)/$(LEVEL).def
	@status=0; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(FLOW_ENV) CHECK_CORNER=$$corner CHECK_DB=$(ECO_OUT)/$(LEVEL).odb CHECK_SDC=$(SDC_SHIFT) \
	    CHECK_SPEF=$(ECO_OUT)/$(LEVEL).$$lower.spef CHECK_REPORT=$(ECO_OUT)/scan_crossing_$$lower.rpt \
	    $(PNR_RUN) scripts/scan_crossing.tcl > $(ECO_OUT)/scan_crossing_$$lower.log 2>&1 || status=1; \
	  grep -E '^(scan crossing|PASS|FAIL)' $(ECO_OUT)/scan_crossing_$$lower.log || tail -n 25 $(ECO_OUT)/scan_crossing_$$lower.log; \
	done; \
	exit $$status

# The ECO writes its database, netlist and parasitics with the DEF.
$(ECO_OUT)/$(LEVEL).odb $(ECO_OUT)/$(LEVEL).v $(ECO_OUT)/$(LEVEL).ss.spef $(ECO_OUT)/$(LEVEL).ff.spef: $(ECO_OUT)/$(LEVEL).def ;
