# ----------------------------------------------------------------------------
# simulator_fault.mk  Reduction of sign-off's simulator fault
# ----------------------------------------------------------------------------

# The reduction runs in sign-off's Verilator and, for reference, in the
# project's simulator. It reports whether the installed Verilator still
# answers the word write with ERROR, and fails only where a case gives no
# result. Outside CI.
SIMULATOR_FAULT_OUT := $(BUILD)/simulator_fault

.PHONY: simulator-fault

simulator-fault:
	@mkdir -p $(SIMULATOR_FAULT_OUT)
	@status=0; tests/simulator_fault/run.sh $(SIMULATOR_FAULT_OUT) > $(SIMULATOR_FAULT_OUT)/verilator.txt || status=1; \
	cat $(SIMULATOR_FAULT_OUT)/verilator.txt; exit $$status
	$(call CHECK_SIM,bench) tests/simulator_fault/design.sv tests/simulator_fault/bench.sv \
	  > $(SIMULATOR_FAULT_OUT)/reference.log 2>&1
	@reference=$$(grep -m 1 '^RESULT' $(SIMULATOR_FAULT_OUT)/reference.log); \
	test -n "$$reference" || { echo "reference run: no result"; exit 1; }; \
	echo "project's simulator, as built: $$reference"; \
	if grep -q '^as_built.*RESULT ERROR' $(SIMULATOR_FAULT_OUT)/verilator.txt \
	   && ! grep -q '^constant_delays.*RESULT ERROR\|^decode_behind_register.*RESULT ERROR' $(SIMULATOR_FAULT_OUT)/verilator.txt \
	   && echo "$$reference" | grep -q 'RESULT OKAY'; then \
	  echo "fault reproduced: Verilator $$(verilator --version | cut -d' ' -f2) answers ERROR, the variants and the project's simulator OKAY"; \
	else \
	  echo "fault not reproduced"; \
	fi
