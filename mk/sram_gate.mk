# ----------------------------------------------------------------------------
# sram_gate.mk  SRAM clock gates as an ECO on the Vt-swap layout
# ----------------------------------------------------------------------------

.PHONY: sram-gate sram-gate-arrivals sram-gate-clock-tree

SRAM_GATE_START  := $(ECO_OUT)
SRAM_GATE_INPUTS := $(SRAM_GATE_START)/$(LEVEL).odb $(SRAM_GATE_START)/$(LEVEL).ss.spef \
                    $(SRAM_GATE_START)/$(LEVEL).ff.spef
SRAM_GATE_ENV    := FLOW_BUILD=$(SRAM_GATE_LAYOUT) FLOW_SETUP=$(SETUP) FLOW_SDC=$(SDC_FUNC) \
                    ECO_START=$(SRAM_GATE_START) ECO_OUT=$(SRAM_GATE_LAYOUT)
SRAM_GATE_SCRIPTS := eco/sram_gate.tcl scripts/splice_def_nets.py scripts/violation_nets.py \
                     scripts/macro_clock_arrivals.tcl

# The router's rounds on the changed nets. A round that leaves violations
# adds the held nets that they name, and the next round routes those too.
SRAM_GATE_ROUNDS := 3

# ----------------------------------------------------------------------------
# Edit, route, splice, finish and tune
# ----------------------------------------------------------------------------

$(SRAM_GATE_OUT)/layout.sha: $(ECO_OUT)/$(LEVEL).def FORCE
	$(call stamp,$@,$(SRAM_GATE_INPUTS) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) $(SRAM_GATE_SCRIPTS),$(PNR_VERSION) threads $(THREADS))

# Arrival at each macro's clock pin in the start layout, SS and FF each in
# a session of its own
$(SRAM_GATE_LAYOUT)/arrivals_before_ff.txt: $(SRAM_GATE_OUT)/layout.sha
	@mkdir -p $(SRAM_GATE_LAYOUT)
	for corner in ss ff; do \
	  $(SRAM_GATE_ENV) CHECK_CORNER=$$(echo $$corner | tr a-z A-Z) CHECK_DB=$(SRAM_GATE_START)/$(LEVEL).odb \
	    CHECK_SPEF=$(SRAM_GATE_START)/$(LEVEL).$$corner.spef CHECK_REPORT=$(SRAM_GATE_LAYOUT)/arrivals_before_$$corner.txt \
	    $(PNR_RUN) scripts/macro_clock_arrivals.tcl > $(SRAM_GATE_LAYOUT)/arrivals_before_$$corner.log 2>&1 \
	    || { tail -n 25 $(SRAM_GATE_LAYOUT)/arrivals_before_$$corner.log; exit 1; }; \
	done

