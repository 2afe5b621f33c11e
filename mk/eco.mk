# ECO revision: the frozen base design with the functional changes in
# eco/series. The patches are applied to a copy of the sources, and each
# partition's change is made by a script on its routed base database.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SERIES := $(shell cat eco/series)
ECO_PATCHES := $(addprefix eco/,$(ECO_SERIES))
ECO_TREE := rtl tb doc model models designs design.json constraints
ECO_TREE_FILES := $(sort $(filter-out doc/images/%,$(shell find $(ECO_TREE) -type f)))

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

# The top of the ECO revision: the base top's layout, unchanged, with the ECO
# partitions' views and GDS. Its own netlist is the base one.
ECO_TOP := $(ECO_BUILD)/csch_top
ECO_TOP_VIEWS := $(ECO_TOP)/views
ECO_TOP_VIEW_FILES := $(foreach partition,$(TOP_PARTITIONS),\
  $(addprefix $(ECO_TOP_VIEWS)/$(partition),.lef _slow.lib _typical.lib _fast.lib))
$(foreach partition,$(TOP_PARTITIONS),$(eval ECO_SPEF_$(partition) ?= $(ECO_BUILD)/$(partition)/final.spef))

.PHONY: views-eco-csch_top final-eco-csch_top

views-eco-csch_top: $(ECO_TOP_VIEW_FILES)

define eco_top_views

$(ECO_TOP)/stamps/views-$(1): $(ECO_BUILD)/$(1)/final.def flow-force
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/final.odb $(ECO_SPEF_$(1)) $$($(1)_SDC_SOURCES) \
	  flow/top_scripts/partition_views.tcl scripts/lef_pin_windows.py flow/$(1)/config.mk \
	  flow/partition.mk,$$(FLOW_SETTINGS) $$(TOP_PIN_WINDOWS))

$(addprefix $(ECO_TOP_VIEWS)/$(1),.lef _slow.lib _typical.lib _fast.lib) &: $(ECO_TOP)/stamps/views-$(1)
	@test -n "$$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(ECO_TOP_VIEWS)
	$$(foreach corner,slow typical fast,$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/$(ECO_TOP_VIEWS)/orfs \
	  OPENROAD_EXE=$$(OPENROAD_EXE) NUM_CORES=$$(FLOW_THREADS) \
	  VIEW_CORNER=$$(corner) VIEW_DIR=$$(CURDIR)/$(ECO_TOP_VIEWS) \
	  VIEW_ODB=$$(CURDIR)/$(ECO_BUILD)/$(1)/final.odb VIEW_SPEF=$$(CURDIR)/$(ECO_SPEF_$(1)) \
	  VIEW_SDC=$$(CURDIR)/$$($(1)_SDC) \
	  run RUN_SCRIPT=$$(CURDIR)/flow/top_scripts/partition_views.tcl \
	  RUN_LOG_NAME_STEM=$(1)_$$(corner) > /dev/null &&) true
	$$(FLOW_PYTHON) scripts/lef_pin_windows.py $(ECO_TOP_VIEWS)/$(1)_blocked.lef $$(TOP_PIN_WINDOWS) \
	  --detail $(ECO_TOP_VIEWS)/$(1)_edge.lef --out $(ECO_TOP_VIEWS)/$(1).lef
	cp $(ECO_BUILD)/$(1)/final.v $(ECO_TOP_VIEWS)/$(1).v
	cp $(ECO_SPEF_$(1)) $(ECO_TOP_VIEWS)/$(1).spef

endef

$(foreach partition,$(TOP_PARTITIONS),$(eval $(call eco_top_views,$(partition))))

# The partitions' pins and abstracts are frozen, so the base top's routing
# still meets them: its database is taken as it is, and only the GDS is
# merged again with the ECO partitions' GDS.
ECO_TOP_PARTITION_GDS := $(foreach partition,$(TOP_PARTITIONS),$(ECO_BUILD)/$(partition)/final.gds)

$(ECO_TOP)/stamps/final: $(TOP_BUILD)/stamps/final $(ECO_TOP_VIEW_FILES) flow-force
	$(call flow_stamp,$(TOP_BUILD)/final.def $(ECO_TOP_PARTITION_GDS) $(ECO_TOP_VIEW_FILES),$(TOP_SETTINGS))

final-eco-csch_top: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds

$(ECO_TOP)/final.def: $(ECO_TOP)/stamps/final $(TOP_BUILD)/final.def
	@for partition in $(TOP_PARTITIONS); do \
	  cmp -s $(ECO_TOP_VIEWS)/$$partition.lef $(TOP_VIEWS)/$$partition.lef \
	    || { echo "the ECO abstract of $$partition differs from the base one"; exit 1; }; done
	rm -rf $(ECO_TOP)/orfs && mkdir -p $(ECO_TOP) && cp -a $(TOP_BUILD)/orfs $(ECO_TOP)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/csch_top/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP)/orfs \
	  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	  TOP_VIEWS=$(CURDIR)/$(ECO_TOP_VIEWS) ADDITIONAL_GDS="$(addprefix $(CURDIR)/,$(ECO_TOP_PARTITION_GDS))" \
	  do-gds
	cp $(ECO_TOP)/orfs/results/asap7/csch_top/base/6_final.gds $(ECO_TOP)/final.gds
	cp $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(ECO_TOP)/
	cp $(TOP_BUILD)/final.def $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def
	test -s $@

# The project's own checks on the ECO revision. The ECO writes each
# partition's chains, with the new flops, in the form of the flow's report.
ECO_GATESIM_ARGS = GATESIM=$(ECO_BUILD)/gatesim \
  GATESIM_NETLIST_csch_slice=$(ECO_BUILD)/csch_slice/final.v \
  GATESIM_NETLIST_csch_grant=$(ECO_BUILD)/csch_grant/final.v \
  GATESIM_NETLIST_csch_top=$(ECO_TOP)/final.v \
  SCAN_REPORT_csch_slice=$(ECO_BUILD)/csch_slice/reports/scan_chains.rpt \
  SCAN_REPORT_csch_grant=$(ECO_BUILD)/csch_grant/reports/scan_chains.rpt

.PHONY: scan-flush-eco reset-x-eco flat-timing-eco targets-eco

scan-flush-eco:
	$(MAKE) --no-print-directory scan-flush $(ECO_GATESIM_ARGS)

reset-x-eco:
	$(MAKE) --no-print-directory reset-x $(ECO_GATESIM_ARGS)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_REVISION=_eco

targets-eco:
	python3 scripts/targets.py all --revision eco --out $(ECO_BUILD)/targets \
	  $(foreach level,$(LEVELS),--def $(level)=$(ECO_BUILD)/$(level)/final.def \
	    --signoff $(level)=$(BUILD)/signoff/$(level)_eco) \
	  $(foreach level,$(PARTITIONS),--netlist $(level)=$(ECO_BUILD)/$(level)/synth.v \
	    --view $(level)=$(ECO_TOP_VIEWS)/$(level).lef)
