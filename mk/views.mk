# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the block
# ----------------------------------------------------------------------------

# The views are written from VIEWS_SOURCE and from the netlist and SPEF
# files beside it, which share its name (srstrack.v, srstrack.ss.spef and
# srstrack.ff.spef). A database from a later ECO needs the same set.
VIEWS_SOURCE  ?= $(FINAL)/$(LEVEL).odb
VIEWS_STEM    := $(basename $(VIEWS_SOURCE))
VIEWS         := $(OUT)/views
VIEWS_WORK    := $(OUT)/views_work
VIEWS_CORNERS := ss tt ff

VIEWS_FILES := $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).pg.v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(LEVEL).$(corner).lib) \
               $(VIEWS)/$(LEVEL).ss.spef $(VIEWS)/$(LEVEL).ff.spef \
               $(VIEWS)/$(LEVEL).func.sdc $(VIEWS)/$(LEVEL).shift.sdc $(VIEWS)/$(LEVEL).spares.txt

VIEWS_ENV := FLOW_BUILD=$(OUT) FLOW_SETUP=$(SETUP) VIEWS_SOURCE=$(VIEWS_SOURCE)

# A metal-only release names the spares that it used, which leave the list.
SPARES_USED ?=

.PHONY: views views-check

views: $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Nothing here is optimized, so the thread count stays out of the hash.
$(VIEWS_WORK)/views.sha: $(VIEWS_SOURCE) FORCE
	$(call stamp,$@,$(VIEWS_SOURCE) $(VIEWS_STEM).v $(VIEWS_STEM).ss.spef $(VIEWS_STEM).ff.spef \
	  $(SDC_FUNC) $(SDC_HELPER) $(SETUP) $(FLOW_LIB) flow/$(LEVEL)/views.tcl $(SPARES_USED),$(PNR_VERSION))

# The timing models are written from a copy of the functional SDC without
# set_driving_cell, because write_timing_model can count the driver of the
# clock port into every arc.
$(VIEWS_WORK)/$(LEVEL).func.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEWS_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -n set_driving_cell $@; then echo "set_driving_cell left in $@"; exit 1; fi

# ----------------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------------

$(VIEWS)/$(LEVEL).lef: $(VIEWS_WORK)/views.sha
	@mkdir -p $(VIEWS)
	$(call logged,$(VIEWS_ENV) VIEWS_LEF=$@.new $(PNR_RUN) flow/$(LEVEL)/views.tcl,$(VIEWS_WORK)/lef.log)
	mv $@.new $@

# The copied netlist has no supply pins, so this one is written afresh.
$(VIEWS)/$(LEVEL).pg.v: $(VIEWS_WORK)/views.sha
	@mkdir -p $(VIEWS)
	$(call logged,$(VIEWS_ENV) VIEWS_PG_NETLIST=$@.new $(PNR_RUN) flow/$(LEVEL)/views.tcl,$(VIEWS_WORK)/pg.log)
	mv $@.new $@

# The kit has one set of extraction rules, so TT takes the SS wires.
$(VIEWS)/$(LEVEL).%.lib: $(VIEWS_WORK)/views.sha $(VIEWS_WORK)/$(LEVEL).func.sdc
	@mkdir -p $(VIEWS)
	$(call logged,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIB=$@.new VIEWS_SDC=$(VIEWS_WORK)/$(LEVEL).func.sdc \
	  VIEWS_SPEF=$(VIEWS_STEM).$(if $(filter tt,$*),ss,$*).spef $(PNR_RUN) flow/$(LEVEL)/views.tcl,$(VIEWS_WORK)/$*.log)
	mv $@.new $@
	@grep '^corner' $(VIEWS_WORK)/$*.log

# The spare cells of the database, for a later metal-only change
$(VIEWS)/$(LEVEL).spares.txt: $(VIEWS_WORK)/views.sha scripts/spare_list.tcl
	@mkdir -p $(VIEWS)
	$(call logged,$(VIEWS_ENV) SPARES_DB=$(VIEWS_SOURCE) SPARES_LIST=$@.new $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) \
	  $(PNR_RUN) scripts/spare_list.tcl,$(VIEWS_WORK)/spares.log)
	mv $@.new $@
	@tail -n 1 $(VIEWS_WORK)/spares.log

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

$(VIEWS)/$(LEVEL).v: $(VIEWS_WORK)/views.sha
	@mkdir -p $(VIEWS)
	cp $(VIEWS_STEM).v $@

$(VIEWS)/$(LEVEL).%.spef: $(VIEWS_WORK)/views.sha
	@mkdir -p $(VIEWS)
	cp $(VIEWS_STEM).$*.spef $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The chip team has no sign-off helper, so the helper's reference pins for
# this layout are written into the copy as plain get_pins. SS and FF are
# loaded together, so that one register serves both corners.
$(VIEWS)/$(LEVEL).%.sdc: constraints/$(LEVEL).%.sdc $(VIEWS_WORK)/views.sha scripts/handoff_sdc.tcl
	@mkdir -p $(VIEWS)
	$(call logged,SDC_SETUP=$(SETUP) SDC_STEM=$(VIEWS_STEM) SDC_SOURCE=$< SDC_HELPER=$(SDC_HELPER) SDC_OUT=$@.new \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)
	mv $@.new $@
	@grep '^reference' $(VIEWS_WORK)/sdc_$*.log

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The views are read back by OpenROAD and OpenSTA, not by the tool that
# wrote them.
views-check: views
	python3 scripts/check_views.py --views $(VIEWS) --design $(LEVEL) --setup $(SETUP) \
	  --corners "$(VIEWS_CORNERS)" --work $(VIEWS_WORK)/check
