# ----------------------------------------------------------------------------
# revision.mk  Release 2.2 patches: RTL, bench and their synthesis
# ----------------------------------------------------------------------------

.PHONY: revision-rtl revision-synth revision-bench revision-bench-locked

REVISION_OUT         := $(OUT)/revision
REVISION_PATCH       := eco/revision.patch
REVISION_BENCH_PATCH := eco/revision_bench.patch
REVISION_DESIGN      := $(REVISION_OUT)/design.json
REVISION_RTL         := $(REVISION_OUT)/rtl
REVISION_TB          := $(REVISION_OUT)/tb
REVISION_SYNTH_OUT   := $(REVISION_OUT)/synth
REVISION_SYNTH       := $(REVISION_SYNTH_OUT)/$(LEVEL).v
REVISION_RUNS        := +test=revision,+seed=13 +test=control,+seed=6

# Read once the design file exists, so that the lists follow the patches.
# An empty list stops make, because a check would then fall back on the
# release 2.1 files.
revision_list = $(or $(shell python3 -c "import json; d = json.load(open('$(REVISION_DESIGN)')); print(' '.join($(1)))"),\
                  $(error no files in $(REVISION_DESIGN)))
REVISION_FILES       = $(call revision_list,d['files'])
REVISION_BENCH_FILES = $(call revision_list,d['bench']['files'])

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

$(REVISION_OUT)/sources.sha: FORCE | $(BUILD)
	$(call stamp,$@,$(sort $(wildcard rtl/* tb/*.sv tb/*.txt tb/models/*)) $(REVISION_PATCH) $(REVISION_BENCH_PATCH) design.json \
	  scripts/patched_design.py,$(shell patch --version | head -n 1))

# No fuzz is allowed, so a hunk that does not match exactly stops the build.
$(REVISION_DESIGN): $(REVISION_OUT)/sources.sha
	rm -rf $(REVISION_OUT)/tree $(REVISION_RTL) $(REVISION_TB) $@
	mkdir -p $(REVISION_OUT)/tree
	cp -r rtl tb $(REVISION_OUT)/tree/
	patch -d $(REVISION_OUT)/tree -p1 -F0 -N --batch --no-backup-if-mismatch < $(REVISION_PATCH)
	patch -d $(REVISION_OUT)/tree -p1 -F0 -N --batch --no-backup-if-mismatch < $(REVISION_BENCH_PATCH)
	mv $(REVISION_OUT)/tree/rtl $(REVISION_RTL)
	mv $(REVISION_OUT)/tree/tb $(REVISION_TB)
	rmdir $(REVISION_OUT)/tree
	python3 scripts/patched_design.py design.json $(REVISION_RTL) $@.new --bench-copy $(REVISION_TB)
	mv $@.new $@

revision-rtl: $(REVISION_DESIGN)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(REVISION_SYNTH_OUT)/inputs.sha: $(REVISION_DESIGN) FORCE
	$(call stamp,$@,$(REVISION_FILES) $(SDC_FUNC) $(SDC_HELPER) $(SETUP) tools/synth.tcl,$(SYNTH_VERSION))

# the recipe of release 2.1's synthesis, on the patched copy
$(REVISION_SYNTH): $(REVISION_SYNTH_OUT)/inputs.sha
	cp $(SDC_FUNC) $(REVISION_SYNTH_OUT)/$(LEVEL).sdc
	$(call logged,SYNTH_SETUP=$(SETUP) SYNTH_OUT=$(REVISION_SYNTH_OUT) SYNTH_THREADS=$(THREADS) \
	  SYNTH_RTL="$(REVISION_FILES)" SYNTH_SDC=$(SDC_FUNC) $(SYNTH_RUN),$(REVISION_SYNTH_OUT)/synth.log)
	@cat $(REVISION_SYNTH_OUT)/synth_summary.rpt

revision-synth: $(REVISION_SYNTH)

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

REVISION_BENCH_OUT := $(REVISION_OUT)/bench

# $(1) names the folder, $(2) lists the bench files and $(3) the runs, each
# with its plusargs joined by commas.
define revision_runs
	@mkdir -p $(REVISION_BENCH_OUT)/$(1)
	@test -n "$(strip $(3))" || { echo "$(1): no runs"; exit 1; }
	@status=0; \
	for run in $(3); do \
	  name=$$(echo $$run | tr -d + | sed 's/test=//; s/,seed=/_/'); \
	  log=$(REVISION_BENCH_OUT)/$(1)/$$name.log; \
	  $(call CHECK_SIM,srstrack_tb) $(OWN_MODELS) $(REVISION_FILES) $(2) $$(echo $$run | tr , ' ') > $$log 2>&1 || status=1; \
	  test "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" || status=1; \
	  grep -q 'BENCH FAIL' $$log && status=1; \
	  verdict=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  first=$$(grep -m 1 'BENCH FAIL' $$log); \
	  echo "$(1), $$name: $${verdict:-no verdict}"; \
	  test -z "$$first" || test "$$first" = "$$verdict" || echo "$(1), $$name: $$first"; \
	done; \
	exit $$status
endef

REVISION_LOCKED_RUNS = $(shell python3 -c "import json; \
                         print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")

# the locked bench, unchanged, on the patched RTL
revision-bench-locked: $(REVISION_DESIGN)
	$(call revision_runs,locked,$(BENCH_FILES),$(REVISION_LOCKED_RUNS))

# The patched bench's REVISION cases, in a run of their own from reset and
# at the end of the control run, where sign-off's twelve runs meet them
revision-bench: $(REVISION_DESIGN)
	$(call revision_runs,patched,$(REVISION_BENCH_FILES),$(REVISION_RUNS))
