# Flat timing across the levels, after each level's own sign-off

FLAT_BUILD = $(BUILD)/flat
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_THREADS = $(THREADS)
FLAT_PYTHON ?= python3
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/flat_summary.py

# Each level's final netlist and parasitics as its sign-off writes them, with % for the corner.
# FLAT_REVISION=_eco takes the ECO revision's sign-off runs.
FLAT_REVISION ?=
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/csch_top$(FLAT_REVISION)/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/csch_top$(FLAT_REVISION)/parasitics/%.spef
FLAT_RUN ?= $(FLAT_BUILD)/top$(FLAT_REVISION)
flat_netlist = $(BUILD)/signoff/$(1)$(FLAT_REVISION)/layout/final.v
flat_spef = $(BUILD)/signoff/$(1)$(FLAT_REVISION)/parasitics/$(2).spef
flat_own = $(BUILD)/signoff/$(1)$(FLAT_REVISION)/report.json

# Limits. Sign-off holds registers on port paths to 5% of the period or
# 30 ps of the mean on ASAP7, whichever is larger (58.8 ps at 1,176 ps, as
# its own port skew items state). Flat timing holds each pair of registers
# that talk across a partition's ports to the functional mode's figure.
FLAT_SKEW_MAX_PS = 58.8
FLAT_UNANNOTATED_MAX = 10
FLAT_CALIBRATION_PS = 3

# The SRAMs have a typical view only, which the partitions' constraints derate
FLAT_TYPICAL_CELLS = $(basename $(notdir $(MACRO_LIBS)))
FLAT_TYPICAL_DERATE_PCT = 10

flat_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS)) $(MACRO_LIBS)

flat_check_exe = test -n "$(OPENROAD_EXE)" || { echo "flat timing: the router is not installed"; exit 1; }

# One session: $(1) folder, $(2) top module, $(3) mode, $(4) corner,
# $(5) netlists, $(6) partition parasitics as module and file pairs,
# $(7) the top's parasitics, $(8) constraints. The exit status goes to
# $(1)/exit for the summary to judge.
flat_session = rm -rf $(1) && mkdir -p $(1) && \
	{ FLAT_OUT=$(abspath $(1)) FLAT_TOP=$(strip $(2)) FLAT_MODE=$(strip $(3)) FLAT_CORNER=$(strip $(4)) \
	  FLAT_LIBS='$(call flat_libs,$(strip $(4)))' FLAT_NETLISTS='$(strip $(5))' \
	  FLAT_BLOCK_SPEFS='$(strip $(6))' FLAT_SPEF='$(strip $(7))' FLAT_SDC='$(strip $(8))' \
	  FLAT_ROOT=$(CURDIR) FLAT_TYPICAL_CELLS='$(FLAT_TYPICAL_CELLS)' \
	  FLAT_TYPICAL_DERATE_PCT=$(FLAT_TYPICAL_DERATE_PCT) \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(1)/session.log 2>&1; echo $$? > $(1)/exit; }

# Verdict and report: $(1) folder, $(2) top module, $(3) modes, $(4) corners,
# $(5) own sign-offs as LEVEL=REPORT, $(6) further options
flat_summary = $(FLAT_PYTHON) scripts/flat_summary.py --runs $(1) --top $(2) --modes $(3) --corners $(4) \
	$(addprefix --own ,$(5)) --skew-max-ps $(FLAT_SKEW_MAX_PS) --unannotated-max $(FLAT_UNANNOTATED_MAX) \
	--report $(1)/report.txt --json $(1)/summary.json $(6)

# The top with every partition copy under it, in each mode and corner:
# $(1) folder, $(2) the top's netlist, $(3) its parasitics with % for the corner
define flat_top
	@$(flat_check_exe)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat timing of csch_top, $(mode) at $(corner)" && \
	  $(call flat_session,$(1)/$(mode)/$(corner),csch_top,$(mode),$(corner),\
	    $(foreach level,$(PARTITIONS),$(call flat_netlist,$(level))) $(2),\
	    $(foreach level,$(PARTITIONS),$(level) $(call flat_spef,$(level),$(corner))),\
	    $(subst %,$(corner),$(3)),constraints/csch_top.$(mode).sdc) &&)) true
	@$(call flat_summary,$(1),csch_top,$(FLAT_MODES),$(FLAT_CORNERS),\
	  $(foreach level,$(LEVELS),$(level)=$(call flat_own,$(level)))) > /dev/null \
	  || { sed -n '/^Verdict/,$$p' $(1)/report.txt; echo "report in $(1)/report.txt"; exit 1; }
	@sed -n '/^Verdict/,$$p' $(1)/report.txt
	@echo "report in $(1)/report.txt"
endef

.PHONY: flat-timing flat-calibration flat-selftest flat-dev flat-skew-eco

# The ECO revision may move no partition's worst port register skew by more
# than this from the base's, in any mode and corner. Both flat timing runs
# must have ended first.
FLAT_SKEW_SHIFT_PS = 3

flat-skew-eco: scripts/skew_compare.py
	$(FLAT_PYTHON) scripts/skew_compare.py --base $(FLAT_BUILD)/top/summary.json \
	  --eco $(FLAT_BUILD)/top_eco/summary.json --max-shift-ps $(FLAT_SKEW_SHIFT_PS) \
	  --report $(FLAT_BUILD)/skew_compare.txt

flat-timing: $(FLAT_SCRIPTS)
	$(call flat_top,$(FLAT_RUN),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF))

