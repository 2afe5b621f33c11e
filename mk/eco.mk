# ECO revision: the frozen base design with the functional changes in
# eco/series. The patches are applied to a copy of the sources, and each
# partition's change is made by a script on its routed base database.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SERIES := $(shell cat eco/series)
ECO_PATCHES := $(addprefix eco/,$(ECO_SERIES))
ECO_TREE := rtl tb doc model models designs design.json constraints
ECO_TREE_FILES := $(sort $(shell find $(ECO_TREE) -type f))

.PHONY: eco-src equiv-eco bench-eco sim-eco $(addprefix synth-eco-,$(LEVELS)) $(addprefix equiv-eco-,$(LEVELS))

# Patched sources
$(eval $(call stage_key,$(ECO_BUILD)/src.key,eco/series $(ECO_PATCHES) $(ECO_TREE_FILES) scripts/eco_designs.py,))

eco-src: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(ECO_BUILD)/src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_designs.py $(ECO_SRC) design.json $(wildcard designs/*.json)
	touch $@

# Synthesis of the patched RTL, for equivalence with the ECO layouts
ECO_RTL_csch_top := $(addprefix $(ECO_SRC)/,$(RTL_csch_top))
ECO_RTL_csch_slice := $(addprefix $(ECO_SRC)/,$(RTL_csch_slice))
ECO_RTL_csch_grant := $(addprefix $(ECO_SRC)/,$(RTL_csch_grant))

define eco_synth

$(ECO_BUILD)/synth/$(1)/synth.key: $(ECO_SRC)/stamp
$$(eval $$(call stage_key,$(ECO_BUILD)/synth/$(1)/synth.key,\
  $(SDC_$(1)_func) $(SDC_HELPER) $(SYNTH_LIBS) tools/synth.tcl,\
  $(SYNTH_VERSION) $(DONT_USE) $(BLACKBOXES_$(1)) $$(ECO_SERIES)))

synth-eco-$(1): $(ECO_BUILD)/$(1)/synth.v

$(ECO_BUILD)/$(1)/synth.v: RTL_$(1) = $(ECO_RTL_$(1))
$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/synth/$(1)/synth.key $(ECO_SRC)/stamp
	@mkdir -p $$(@D) $(ECO_BUILD)/synth/$(1)
	@echo "synthesis of the ECO revision of $(1), log in $(ECO_BUILD)/synth/$(1)/synth.log"
	@$$(call synth_cmd,$(1),$(ECO_BUILD)/synth/$(1),$$@)
	@grep -h '\[FLOW-040\]' $(ECO_BUILD)/synth/$(1)/synth.log

endef

$(foreach level,$(LEVELS),$(eval $(call eco_synth,$(level))))

# Simulation and bench of the ECO revision
sim-eco: $(ECO_SRC)/stamp
	$(call sim_cmd,$(addprefix -I $(ECO_SRC)/,$(BENCH_INCLUDES)) $(addprefix $(ECO_SRC)/,$(KIT_MODELS) $(RTL_csch_top) $(BENCH_FILES)),+period_ns=1.176 $(PLUSARGS),$(SEED))

bench-eco: $(ECO_SRC)/stamp
	signoff run signoff/csch_top_eco.toml --only design,bench -j $(THREADS) --out $(ECO_BUILD)/so-bench
