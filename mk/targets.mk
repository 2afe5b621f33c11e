# Targets that the sign-off command does not measure, checked on the final
# layouts and the sign-off runs of every level

TARGET_CHECKS := slvt utilization channels aspect pins bus ir macro-power cells
TARGETS_OUT ?= $(or $(BUILD),build)/targets

.PHONY: targets targets-selftest $(addprefix targets-,$(TARGET_CHECKS))

# The checks name no prerequisites, so that they never start the flow. A
# check whose inputs are missing fails.
targets:
	python3 scripts/targets.py all --out $(TARGETS_OUT)

$(addprefix targets-,$(TARGET_CHECKS)): targets-%:
	python3 scripts/targets.py $* --out $(TARGETS_OUT)

# Every check on its bad fixtures, which must fail, and on good ones
targets-selftest:
	python3 scripts/targets.py selftest --out $(TARGETS_OUT)/selftest
