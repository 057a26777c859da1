# ----------------------------------------------------------------------------
# reset_checks.mk  Own check of the resets across the clock crossing
# ----------------------------------------------------------------------------

.PHONY: reset-crossing

RESET_CROSSING_OUT    := $(BUILD)/reset_crossing
RESET_CROSSING_LOG    := $(RESET_CROSSING_OUT)/reset_crossing.log
RESET_CROSSING_MODELS := $(wildcard tb/models/*.sv) tests/models/ICGx5_ASAP7_75t_L.sv tests/models/BUFx3_ASAP7_75t_L.sv
RESET_CROSSING_BENCH  := tb/srstrack_model.sv tests/reset_crossing/reset_crossing_tb.sv

# Running ahb_hclk cycles from a restart to the re-sent control word
RESET_CROSSING_BOUND ?= 10

# The directed bench takes the reference model for its expected words. The
# exit status and time go into the log, and the run passes only with status
# 0 and the bench's verdict.
reset-crossing:
	@mkdir -p $(RESET_CROSSING_OUT)
	@start=$$(date +%s); \
	$(call CHECK_SIM,reset_crossing) $(RESET_CROSSING_MODELS) $(RTL) $(RESET_CROSSING_BENCH) \
	  +seed=1 +resend_bound=$(RESET_CROSSING_BOUND) > $(RESET_CROSSING_LOG) 2>&1; \
	status=$$?; \
	echo "EXIT $$status" >> $(RESET_CROSSING_LOG); \
	echo "SECONDS $$(( $$(date +%s) - start ))" >> $(RESET_CROSSING_LOG); \
	grep -E '^RESET (CASE|FIGURE|CROSSING)' $(RESET_CROSSING_LOG); \
	test $$status -eq 0 && grep -q '^RESET CROSSING PASS' $(RESET_CROSSING_LOG) || \
	  { tail -n 25 $(RESET_CROSSING_LOG); echo "FAIL: reset-crossing, see $(RESET_CROSSING_LOG)"; exit 1; }
