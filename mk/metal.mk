# ----------------------------------------------------------------------------
# metal.mk  Release 2.2 metal-only ECO on the release 2.1 layout
# ----------------------------------------------------------------------------

.PHONY: metal metal-start metal-masks

METAL_OUT     := $(OUT)/metal
METAL_START   := $(ECO_OUT)
METAL_INPUTS  := $(METAL_START)/$(LEVEL).def $(METAL_START)/$(LEVEL).odb
METAL_SUM     := eco/release_2_1.sha256
METAL_SCRIPTS := eco/revision.tcl scripts/splice_def_nets.py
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
	$(call stamp,$@,$(METAL_INPUTS) $(METAL_SUM) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) $(METAL_SCRIPTS),$(PNR_VERSION) threads $(THREADS))

# The changed nets are routed in a session of their own, with every other
# net held, and only their wires are spliced into the edited DEF.
$(METAL_OUT)/$(LEVEL).def: $(OUT)/metal.sha
	$(metal_start_check)
	@mkdir -p $(METAL_OUT)
	$(call logged,$(METAL_ENV) ECO_STEP=edit $(PNR_RUN) eco/revision.tcl,$(METAL_OUT)/edit.log)
	@cat $(METAL_OUT)/edit.rpt
	$(call logged,$(METAL_ENV) ECO_STEP=route $(PNR_RUN) eco/revision.tcl,$(METAL_OUT)/route.log)
	@count=$$(grep -c 'violation type' $(METAL_OUT)/route_drc.rpt); \
	  echo "router violations in the route session: $$count"; test $$count -eq 0
	python3 scripts/splice_def_nets.py $(METAL_OUT)/edit.def $(METAL_OUT)/routed_changes.def \
	  $(METAL_OUT)/changed_nets.txt $(METAL_OUT)/spliced.def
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