# Each partition alone, which must give its own sign-off's slack
flat-calibration: $(FLAT_SCRIPTS)
	@$(flat_check_exe)
	@$(foreach level,$(PARTITIONS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat timing of $(level) alone, $(mode) at $(corner)" && \
	  $(call flat_session,$(FLAT_BUILD)/calibration/$(level)/$(mode)/$(corner),$(level),$(mode),$(corner),\
	    $(call flat_netlist,$(level)),,$(call flat_spef,$(level),$(corner)),constraints/$(level).$(mode).sdc) &&))) true
	@status=0; $(foreach level,$(PARTITIONS),\
	  $(call flat_summary,$(FLAT_BUILD)/calibration/$(level),$(level),$(FLAT_MODES),$(FLAT_CORNERS),\
	    $(level)=$(call flat_own,$(level)),--calibration-ps $(FLAT_CALIBRATION_PS)) || status=1;) \
	  exit $$status

# The check must pass the grant partition as it is, and fail it once with
# its clock period cut to 1000 ps and once with its parasitics missing.
FLAT_SELFTEST = $(FLAT_BUILD)/selftest
FLAT_SELFTEST_CASES = good short missing

flat-selftest: $(FLAT_SCRIPTS)
	@$(flat_check_exe)
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@sed 's/-period 1176 /-period 1000 /' constraints/csch_grant.func.sdc > $(FLAT_SELFTEST)/short.sdc
	@! cmp -s constraints/csch_grant.func.sdc $(FLAT_SELFTEST)/short.sdc
	@$(foreach case,$(FLAT_SELFTEST_CASES),\
	  echo "flat timing self-test: $(case)" && \
	  $(call flat_session,$(FLAT_SELFTEST)/$(case)/func/SS,csch_grant,func,SS,\
	    $(call flat_netlist,csch_grant),,\
	    $(if $(filter missing,$(case)),$(FLAT_SELFTEST)/none.spef,$(call flat_spef,csch_grant,SS)),\
	    $(if $(filter short,$(case)),$(FLAT_SELFTEST)/short.sdc,constraints/csch_grant.func.sdc)) && \
	  { $(call flat_summary,$(FLAT_SELFTEST)/$(case),csch_grant,func,SS,csch_grant=$(call flat_own,csch_grant)) \
	    > /dev/null; echo $$? > $(FLAT_SELFTEST)/$(case)/verdict; } && \
	  sed -n 's/^\(FAIL\|FLAT\)/  &/p' $(FLAT_SELFTEST)/$(case)/report.txt &&) true
	@grep -q '^0$$' $(FLAT_SELFTEST)/good/verdict \
	  || { echo "flat timing self-test failed: the unchanged grant partition fails"; exit 1; }
	@grep -q '^1$$' $(FLAT_SELFTEST)/short/verdict \
	  && grep -q '^FAIL func SS: setup slack is negative' $(FLAT_SELFTEST)/short/report.txt \
	  && ! grep -q 'session stopped\|did not finish\|wrote no facts' $(FLAT_SELFTEST)/short/report.txt \
	  || { echo "flat timing self-test failed: a cut period is not caught as a setup failure"; exit 1; }
	@grep -q '^1$$' $(FLAT_SELFTEST)/missing/verdict \
	  && grep -q '^FAIL func SS: the session stopped: missing SPEF' $(FLAT_SELFTEST)/missing/report.txt \
	  || { echo "flat timing self-test failed: a missing parasitics file is not caught"; exit 1; }
	@echo "flat timing self-test passed"

# Before the top is routed, its placed netlist with parasitics estimated
# from the placement stands in for the final ones. The router's own
# -spef_file writes values in other units than its header gives, so
# OpenROAD writes the estimate. The placed DEF is no prerequisite, so that
# this never starts the top's placement.
FLAT_DEV = $(FLAT_BUILD)/dev
FLAT_ESTIMATE_EXE ?= openroad
FLAT_PLACED_DEF ?= $(BUILD)/csch_top/placed.def
FLAT_VIEWS = $(BUILD)/csch_top/views

flat-dev: scripts/flat_estimate.tcl $(FLAT_SCRIPTS)
	@test -s $(FLAT_PLACED_DEF) || { echo "flat timing: no placed top in $(FLAT_PLACED_DEF)"; exit 1; }
	@rm -rf $(FLAT_DEV) && mkdir -p $(FLAT_DEV)/parasitics
	@cp $(FLAT_PLACED_DEF) $(FLAT_DEV)/placed.def
	@echo "placement parasitics of $(FLAT_PLACED_DEF)"
	@ESTIMATE_LEFS='$(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PARTITIONS:%=$(FLAT_VIEWS)/%.lef)' \
	  ESTIMATE_LIBS='$(CELL_LIBS) $(PARTITIONS:%=$(FLAT_VIEWS)/%_slow.lib)' \
	  ESTIMATE_DEF=$(FLAT_DEV)/placed.def ESTIMATE_RC=$(KIT)/setRC.tcl \
	  ESTIMATE_SPEF=$(FLAT_DEV)/parasitics/SS.spef ESTIMATE_NETLIST=$(FLAT_DEV)/csch_top.v \
	  $(FLAT_ESTIMATE_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_estimate.tcl \
	  > $(FLAT_DEV)/estimate.log 2>&1 || { tail -n 20 $(FLAT_DEV)/estimate.log; exit 1; }
	@cp $(FLAT_DEV)/parasitics/SS.spef $(FLAT_DEV)/parasitics/FF.spef
	$(call flat_top,$(FLAT_DEV)/timing,$(FLAT_DEV)/csch_top.v,$(FLAT_DEV)/parasitics/%.spef)
