# ----------------------------------------------------------------------------
# netlist_bench.mk  The bench's runs on the synthesized, final and ECO netlists
# ----------------------------------------------------------------------------
#
# Stands in for sign-off's gate-level check while that check's simulator
# fails on the release 2.1 netlists (README, section Release 2.1). Every run
# of design.json's list runs on each netlist in the project's simulator with
# the kit's cell models and no delays, four-state from X in every register
# and memory word. The ECO netlist also runs from two two-state starts of
# the block, all ones and one random seed (NETLIST_BENCH_SEED), at about
# seven times the time of a run from X. A run passes when its last line is
# BENCH PASS and no line says BENCH FAIL, $error or a failed assertion.

.PHONY: netlist-bench netlist-bench-synth netlist-bench-final netlist-bench-eco \
        netlist-bench-eco-ones netlist-bench-eco-random

NETLIST_BENCH_OUT    ?= $(BUILD)/netlist_bench
NETLIST_BENCH_SEED   ?= 1
NETLIST_BENCH_MODELS := $(wildcard $(ASAP7_MODELS)/asap7sc7p5t_*.v) $(ASAP7_MODELS)/empty.v
NETLIST_BENCH_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
NETLIST_BENCH_RUNS   := $(shell python3 -c "import json; \
                          print(' '.join(r.replace(' ', ',') for r in json.load(open('design.json'))['bench']['plusargs']))")

# A run's log is named after its place in the list: run01.log is the first.
NETLIST_BENCH_INDEX := $(shell seq -w 1 $(words $(NETLIST_BENCH_RUNS)) | sed 's/^/run/')
NETLIST_BENCH_LOGS   = $(NETLIST_BENCH_INDEX:%=$(NETLIST_BENCH_OUT)/$(1)/%.log)

# $(1) is the folder, $(2) the netlist, $(3) the run's number, $(4) its
# plusargs with commas for spaces, $(5) the start's name and $(6) its
# options. Each run is a target of its own, so that make -j runs them side
# by side. Each takes one thread.
define netlist_bench_run
$(NETLIST_BENCH_OUT)/$(1)/$(3).log: $(NETLIST_BENCH_OUT)/$(1)/cells.v $(2) $(OWN_MODELS) $(NETLIST_BENCH_FILES)
	@rm -f $$@
	@echo "RUN $(subst $(comma), ,$(4)) ON $(2) FROM $(5)" > $$@.part; \
	start=$$$$(date +%s); \
	$(call CHECK_SIM_NETLIST,srstrack_tb) --threads 1 $(6) $(NETLIST_BENCH_MODELS) $$< $(OWN_MODELS) $(2) \
	  $(NETLIST_BENCH_FILES) $(subst $(comma), ,$(4)) >> $$@.part 2>&1; \
	echo "EXIT $$$$?" >> $$@.part; \
	echo "SECONDS $$$$(( $$$$(date +%s) - start ))" >> $$@.part; \
	mv $$@.part $$@
endef

comma := ,

# $(1) is the folder, $(2) the netlist, $(3) the start's name and $(4) its
# options. The target is the folder's name with dashes, and the netlist's
# name is the folder's up to the first underscore.
define netlist_bench

# The simulator starts from X without a word when the start options name
# a module that the netlist lacks, so that is checked first.
$(NETLIST_BENCH_OUT)/$(1)/cells.v: $(2) tests/scan/cells.py
	@mkdir -p $$(@D)
	$(if $(4),@grep -q '^module $(LEVEL) ' $(2) || { echo "$(2) has no module $(LEVEL) for the $(3) start"; exit 1; })
	python3 tests/scan/cells.py $(2) $$@ $(NETLIST_BENCH_MODELS) $(OWN_CELLS:%=--own %) || { rm -f $$@; exit 1; }

$(foreach n,$(shell seq 1 $(words $(NETLIST_BENCH_RUNS))),$(eval $(call netlist_bench_run,$(1),$(2),$(word $(n),$(NETLIST_BENCH_INDEX)),$(word $(n),$(NETLIST_BENCH_RUNS)),$(3),$(4))))

netlist-bench-$(subst _,-,$(1)): $(call NETLIST_BENCH_LOGS,$(1))
	python3 scripts/bench_logs.py --netlist $(firstword $(subst _, ,$(1))) --start $(3) --runs $(words $(NETLIST_BENCH_RUNS)) $$^

endef

$(eval $(call netlist_bench,synth,$(SYNTH_OUT)/$(LEVEL).v,X,))
$(eval $(call netlist_bench,final,$(FINAL)/$(LEVEL).v,X,))
$(eval $(call netlist_bench,eco,$(ECO_OUT)/$(LEVEL).v,X,))

# Two-state starts, ECO netlist only
$(eval $(call netlist_bench,eco_ones,$(ECO_OUT)/$(LEVEL).v,ones,$(call CHECK_SIM_START_ONES,$(LEVEL))))
$(eval $(call netlist_bench,eco_random,$(ECO_OUT)/$(LEVEL).v,random:$(NETLIST_BENCH_SEED),$(call CHECK_SIM_START_RANDOM,$(LEVEL),$(NETLIST_BENCH_SEED))))

# The runs are single-threaded. THREADS of them go side by side.
netlist-bench:
	$(MAKE) -j $(THREADS) netlist-bench-synth netlist-bench-final netlist-bench-eco \
	  netlist-bench-eco-ones netlist-bench-eco-random
