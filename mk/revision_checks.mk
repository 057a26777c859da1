# ----------------------------------------------------------------------------
# revision_checks.mk  REVISION cases on a patched copy of the bench
# ----------------------------------------------------------------------------

.PHONY: revision-bench

REVISION_OUT         := $(BUILD)/revision
REVISION_BENCH_PATCH := tests/revision/bench.patch
REVISION_DESIGN      := $(REVISION_OUT)/design.json
REVISION_TB          := $(REVISION_OUT)/tb
REVISION_RUNS        := +test=revision,+seed=13 +test=control,+seed=6

# The locked bench stays as it is, so the REVISION cases are a patch that
# make applies to a copy. The runs read the bench files from the copy's
# design file, and an empty list stops make rather than fall back on the
# locked files.
REVISION_BENCH_FILES = $(or $(shell python3 -c "import json; \
                         print(' '.join(json.load(open('$(REVISION_DESIGN)'))['bench']['files']))"),\
                         $(error no bench files in $(REVISION_DESIGN)))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(REVISION_OUT)/sources.sha: FORCE | $(BUILD)
	$(call stamp,$@,$(sort $(wildcard tb/*.sv tb/*.txt tb/models/*)) $(REVISION_BENCH_PATCH) design.json \
	  scripts/patched_design.py,$(shell patch --version | head -n 1))

# No fuzz is allowed, so a hunk that does not match exactly stops the build.
$(REVISION_DESIGN): $(REVISION_OUT)/sources.sha
	rm -rf $(REVISION_OUT)/tree $(REVISION_TB) $@
	mkdir -p $(REVISION_OUT)/tree
	cp -r tb $(REVISION_OUT)/tree/
	patch -d $(REVISION_OUT)/tree -p1 -F0 -N --batch --no-backup-if-mismatch < $(REVISION_BENCH_PATCH)
	mv $(REVISION_OUT)/tree/tb $(REVISION_TB)
	rmdir $(REVISION_OUT)/tree
	python3 scripts/patched_design.py design.json rtl $@.new --bench-copy $(REVISION_TB)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The REVISION cases run alone from reset and at the end of the control
# run. Each run needs its exit status, no BENCH FAIL and a last line of
# BENCH PASS.
revision-bench: $(REVISION_DESIGN)
	@mkdir -p $(REVISION_OUT)/runs
	@status=0; \
	for run in $(REVISION_RUNS); do \
	  name=$$(echo $$run | tr -d + | sed 's/test=//; s/,seed=/_/'); \
	  log=$(REVISION_OUT)/runs/$$name.log; \
	  $(call CHECK_SIM,srstrack_tb) $(OWN_MODELS) $(RTL) $(REVISION_BENCH_FILES) $$(echo $$run | tr , ' ') \
	    > $$log 2>&1 || status=1; \
	  test "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" || status=1; \
	  grep -q 'BENCH FAIL' $$log && status=1; \
	  verdict=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  first=$$(grep -m 1 'BENCH FAIL' $$log); \
	  echo "revision, $$name: $${verdict:-no verdict}"; \
	  test -z "$$first" || test "$$first" = "$$verdict" || echo "revision, $$name: $$first"; \
	done; \
	exit $$status