$(SRAM_GATE_LAYOUT)/$(LEVEL).def: $(SRAM_GATE_LAYOUT)/arrivals_before_ff.txt
	$(call logged,$(SRAM_GATE_ENV) ECO_STEP=edit $(PNR_RUN) eco/sram_gate.tcl,$(SRAM_GATE_LAYOUT)/edit.log)
	@cat $(SRAM_GATE_LAYOUT)/edit.rpt
	@for corner in SS FF; do \
	  $(FLOW_ENV) CHECK_CORNER=$$corner CHECK_DB=$(SRAM_GATE_LAYOUT)/edit.odb CHECK_SPEF=placement \
	    CHECK_REPORT=$(SRAM_GATE_LAYOUT)/edit_clock_$$corner.rpt \
	    $(PNR_RUN) scripts/routed_clock_tree.tcl > $(SRAM_GATE_LAYOUT)/edit_clock_$$corner.log 2>&1 \
	    || { tail -n 25 $(SRAM_GATE_LAYOUT)/edit_clock_$$corner.log; exit 1; }; \
	  grep -E '^core_clk' $(SRAM_GATE_LAYOUT)/edit_clock_$$corner.log | sed 's/^/edited, on estimates: /'; \
	done
	@round=1; while :; do \
	  $(SRAM_GATE_ENV) ECO_STEP=route $(PNR_RUN) eco/sram_gate.tcl > $(SRAM_GATE_LAYOUT)/route_$$round.log 2>&1 \
	    || { tail -n 25 $(SRAM_GATE_LAYOUT)/route_$$round.log; exit 1; }; \
	  count=$$(grep -c 'violation type' $(SRAM_GATE_LAYOUT)/route_drc.rpt); \
	  echo "route round $$round: $$count violations"; \
	  if [ $$count -eq 0 ]; then break; fi; \
	  if [ $$round -ge $(SRAM_GATE_ROUNDS) ]; then echo "FAIL: violations left after $$round rounds"; exit 1; fi; \
	  python3 scripts/violation_nets.py $(SRAM_GATE_LAYOUT)/route_drc.rpt $(SRAM_GATE_LAYOUT)/changed_nets.txt; \
	  round=$$((round + 1)); \
	done
	python3 scripts/splice_def_nets.py $(SRAM_GATE_LAYOUT)/edit.def $(SRAM_GATE_LAYOUT)/routed_changes.def \
	  $(SRAM_GATE_LAYOUT)/changed_nets.txt $(SRAM_GATE_LAYOUT)/spliced.def
	$(call logged,$(SRAM_GATE_ENV) ECO_STEP=finish $(PNR_RUN) eco/sram_gate.tcl,$(SRAM_GATE_LAYOUT)/finish.log)
	@count=$$(grep -c 'violation type' $(SRAM_GATE_LAYOUT)/check_drc.rpt); \
	  echo "router check of the spliced layout: $$count violations"; test $$count -eq 0
	$(call logged,$(SRAM_GATE_ENV) ECO_STEP=tune $(PNR_RUN) eco/sram_gate.tcl,$(SRAM_GATE_LAYOUT)/tune.log)
	@cat $(SRAM_GATE_LAYOUT)/tune.rpt
	$(call logged,$(SRAM_GATE_ENV) ECO_STEP=repair $(PNR_RUN) eco/sram_gate.tcl,$(SRAM_GATE_LAYOUT)/repair.log)
	@cat $(SRAM_GATE_LAYOUT)/repair.rpt

# The tune and repair steps swap only flavours, so the finish step's
# parasitics hold.
$(SRAM_GATE_LAYOUT)/$(LEVEL).odb $(SRAM_GATE_LAYOUT)/$(LEVEL).v $(SRAM_GATE_LAYOUT)/$(LEVEL).ss.spef \
  $(SRAM_GATE_LAYOUT)/$(LEVEL).ff.spef: $(SRAM_GATE_LAYOUT)/$(LEVEL).def ;

$(SRAM_GATE_LAYOUT)/$(LEVEL).gds: $(SRAM_GATE_LAYOUT)/$(LEVEL).def flow/lib/stream_gds.py $(SETUP)
	$(call logged,klayout -zz -rd setup=$(SETUP) -rd def_file=$< -rd gds_file=$@ -r flow/lib/stream_gds.py,$(SRAM_GATE_LAYOUT)/gds.log)

sram-gate: $(SRAM_GATE_LAYOUT)/$(LEVEL).gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each macro pin's clock arrival before and after at SS and FF, at most
# 5 ps later at FF
sram-gate-arrivals: $(SRAM_GATE_LAYOUT)/$(LEVEL).def
	@for corner in ss ff; do \
	  $(SRAM_GATE_ENV) CHECK_CORNER=$$(echo $$corner | tr a-z A-Z) CHECK_DB=$(SRAM_GATE_LAYOUT)/$(LEVEL).odb \
	    CHECK_SPEF=$(SRAM_GATE_LAYOUT)/$(LEVEL).$$corner.spef CHECK_REPORT=$(SRAM_GATE_LAYOUT)/arrivals_after_$$corner.txt \
	    $(PNR_RUN) scripts/macro_clock_arrivals.tcl > $(SRAM_GATE_LAYOUT)/arrivals_after_$$corner.log 2>&1 \
	    || { tail -n 25 $(SRAM_GATE_LAYOUT)/arrivals_after_$$corner.log; exit 1; }; \
	done
	@status=0; \
	python3 scripts/compare_arrivals.py $(SRAM_GATE_LAYOUT) --later-ff 5.0 > $(SRAM_GATE_LAYOUT)/arrivals.rpt || status=1; \
	cat $(SRAM_GATE_LAYOUT)/arrivals.rpt; \
	exit $$status

