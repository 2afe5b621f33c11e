# CSCH: lint, synthesis, checks and the physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.DEFAULT_GOAL := synth

BUILD := build
THREADS := 4
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

LEVELS := csch_slice csch_grant csch_top
PARTITIONS := csch_slice csch_grant

# Sources of each level, as the design files list them
json_words = $(shell python3 -c 'import json, sys; value = eval("json.load(open(sys.argv[1]))" + sys.argv[2]) or []; print(value if isinstance(value, str) else " ".join(value))' $(1) '$(2)')

RTL_csch_top := $(call json_words,design.json,["files"])
RTL_csch_slice := $(call json_words,designs/csch_slice.json,["files"])
RTL_csch_grant := $(call json_words,designs/csch_grant.json,["files"])
BENCH_TOP := $(call json_words,design.json,["bench"]["top"])
BENCH_FILES := $(call json_words,design.json,["bench"]["files"])
BENCH_INCLUDES := $(call json_words,design.json,["bench"]["inc"])

# The partitions stay instances in the top's netlist
BLACKBOXES_csch_top := $(PARTITIONS)

CLOCKS_csch_top := core_clk ring_clk
CLOCKS_csch_slice := core_clk
CLOCKS_csch_grant := core_clk

$(foreach level,$(LEVELS),$(eval SDC_$(level)_func := constraints/$(level).func.sdc))
SDC_HELPER := /opt/signoff/sdc.tcl

# Cell estimates, and how often each level is placed
ESTIMATE_csch_slice := 22000
ESTIMATE_csch_grant := 18000
ESTIMATE_csch_top := 12000
COPIES_csch_slice := 4
COPIES_csch_grant := 1
COPIES_csch_top := 1
ESTIMATE_ALL := 118000
SLVT_MAX_PERCENT := 28

# Slow-corner Liberty of three Vt flavours. The macros' views come last
# because the first file sets the time unit (ps here, ns in the macros').
KIT := $(FLOW_HOME)/platforms/asap7
ss_libs = $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
CELL_LIBS := $(call ss_libs,LVT) $(call ss_libs,RVT) $(call ss_libs,SLVT)
MACRO_LIBS := $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)
CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MODELS := models/fakeram_256x64.v models/fakeram7_256x32.v models/ICGx1_ASAP7_75t_R.v

# The platform's barred cells, and DFFHQx4, which has no scan twin to swap to
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Scan ports that the RTL declares and the layout rewires
SCAN_OUTPUTS := scan_out
SCAN_HELD := scan_en=0
EQUIV_BUDGET_S := 3600

# Netlists under test; the flow's final netlists can stand in for these
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth.v))

# Placed layouts for the count, where the flow has made them
$(foreach level,$(LEVELS),$(eval PLACED_$(level) ?= $(BUILD)/$(level)/placed.def))

# Slice sizes tried for DESTS_PER_SLICE
DESTS ?= 1024 896 768

.PHONY: FORCE lint synth count cell-makeup area-causes check-sdc equiv bench sim model validate design-check dests-sweep
FORCE:

# A stage runs again when the sha256 of its inputs and settings changes.
# The key file is rewritten only then, so its date moves only then.
# $(1) key file, $(2) input files, $(3) settings
define stage_key
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Lint. The clock gate's model is a latch, so Verilator's latch warning is
# left to synthesis, which names every latch that it builds.
lint:
	@$(foreach level,$(LEVELS),echo "lint of $(level)" && $(call lint_cmd,$(level),$(RTL_$(level))) &&) true
	@echo "lint of csch_top in Verilator"
	@verilator --lint-only -Wno-LATCH --top-module csch_top $(KIT_MODELS) $(RTL_csch_top)

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval $(call stage_key,$(BUILD)/synth/$(level)/synth.key,\
  $(RTL_$(level)) $(SDC_$(level)_func) $(SDC_HELPER) $(SYNTH_LIBS) tools/synth.tcl,\
  $(SYNTH_VERSION) $(DONT_USE) $(BLACKBOXES_$(level)))))

