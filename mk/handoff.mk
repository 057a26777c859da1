# ----------------------------------------------------------------------------
# handoff.mk  Hand-off set of the block and its port timing check
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-timing handoff-stock-timing

HANDOFF_DIR    := $(OUT)/handoff
HANDOFF_LAYOUT := odb def gds
HANDOFF_VIEWS  := v pg.v lef ss.lib tt.lib ff.lib ss.spef ff.spef func.sdc shift.sdc spares.txt
HANDOFF_FILES  := $(foreach suffix,$(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_EXTRA),$(HANDOFF_DIR)/$(LEVEL).$(suffix))

# Lists that a metal-only release adds, copied from beside its layout
HANDOFF_EXTRA  ?=

handoff: $(HANDOFF_DIR)/SHA256SUMS

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

$(addprefix $(HANDOFF_DIR)/$(LEVEL).,$(HANDOFF_LAYOUT) $(HANDOFF_EXTRA)): $(HANDOFF_DIR)/%: $(HANDOFF)/%
	@mkdir -p $(HANDOFF_DIR)
	@test -s $< || { echo "FAIL: $< is missing or empty"; exit 1; }
	cp $< $@

# Views of another database must not enter the set.
$(addprefix $(HANDOFF_DIR)/$(LEVEL).,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEWS)/%
	@test "$(abspath $(VIEWS_SOURCE))" = "$(abspath $(HANDOFF)/$(LEVEL).odb)" || \
	  { echo "FAIL: the views come from $(VIEWS_SOURCE), not from $(HANDOFF)/$(LEVEL).odb"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	@test -s $< || { echo "FAIL: $< is missing or empty"; exit 1; }
	cp $< $@

# ----------------------------------------------------------------------------
# Manifest and checksums
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --design $(LEVEL) \
	  --layout $(HANDOFF) --source $(VIEWS_SOURCE) --constraints $(dir $(SDC_FUNC)) --extra "$(HANDOFF_EXTRA)"
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) MANIFEST.txt > SHA256SUMS.new
	mv $@.new $@
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# Port timing of the model against the block
# ----------------------------------------------------------------------------

# The block is timed in the router on its database and SPEF, the model in
# OpenSTA in a wrapper, with the SDC that the models were written from.
# PORT_TIMING_MODELS names another folder of models, such as a damaged copy.
PORT_TIMING_MODELS ?= $(HANDOFF_DIR)
PORT_TIMING_REPORT ?= $(HANDOFF_DIR)/port_timing.rpt
PORT_TIMING_WORK   ?= $(VIEWS_WORK)/port_timing

handoff-timing: $(HANDOFF_DIR)/SHA256SUMS $(VIEWS_WORK)/$(LEVEL).func.sdc
	python3 scripts/compare_port_timing.py --router "$(PNR_RUN)" --setup $(SETUP) --design $(LEVEL) \
	  --layout $(HANDOFF_DIR) --models $(PORT_TIMING_MODELS) --sdc $(VIEWS_WORK)/$(LEVEL).func.sdc \
	  --work $(PORT_TIMING_WORK) --report $(PORT_TIMING_REPORT)

# ----------------------------------------------------------------------------
# Hand-off set alone in stock OpenSTA
# ----------------------------------------------------------------------------

# The chip team has the kit but neither the sign-off command nor this
# project, so every session hides both, the build and the set's own folder,
# and reads copies of the netlist, SPEF and SDC. STOCK_TIMING_SET names
# another set, such as a damaged copy.
STOCK_TIMING_SET    ?= $(HANDOFF_DIR)
STOCK_TIMING_REPORT ?= $(STOCK_TIMING_SET)/stock_timing.rpt
STOCK_TIMING_HIDDEN ?= $(dir $(SDC_HELPER)) $(CURDIR) $(BUILD)

handoff-stock-timing: $(HANDOFF_DIR)/SHA256SUMS
	python3 scripts/stock_timing.py --handoff $(STOCK_TIMING_SET) --design $(LEVEL) --setup $(SETUP) \
	  --hide "$(STOCK_TIMING_HIDDEN)" --report $(STOCK_TIMING_REPORT)
