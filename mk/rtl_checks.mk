# State checks bound into the RTL, run on every bench run and then seen to
# fire on the fault planted for each

RTL_CHECKS := tb/csch_rtl_checks.sv
RTL_CHECKS_DIR := $(BUILD)/rtl-checks
RTL_CHECK_SOURCES = $(addprefix -I ,$(BENCH_INCLUDES)) $(KIT_MODELS) $(RTL_csch_top) $(BENCH_FILES) $(RTL_CHECKS)
RTL_CHECK_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split()[0].split("=")[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')

# Fault and the check that must fire on it
RTL_PLANTS := fifo_flags:flags_match fifo_overflow:no_overflow \
	queue_credit_overflow:credit_count_fits queue_credit_underflow:credit_held \
	lane_credit_overflow:credit_count_fits lane_credit_underflow:credit_held \
	buffer_full:queue_holds buffer_credits:credits_in_range \
	input_entries:store_has_entry lane_parity:pick_on_slice_parity \
	claim_pick:claim_without_pick

.PHONY: rtl-checks rtl-checks-selftest

rtl-checks:
	@mkdir -p $(RTL_CHECKS_DIR)
	@status=0; for run in $(RTL_CHECK_RUNS); do \
	  log=$(RTL_CHECKS_DIR)/$$run.log; \
	  if $(call sim_cmd,$(RTL_CHECK_SOURCES),+test=$$run +seed=$(SEED) +period_ns=1.176,$(SEED)) > $$log 2>&1 \
	    && tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "$$run PASS"; \
	  else echo "$$run FAIL, see $$log"; status=1; fi; \
	done; exit $$status

rtl-checks-selftest:
	@mkdir -p $(RTL_CHECKS_DIR)
	@status=0; for pair in $(RTL_PLANTS); do \
	  plant=$${pair%%:*}; check=$${pair##*:}; log=$(RTL_CHECKS_DIR)/plant-$$plant.log; \
	  $(call sim_cmd,$(RTL_CHECK_SOURCES),+test=workload +seed=1 +plant=$$plant +period_ns=1.176,1) > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "NOTE planted $$plant" $$log && grep -q "$$check" $$log; then \
	    echo "$$plant caught by $$check"; \
	  else echo "$$plant NOT caught by $$check, see $$log"; status=1; fi; \
	done; exit $$status