synth-%: $(BUILD)/%/synth.v ;

$(BUILD)/%/synth.v: $(BUILD)/synth/%/synth.key
	@mkdir -p $(@D) $(BUILD)/synth/$*
	@echo "synthesis of $*, log in $(BUILD)/synth/$*/synth.log"
	@$(call synth_cmd,$*,$(BUILD)/synth/$*,$@)
	@grep -h '\[FLOW-040\]' $(BUILD)/synth/$*/synth.log

# Slice size sweep
$(foreach dests,$(DESTS),$(eval $(call stage_key,$(BUILD)/synth/dests-$(dests)/synth.key,\
  $(RTL_csch_slice) $(SDC_csch_slice_func) $(SDC_HELPER) $(SYNTH_LIBS) tools/synth.tcl,\
  $(SYNTH_VERSION) $(DONT_USE) DESTS_PER_SLICE=$(dests))))

$(BUILD)/synth/dests-%/synth.v: $(BUILD)/synth/dests-%/synth.key
	@echo "synthesis of csch_slice at DESTS_PER_SLICE=$*, log in $(@D)/synth.log"
	@$(call synth_cmd,csch_slice,$(@D),$@,DESTS_PER_SLICE=$*)
	@grep -h '\[FLOW-040\]' $(@D)/synth.log

dests-sweep: $(foreach dests,$(DESTS),$(BUILD)/synth/dests-$(dests)/synth.v)
	python3 scripts/cell_count.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  $(foreach dests,$(DESTS),--level DESTS_PER_SLICE=$(dests) $(BUILD)/synth/dests-$(dests)/synth.v $(ESTIMATE_csch_slice) 1) \
	  | tee $(BUILD)/synth/dests-sweep.txt

# Cell counts
count: $(foreach level,$(LEVELS),$(NETLIST_$(level)))
	python3 scripts/cell_count.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	  $(foreach level,$(LEVELS),--level $(level) $(NETLIST_$(level)) $(ESTIMATE_$(level)) $(COPIES_$(level))) \
	  $(foreach level,$(LEVELS),--placed $(level) $(PLACED_$(level))) \
	  --total $(ESTIMATE_ALL) --slvt-max $(SLVT_MAX_PERCENT) | tee $(BUILD)/synth/counts.txt

# What each level's placed cells are made of, on the final layouts
cell-makeup:
	python3 scripts/cell_makeup.py \
	  $(foreach level,$(LEVELS),--level $(level) $(BUILD)/$(level)/final.def $(ESTIMATE_$(level)) $(COPIES_$(level))) \
	  | tee $(BUILD)/cell_makeup.txt

# The cells that are not function, scan or clock tree, by cause (runs/area.rst)
area-causes:
	python3 scripts/area_causes.py \
	  $(foreach level,$(LEVELS),--level $(level) $(BUILD)/$(level)/final.def $(BUILD)/$(level)/synth.v) \
	  > $(BUILD)/area_causes.txt
	cat $(BUILD)/area_causes.txt

# Constraints of each level on its synthesized netlist
check-sdc: $(addprefix check-sdc-,$(LEVELS))

check-sdc-%: $(BUILD)/%/synth.v
	signoff run signoff/$*.toml --early $< -j $(THREADS) --out $(BUILD)/synth/early-$*

# Equivalence of each level's netlist with its RTL
equiv: $(addprefix equiv-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval $(call stage_key,$(BUILD)/synth/$(level)/equiv.key,\
  $(RTL_$(level)) $(NETLIST_$(level)) $(SYNTH_LIBS) tools/equiv.sh scripts/drop_ports.py,\
  $(SYNTH_VERSION) $(EQUIV_VERSION) $(CLOCKS_$(level)) $(SCAN_HELD) $(EQUIV_BUDGET_S))))

equiv-%: $(BUILD)/synth/%/equiv.pass ;

