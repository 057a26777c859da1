# ----------------------------------------------------------------------------
# plant.mk  Router edits of built databases for the fault runs
# ----------------------------------------------------------------------------

THREADS ?= 4
include tools/tools.mk

PLANT_DB ?= build/srstrack/placed.odb

.PHONY: FORCE

# The script edits PLANT_DB in place.
plant-%: tests/faults/%.tcl FORCE
	PLANT_DB=$(PLANT_DB) $(PNR_RUN) $<