# Insertion and skew on the ECO's layout with its extracted wires
sram-gate-clock-tree: $(SRAM_GATE_LAYOUT)/$(LEVEL).def
	@status=0; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(FLOW_ENV) CHECK_CORNER=$$corner CHECK_DB=$(SRAM_GATE_LAYOUT)/$(LEVEL).odb \
	    CHECK_SPEF=$(SRAM_GATE_LAYOUT)/$(LEVEL).$$lower.spef CHECK_REPORT=$(SRAM_GATE_LAYOUT)/clock_$$lower.rpt \
	    $(PNR_RUN) scripts/routed_clock_tree.tcl > $(SRAM_GATE_LAYOUT)/clock_$$lower.log 2>&1 || status=1; \
	  grep -E '^(core_clk|ahb_hclk|clock tree)' $(SRAM_GATE_LAYOUT)/clock_$$lower.log || tail -n 25 $(SRAM_GATE_LAYOUT)/clock_$$lower.log; \
	done; \
	exit $$status

# The frozen table follows from the ECO's own reports. It is written here
# and committed, and the check holds the committed copy to the layout.
SRAM_GATE_FROZEN := signoff/$(LEVEL)_sram_gate.frozen.toml

.PHONY: sram-gate-frozen sram-gate-frozen-check

sram-gate-frozen: $(SRAM_GATE_LAYOUT)/$(LEVEL).def scripts/frozen_except.py
	python3 scripts/frozen_except.py $(SRAM_GATE_LAYOUT) $(SRAM_GATE_FROZEN)

sram-gate-frozen-check: $(SRAM_GATE_LAYOUT)/$(LEVEL).def scripts/frozen_except.py
	python3 scripts/frozen_except.py $(SRAM_GATE_LAYOUT) $(SRAM_GATE_OUT)/frozen.toml
	@cmp $(SRAM_GATE_OUT)/frozen.toml $(SRAM_GATE_FROZEN) \
	  || { echo "FAIL: $(SRAM_GATE_FROZEN) differs from the layout's, make sram-gate-frozen writes it"; exit 1; }
	@echo "$(SRAM_GATE_FROZEN) matches the layout"

# Hold at every SRAM input pin at FF in both modes, each in a session of
# its own. A miss fails the step: the ECO adds no hold buffers, because
# the macro edges stay within 5 ps of release 1.0's at FF.
.PHONY: sram-gate-hold

sram-gate-hold: $(SRAM_GATE_LAYOUT)/$(LEVEL).def
	@status=0; \
	for mode in func shift; do \
	  $(SRAM_GATE_ENV) CHECK_MODE=$$mode CHECK_SDC=constraints/$(LEVEL).$$mode.sdc CHECK_DB=$(SRAM_GATE_LAYOUT)/$(LEVEL).odb \
	    CHECK_SPEF=$(SRAM_GATE_LAYOUT)/$(LEVEL).ff.spef CHECK_REPORT=$(SRAM_GATE_LAYOUT)/hold_$$mode.rpt \
	    $(PNR_RUN) scripts/macro_pin_hold.tcl > $(SRAM_GATE_LAYOUT)/hold_$$mode.log 2>&1 || status=1; \
	  grep -E '^(FAIL|macro input)' $(SRAM_GATE_LAYOUT)/hold_$$mode.log || tail -n 25 $(SRAM_GATE_LAYOUT)/hold_$$mode.log; \
	done; \
	exit $$status

# Vt mix and gated share of the layout handed off, as after the Vt swap
.PHONY: sram-gate-vt-mix sram-gate-gated-share

sram-gate-vt-mix: $(SRAM_GATE_LAYOUT)/$(LEVEL).def
	CHECK_DB=$(SRAM_GATE_LAYOUT)/$(LEVEL).odb CHECK_MIN_RVT=0.35 $(PNR_RUN) scripts/vt_mix.tcl

sram-gate-gated-share: $(SRAM_GATE_LAYOUT)/$(LEVEL).def
	CHECK_DB=$(SRAM_GATE_LAYOUT)/$(LEVEL).odb $(PNR_RUN) scripts/gated_share.tcl