$(BUILD)/synth/%/equiv.pass: $(BUILD)/synth/%/equiv.key
	@echo "equivalence of $(NETLIST_$*) with the RTL, in $(@D)"
	@$(call equiv_cmd,$*,$(NETLIST_$*),$(@D))

# Configurations and design files
validate:
	for file in signoff/*.toml; do signoff validate $$file || exit 1; done

design-check: $(addprefix design-check-,$(LEVELS))

design-check-csch_top:
	signoff run signoff/csch_top.toml --only lock,design -j $(THREADS) --out $(BUILD)/synth/so-top

design-check-%:
	signoff run signoff/$*.toml --only lock,design -j $(THREADS) --out $(BUILD)/synth/so-$*

# Testbench
bench:
	signoff run signoff/csch_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/synth/so-bench

SEED ?= 1
PLUSARGS ?=
sim:
	$(call sim_cmd,$(addprefix -I ,$(BENCH_INCLUDES)) $(KIT_MODELS) $(RTL_csch_top) $(BENCH_FILES),+period_ns=1.176 $(PLUSARGS),$(SEED))

# Protocol models
model:
	$(MAKE) -C model

# Physical flow
-include flow/flow.mk

# The project's own sign-off checks
include mk/gatesim.mk
include mk/flat.mk
include mk/targets.mk
include mk/eco.mk
include mk/handoff.mk
include mk/rtl_checks.mk

# Landing checks: the README's test command, run by .ci/run
.PHONY: ci
ci:
	signoff run signoff/csch_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/ci/function
	$(MAKE) bench-eco
	$(MAKE) rtl-checks rtl-checks-selftest
	$(MAKE) place-csch_slice place-csch_grant
	$(MAKE) check-floorplan-csch_slice check-floorplan-csch_grant
	$(MAKE) equiv-csch_slice NETLIST_csch_slice=$(BUILD)/csch_slice/placed.v
	$(MAKE) early-csch_slice early-csch_grant check-sdc-csch_top

# Sign-off, outside CI. Every level of both revisions is built to GDS, the
# sign-off command runs on the six configurations, SIGNOFF_PARALLEL at a
# time and the partitions before the tops (a whole run of a level here takes
# under 8 GB), and the project's own checks follow on both revisions. Every step runs, each one's verdict goes
# to the summary, and the target fails at the end if any step failed.
SIGNOFF_JOBS := 4
SIGNOFF_PARALLEL := 4
SIGNOFF_ARGS ?=
SIGNOFF_SUMMARY := $(BUILD)/signoff-summary.txt
SIGNOFF_CHECKS := scan-flush reset-x flat-timing targets
# A top's check 'levels' needs its partitions' own runs to have passed on
# the same GDS, so the partitions run first and the tops after them.
SIGNOFF_PARTITION_CONFIGS := $(PARTITIONS) $(addsuffix _eco,$(PARTITIONS))
SIGNOFF_TOP_CONFIGS := csch_top csch_top_eco
SIGNOFF_CONFIGS := $(SIGNOFF_PARTITION_CONFIGS) $(SIGNOFF_TOP_CONFIGS)
SIGNOFF_ECO_CHECKS := $(addsuffix -eco,$(SIGNOFF_CHECKS)) check-eco-top-frozen

# Only SIGNOFF PASS, the last line, passes; OPEN and PARTIAL exit 0 too.
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(2) > $(BUILD)/signoff-$(1)$(3).log 2>&1; \
	tail -n 1 $(BUILD)/signoff-$(1)$(3).log; tail -n 1 $(BUILD)/signoff-$(1)$(3).log | grep -q '^SIGNOFF PASS'

# $(1) step name, $(2) command, $(3) summary file
signoff_step = { status=0; $(2) || status=$$?; \
	echo "$(1) $$( [ $$status -eq 0 ] && echo PASS || echo "FAIL (exit $$status)")" | tee -a $(3); }

.PHONY: signoff release $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) $(addprefix release-run-,$(SIGNOFF_CONFIGS))
signoff:
	$(MAKE) $(addprefix final-,$(LEVELS)) $(addprefix final-eco-,$(LEVELS)) \
	  $(addprefix synth-eco-,$(LEVELS)) $(addprefix equiv-eco-,$(PARTITIONS))
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_PARTITION_CONFIGS))
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_TOP_CONFIGS))
	@$(foreach check,$(SIGNOFF_CHECKS) $(SIGNOFF_ECO_CHECKS) check-gds-stamps,\
	  $(call signoff_step,$(check),$(MAKE) --no-print-directory $(check),$(SIGNOFF_SUMMARY)) &&) true
	@echo "Summary of make signoff:" && cat $(SIGNOFF_SUMMARY)
	@! grep -q FAIL $(SIGNOFF_SUMMARY)

$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@$(call signoff_step,$*,$(call signoff_level,$*,$(SIGNOFF_ARGS),),$(SIGNOFF_SUMMARY))

# The release bars on every configuration, after make signoff has recorded
# its figures in runs/signoff.csv and they are committed
RELEASE_SUMMARY := $(BUILD)/release-summary.txt

release:
	@mkdir -p $(BUILD) && rm -f $(RELEASE_SUMMARY)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix release-run-,$(SIGNOFF_PARTITION_CONFIGS))
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix release-run-,$(SIGNOFF_TOP_CONFIGS))
	@echo "Summary of make release:" && cat $(RELEASE_SUMMARY)
	@! grep -q FAIL $(RELEASE_SUMMARY)

$(addprefix release-run-,$(SIGNOFF_CONFIGS)): release-run-%:
	@$(call signoff_step,$*,$(call signoff_level,$*,--release --out $(BUILD)/release/$*,-release),$(RELEASE_SUMMARY))

# Every GDS that sign-off reads is written with one fixed date in its
# library and structure headers (scripts/gds_stamp.py), so that a layout
# built again from the same DEF gives the same bytes. This fails on a stamp
# that is not the fixed one and prints each file's digest; its self-test
# reads the layout writer's own file, stamped at the time of writing.
FINAL_GDS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/eco/$(level)/final.gds)

.PHONY: check-gds-stamps check-gds-stamps-selftest
check-gds-stamps:
	@for gds in $(FINAL_GDS); do python3 scripts/gds_stamp.py --check $$gds || exit 1; \
	  sha256sum $$gds; done

check-gds-stamps-selftest:
	@test -s $(BUILD)/csch_grant/orfs/results/asap7/csch_grant/base/6_final.gds
	@if python3 scripts/gds_stamp.py --check $(BUILD)/csch_grant/orfs/results/asap7/csch_grant/base/6_final.gds; then \
	  echo "GDS STAMP SELFTEST FAIL: a file stamped at the time of writing passed"; exit 1; fi
	@echo "GDS STAMP SELFTEST PASS: a file stamped at the time of writing was caught"

# Wires of other nets that the ECO lays within the clock rule's spacing of a
# rule net, against the base, in each partition. It reports and does not bar.
.PHONY: rule-spacing
rule-spacing:
	@$(foreach level,$(PARTITIONS),python3 scripts/rule_spacing.py --lef $(HANDOFF_TECH_LEF) \
	  $(BUILD)/$(level)/final.def $(BUILD)/eco/$(level)/final.def &&) true

# Layout pictures for the documents, reduced from the flow's own; generated
# files, committed so that the README can show them
PICTURE_STAGES ?= placed

define picture_rule
doc/images/$(1)_$(2).png: $$(BUILD)/$(1)/$(2).png
	@mkdir -p $$(@D)
	convert $$< -resize 900x900 -strip $$@
endef

$(foreach level,$(LEVELS),$(foreach stage,placed final,$(eval $(call picture_rule,$(level),$(stage)))))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(foreach stage,$(PICTURE_STAGES),doc/images/$(level)_$(stage).png))
