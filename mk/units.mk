# ----------------------------------------------------------------------------
# units.mk  Placement of the units, as table and picture
# ----------------------------------------------------------------------------

.PHONY: unit-placement unit-figures

# The placed DEF is read by default. UNIT_DEF=$(FINAL)/$(LEVEL).def or the
# ECO's DEF reads a later stage, and its results go to a folder named after
# the stage.
UNIT_DEF   ?= $(OUT)/placed.def
UNIT_STAGE := $(if $(filter $(LEVEL).def,$(notdir $(UNIT_DEF))),$(notdir $(patsubst %/,%,$(dir $(UNIT_DEF)))),$(basename $(notdir $(UNIT_DEF))))
UNIT_OUT   ?= $(OUT)/units/$(UNIT_STAGE)

# The DEF is only read here. It is not made on demand, so that pointing
# BUILD at a shared build never starts a stage in it.
unit-placement:
	@test -f $(UNIT_DEF) || { echo "FAIL: no $(UNIT_DEF), run make place (or finish) first"; exit 1; }
	@mkdir -p $(UNIT_OUT)
	python3 scripts/unit_placement.py --setup $(SETUP) --def $(UNIT_DEF) --out $(UNIT_OUT)
	python3 flow/lib/unit_picture.py $(UNIT_OUT)/units.tsv $(UNIT_OUT)/units.png --width 1200

# doc/figures/units.png (README) and units_large.png (specification) are
# made here from the placed DEF and committed
unit-figures: unit-placement
	python3 flow/lib/unit_picture.py $(UNIT_OUT)/units.tsv doc/figures/units.png --width 560
	python3 flow/lib/unit_picture.py $(UNIT_OUT)/units.tsv doc/figures/units_large.png --width 1200
