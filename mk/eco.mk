# ECO revision: the frozen base design with the functional changes in
# eco/series. The patches are applied to a copy of the sources, and each
# partition's change is made by a script on its routed base database.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SERIES := $(shell cat eco/series)
ECO_PATCHES := $(addprefix eco/,$(ECO_SERIES))
ECO_TREE := rtl tb doc model models designs design.json constraints
ECO_TREE_FILES := $(sort $(filter-out doc/images/%,$(shell find $(ECO_TREE) -type f)))

.PHONY: eco-src equiv-eco final-eco eco-patch-selftest bench-eco sim-eco $(addprefix synth-eco-,$(LEVELS)) $(addprefix equiv-eco-,$(LEVELS))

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

# The patched RTL is made with the copy, and synthesis runs again only when
# its content or a setting changes, not when the copy is made again.
$(sort $(foreach level,$(LEVELS),$(ECO_RTL_$(level)))): $(ECO_SRC)/stamp ;

define eco_synth

$(ECO_BUILD)/synth/$(1)/synth.key: $(ECO_SRC)/stamp
$$(eval $$(call stage_key,$(ECO_BUILD)/synth/$(1)/synth.key,\
  $(ECO_RTL_$(1)) $(SDC_$(1)_func) $(SDC_HELPER) $(SYNTH_LIBS) tools/synth.tcl,\
  $(SYNTH_VERSION) $(DONT_USE) $(BLACKBOXES_$(1)) $$(ECO_SERIES)))

synth-eco-$(1): $(ECO_BUILD)/$(1)/synth.v

$(ECO_BUILD)/$(1)/synth.v: RTL_$(1) = $(ECO_RTL_$(1))
$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/synth/$(1)/synth.key | $(ECO_SRC)/stamp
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

# ECO layouts: the patch is computed from the base's routed netlist and the
# synthesis of the patched RTL, then applied by the router to the routed
# base database, in a flow folder of its own.
ECO_KIT_CELLS = $(filter-out %/dff.v,$(wildcard $(KIT)/verilog/stdcell/*.v))
ECO_CELL_PINS = $(KIT_MODELS) $(ECO_KIT_CELLS)
ECO_LIBERTY = $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(CELL_LIBS))
ECO_TAG_csch_slice := throttle
ECO_TAG_csch_grant := plane_disable
# Rewired base nets of an earlier throttle patch sat deep in the compute
# stage, and the logic copied after them missed setup by 411 ps, so the
# slice's cones are copied whole.
ECO_PATCH_ARGS_csch_slice := --no-rectify
# The grant partition's base folded the plane tournament around constant
# enables, so the gate between the stored order and the tournament is
# written first, and the search keeps the base tournament. Close matches
# rewired the grant's plane logic net by net, at 17 times the cells.
ECO_PREPATCH_csch_grant := scripts/eco_grant_order.py
ECO_PATCH_ARGS_csch_grant := --prepatch $(ECO_PREPATCH_csch_grant) --no-close-matches
# The limit on added cells; a trial run may raise ECO_MAX_CELLS to carry a
# larger patch through, and its report still holds it to the limit.
ECO_LIMIT_ADDED := 300
ECO_MAX_CELLS := $(ECO_LIMIT_ADDED)
# Input ports that the patch makes read get this buffer, as the base's ports
# have. The grant partition's new ports feed registers straight away, and a
# plain buffer left them 27 ps short of hold at FF, so there the buffer is a
# delay cell, which also holds the port.
ECO_PORT_BUFFER := BUFx2_ASAP7_75t_R
ECO_PORT_BUFFER_csch_grant := HB4xp67_ASAP7_75t_R
ECO_SCRIPTS = flow/eco/apply.tcl flow/eco/common.tcl flow/eco/timing.tcl
# Settings of the ECO layout of a level (flow/eco/apply.tcl). They stand here
# and not in the level's flow configuration, which keys the base layout.
# The grant partition's new gates lie between the configuration registers
# at its south edge and the order array and lane 1 far north of them.
# Placed at the mean of their pins, they sat by their widest nets, and weak
# base drivers then needed 64 slew buffers; placed by nets, at the base
# drivers, and sized up where their own output runs far, they need few.
# Spare cells within 20 um make gates of their kind. New flops join clock
# leaves with 8 ps of hold and no port register, three at most on a leaf:
# leaves lost hold at ten scan inputs when two of them took sixteen new
# flops, and leaves far from some new flops slewed their clock pins 72 to
# 76 ps against 60 at TT, so beyond 20 um the nearest leaf without a port
# register takes the flop. The base repairs hold to 10 ps, so few leaves
# keep more than 8. The ECO's hold repair aims at 3 ps, as the slice's does.
# On release 1.1's slice, the throttle ended at +1.7 ps of setup at SS in
# the ECO's own extraction and +1.3 ps in the kit's, where release 1.0.1's
# ECO read +9.9 ps in the same check (runs/eco.rst): the ECO's setup repair
# aims at 10 ps there.
# Clock nets that take no new flop keep their wire: they are held for the
# ECO's routes and every signal net stays free. Left free, the router moved
# two gated clock nets of the slice beside its new cells. A held net loses
# its non-default rule in the router, so obstructions over the held trunk
# keep the rule's double spacing on M4 to M7; on M1 to M3 they would cover
# pins, and the base route itself keeps the plain spacing there in places.
ECO_HELD_CLOCKS := ECO_HOLD_WIRES=clock ECO_HOLD_PASSES=4
# A new flop takes the scan enable net with the most slew in hand within
# 20 um, and the enable pins keep 10% of the cells' 320 ps slew limit in
# hand, for the ECO's extraction against sign-off's.
ECO_ENABLE_SLEW := ECO_ENABLE_RADIUS=20 ECO_ENABLE_SLEW_LIMIT=320 ECO_ENABLE_SLEW_MARGIN=10
ECO_LAYOUT_SETTINGS_csch_slice := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=3 $(ECO_HELD_CLOCKS) $(ECO_ENABLE_SLEW) \
  ECO_HOLD_RULE_LAYERS="M4 M5 M6 M7"
ECO_LAYOUT_SETTINGS_csch_grant := ECO_PLACEMENT=nets ECO_STRONG_SPAN=20 ECO_SPARE_RADIUS=20 \
  ECO_HOLD_MARGIN=3 ECO_LEAF_HOLD_PS=8 ECO_FLOPS_PER_LEAF=3 ECO_LEAF_RADIUS=20 \
  ECO_LEAF_PORTS_ASIDE="core_clk core_rst_n scan_en" \
  $(ECO_ENABLE_SLEW)
# make final-eco-csch_grant ECO_HELD=1 builds the grant partition's ECO with
# every wire held instead (runs/eco.rst, Release 1.2), a trial that no
# release ships. On release 1.5's base it reroutes 997 nets but adds or
# resizes 331 cells, over the 300 allowed, and rewires 5 clock nets that
# take no new flop, so its eco.rpt fails (runs/eco.rst, On release 1.5's
# bases).
# The grant partition holds its clock nets as the slice does, and every
# held clock net, not only the trunk, keeps twice the plain spacing on M3
# to M7, since new wires packed beside the gated clock nets raised their
# capacitance. On release 1.4's base the spaced clock nets carried 63 fF
# less than in the ECO that held nothing (runs/eco.rst). On the slice the
# same spacing rerouted 2,777 nets and cost setup, so the slice keeps only
# the trunk's rule.
ECO_HELD ?=
ifneq ($(ECO_HELD),)
ECO_LAYOUT_SETTINGS_csch_grant += ECO_HOLD_WIRES=1 ECO_HOLD_FREE_LAYERS="M1 M2" ECO_HOLD_PASSES=12 \
  ECO_LAYER_ADJUSTMENT=0.5 ECO_SETUP_MARGIN=20
else
ECO_LAYOUT_SETTINGS_csch_grant += $(ECO_HELD_CLOCKS) ECO_HOLD_RULE_LAYERS="M3 M4 M5 M6 M7" ECO_HOLD_SPACE_ALL=1
endif
ECO_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

define eco_layout

$(1)_ECO_DIR = $(ECO_BUILD)/$(1)
$(1)_ECO_RESULTS = $(ECO_BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_ECO_LOGS = $(ECO_BUILD)/$(1)/orfs/logs/asap7/$(1)/base
$(1)_ECO_ORFS = $$(MAKE) --no-print-directory -j1 -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(CURDIR)/$(ECO_BUILD)/$(1)/orfs \
  SYNTH_NETLIST_FILES=$$(abspath $(ECO_BUILD)/$(1)/synth.v) \
  SDC_FILE=$$(abspath $$($(1)_SDC)) \
  OPENROAD_EXE=$$(OPENROAD_EXE) \
  NUM_CORES=$$(FLOW_THREADS) \
  DONT_USE_CELLS="$$(FLOW_DONT_USE)"

.PHONY: patch-eco-$(1) final-eco-$(1) check-eco-$(1)
patch-eco-$(1): $(ECO_BUILD)/$(1)/patch.tcl
final-eco-$(1): $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.gds $(ECO_BUILD)/$(1)/reports/eco.rpt

$(ECO_BUILD)/$(1)/stamps/patch: $(ECO_BUILD)/$(1)/synth.v build/$(1)/final.v flow-force
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/synth.v build/$(1)/final.v scripts/eco_patch.py scripts/netlist.py \
	  tools/pair_check.sh scripts/drop_ports.py $(ECO_PREPATCH_$(1)) $(ECO_CELL_PINS) $(ECO_LIBERTY),$(ECO_TAG_$(1)) $(ECO_MAX_CELLS) $(ECO_PATCH_ARGS_$(1)))

# Signatures can agree by chance, so the patched netlist is checked
# register by register against the synthesis, and the points that still
# differ get whole copies of their cones in the next round.
$(ECO_BUILD)/$(1)/patch.tcl: $(ECO_BUILD)/$(1)/stamps/patch
	@mkdir -p $$(@D)/reports $$(@D)/pair
	@rm -f $$(@D)/pair/strict.txt && touch $$(@D)/pair/strict.txt
	@for round in 1 2 3; do \
	  echo "patch of $(1), round $$$$round"; \
	  $(ECO_PYTHON) scripts/eco_patch.py --top $(1) --base build/$(1)/final.v --new $(ECO_BUILD)/$(1)/synth.v \
	    --cells $(ECO_CELL_PINS) --liberty $(ECO_LIBERTY) --tag $(ECO_TAG_$(1)) --max-cells $(ECO_MAX_CELLS) \
	    $(ECO_PATCH_ARGS_$(1)) --strict-points $$(@D)/pair/strict.txt --write-netlist $$(@D)/pair/patched.v \
	    --out $$@.new --summary $$(@D)/reports/patch.txt || exit 1; \
	  status=0; \
	  $$(call pair_cmd,$(1),$(ECO_BUILD)/$(1)/synth.v,$$(@D)/pair/patched.v,$$(@D)/pair/round$$$$round) || status=$$$$?; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; exit 0; fi; \
	  if [ $$$$status -ne 1 ]; then echo "the formal check of the patch gave no answer"; exit 1; fi; \
	  cat $$(@D)/pair/round$$$$round/points.txt >> $$(@D)/pair/strict.txt; \
	done; \
	echo "the patch of $(1) still differs from its synthesis after three rounds"; exit 1

$(ECO_BUILD)/$(1)/stamps/layout: $(ECO_BUILD)/$(1)/patch.tcl build/$(1)/final.def flow-force
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/patch.tcl build/$(1)/final.odb $$($(1)_RESULTS)/6_final.spef \
	  $$($(1)_SDC_SOURCES) $(SCAN_REPORT_$(1)) $(ECO_SCRIPTS) flow/scripts/write_def.tcl \
	  flow/partition.mk flow/$(1)/config.mk,$$(FLOW_SETTINGS) $(or $(ECO_PORT_BUFFER_$(1)),$(ECO_PORT_BUFFER)) \
	  $$(ECO_LAYOUT_SETTINGS_$(1)))

# The stock final step extracts the patched layout and writes its DEF,
# netlist, SPEF and GDS, as in the base flow.
$(ECO_BUILD)/$(1)/final.def: $(ECO_BUILD)/$(1)/stamps/layout $(ECO_BUILD)/$(1)/patch.tcl
	rm -rf $(ECO_BUILD)/$(1)/orfs && mkdir -p $$($(1)_ECO_RESULTS) $(ECO_BUILD)/$(1)/reports
	cp build/$(1)/final.odb $$($(1)_ECO_RESULTS)/base.odb
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/base.sdc
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_ECO_RESULTS)/5_route.sdc
	ECO_PATCH=$$(CURDIR)/$(ECO_BUILD)/$(1)/patch.tcl ECO_PORT_BUFFER=$(or $(ECO_PORT_BUFFER_$(1)),$(ECO_PORT_BUFFER)) \
	  ECO_BASE_SPEF=$$(CURDIR)/$$($(1)_RESULTS)/6_final.spef $$(ECO_LAYOUT_SETTINGS_$(1)) \
	  ECO_BASE_SCAN_REPORT=$$(CURDIR)/$(SCAN_REPORT_$(1)) \
	  ECO_SCAN_REPORT=$$(CURDIR)/$(ECO_BUILD)/$(1)/reports/scan_chains.rpt \
	  $$($(1)_ECO_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=eco_apply > /dev/null
	test -s $$($(1)_ECO_RESULTS)/5_route.odb
	grep -E '^ECO' $$($(1)_ECO_LOGS)/eco_apply.log
	$$($(1)_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $$($(1)_ECO_RESULTS)/6_final.odb $(ECO_BUILD)/$(1)/final.odb
	STAGE_DB=$(ECO_BUILD)/$(1)/final.odb STAGE_DEF=$(ECO_BUILD)/$(1)/final.def \
	  $$(OPENROAD_EXE) -exit -no_splash flow/scripts/write_def.tcl
	cp $$($(1)_ECO_RESULTS)/6_final.v $(ECO_BUILD)/$(1)/final.v

$(ECO_BUILD)/$(1)/final.v: $(ECO_BUILD)/$(1)/final.def
	test -s $$@

# OpenROAD's extraction of the ECO layout with the kit's rules, as sign-off
# extracts it, for the hand-off views
$(ECO_BUILD)/$(1)/final.spef: $(ECO_BUILD)/$(1)/final.def $$(FLOW_EXTRACT_SCRIPTS)
	EXTRACT_DEF=$$(CURDIR)/$$< EXTRACT_SPEF=$$(CURDIR)/$$@ $$($(1)_ECO_ORFS) run OPENROAD_EXE=$$(FLOW_EXTRACTOR) \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/kit_extract.tcl RUN_LOG_NAME_STEM=kit_extract > /dev/null
	test -s $$@

$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.def scripts/gds_stamp.py
	python3 scripts/gds_stamp.py $$($(1)_ECO_RESULTS)/6_final.gds $$@

$(ECO_BUILD)/$(1)/reports/eco.rpt: $(ECO_BUILD)/$(1)/final.def scripts/eco_report.py flow/eco/timing.tcl
	ECO_PATCH=$$(CURDIR)/$(ECO_BUILD)/$(1)/patch.tcl ECO_STAGE=base \
	  ECO_SPEF=$$(CURDIR)/$$($(1)_RESULTS)/6_final.spef \
	  ECO_SLACK=$$(CURDIR)/$(ECO_BUILD)/$(1)/reports/setup_before.txt \
	  $$($(1)_ECO_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=eco_timing_base > /dev/null
	ECO_PATCH=$$(CURDIR)/$(ECO_BUILD)/$(1)/patch.tcl ECO_STAGE=6_final \
	  ECO_SPEF=$$(CURDIR)/$$($(1)_ECO_RESULTS)/6_final.spef \
	  ECO_SLACK=$$(CURDIR)/$(ECO_BUILD)/$(1)/reports/setup_after.txt \
	  $$($(1)_ECO_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=eco_timing > /dev/null
	$(ECO_PYTHON) scripts/eco_report.py --level $(1) --base build/$(1)/final.def --eco $(ECO_BUILD)/$(1)/final.def \
	  --patch $(ECO_BUILD)/$(1)/reports/patch.txt --apply-log $$($(1)_ECO_LOGS)/eco_apply.log \
	  --before $(ECO_BUILD)/$(1)/reports/setup_before.txt --after $(ECO_BUILD)/$(1)/reports/setup_after.txt \
	  --max-added $(ECO_LIMIT_ADDED) --max-moved $(ECO_MAX_MOVED_$(1)) --out $$@.new || [ $$$$? -eq 1 ]
	mv $$@.new $$@
	cat $$@

check-eco-$(1): $(ECO_BUILD)/$(1)/reports/eco.rpt
	grep -q '^ECO REPORT PASS' $$<

# Equivalence of the ECO layout's netlist with the patched RTL
$$(eval $$(call stage_key,$(ECO_BUILD)/equiv/$(1)/equiv.key,\
  $(ECO_BUILD)/$(1)/final.v $(ECO_SRC)/stamp $(SYNTH_LIBS) tools/equiv.sh scripts/drop_ports.py,\
  $(SYNTH_VERSION) $(EQUIV_VERSION) $(CLOCKS_$(1)) $(SCAN_HELD) $(EQUIV_BUDGET_S) $$(ECO_SERIES)))

# The netlist comes from the layout's final step, which must end first.
$(ECO_BUILD)/equiv/$(1)/equiv.key: $(ECO_BUILD)/$(1)/final.def

equiv-eco-$(1): $(ECO_BUILD)/equiv/$(1)/equiv.pass

$(ECO_BUILD)/equiv/$(1)/equiv.pass: RTL_$(1) = $(ECO_RTL_$(1))
$(ECO_BUILD)/equiv/$(1)/equiv.pass: $(ECO_BUILD)/equiv/$(1)/equiv.key $(ECO_SRC)/stamp
	@echo "equivalence of $(ECO_BUILD)/$(1)/final.v with the patched RTL, in $$(@D)"
	@$$(call equiv_cmd,$(1),$(ECO_BUILD)/$(1)/final.v,$$(@D))
	@cp $$(@D)/eqcheck.pass $$@

endef

# 1% of the base layouts' placed cells, as in the sign-off configurations;
# the report fails if a limit here is over 1% of its base
ECO_MAX_MOVED_csch_slice := 210
ECO_MAX_MOVED_csch_grant := 136

$(foreach level,$(PARTITIONS),$(eval $(call eco_layout,$(level))))

final-eco: $(addprefix final-eco-,$(PARTITIONS))
equiv-eco: $(addprefix equiv-eco-,$(PARTITIONS))

# Self-test of the patch: a patched netlist that lacks one of the base's
# registers must fail, and for that reason.
ECO_SELFTEST = $(ECO_BUILD)/selftest
ECO_SELFTEST_LEVEL := csch_slice
ECO_SELFTEST_REGISTER := u_admission.update_eligible

eco-patch-selftest: $(ECO_BUILD)/$(ECO_SELFTEST_LEVEL)/synth.v
	@mkdir -p $(ECO_SELFTEST)
	@cd scripts && $(ECO_PYTHON) -c 'import re, sys, netlist; text = open(sys.argv[1]).read(); \
	  start = [match.start() for match in re.finditer(r"^[ \t]*\S+[ \t]+\\%s\$$\S*\s*\(" % re.escape(sys.argv[2]), text, re.M)]; \
	  assert len(start) == 1, "register %s not found once" % sys.argv[2]; \
	  end = text.index(");", start[0]) + 2; \
	  open(sys.argv[3], "w").write(text[:start[0]] + text[end:])' \
	  $(CURDIR)/$(ECO_BUILD)/$(ECO_SELFTEST_LEVEL)/synth.v $(ECO_SELFTEST_REGISTER) $(CURDIR)/$(ECO_SELFTEST)/missing.v
	@echo "self-test: the patched netlist of $(ECO_SELFTEST_LEVEL) without $(ECO_SELFTEST_REGISTER)"
	@if $(ECO_PYTHON) scripts/eco_patch.py --top $(ECO_SELFTEST_LEVEL) --base build/$(ECO_SELFTEST_LEVEL)/final.v \
	  --new $(ECO_SELFTEST)/missing.v --cells $(ECO_CELL_PINS) --liberty $(ECO_LIBERTY) \
	  --out $(ECO_SELFTEST)/patch.tcl --summary $(ECO_SELFTEST)/patch.txt > $(ECO_SELFTEST)/patch.log; then \
	  echo "self-test: the patch passed a netlist that lacks a register"; exit 1; fi
	@cat $(ECO_SELFTEST)/patch.log
	@grep -q "^ECO PATCH FAIL: 1 registers of the layout are missing from the patched netlist: $(ECO_SELFTEST_REGISTER)$$" \
	  $(ECO_SELFTEST)/patch.log || { echo "self-test: the patch failed, but not on the missing register"; exit 1; }
	@echo "ECO PATCH SELFTEST PASS: a missing register was caught"

# The top of the ECO revision: the base top's layout, unchanged, with the ECO
# partitions' views and GDS. Its own netlist is the base one.
ECO_TOP := $(ECO_BUILD)/csch_top
ECO_TOP_VIEWS := $(ECO_TOP)/views
ECO_TOP_VIEW_FILES := $(foreach partition,$(TOP_PARTITIONS),\
  $(addprefix $(ECO_TOP_VIEWS)/$(partition),.lef _slow.lib _typical.lib _fast.lib))
# The kit's extraction of each ECO partition, as for the base top's views
$(foreach partition,$(TOP_PARTITIONS),$(eval ECO_SPEF_$(partition) ?= $(ECO_BUILD)/$(partition)/final.spef))

.PHONY: views-eco-csch_top final-eco-csch_top

views-eco-csch_top: $(ECO_TOP_VIEW_FILES)

define eco_top_views

$(ECO_TOP)/stamps/views-$(1): $(ECO_BUILD)/$(1)/final.def $(ECO_SPEF_$(1)) flow-force
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/final.odb $(ECO_SPEF_$(1)) $$($(1)_SDC_SOURCES) \
	  flow/top_scripts/partition_views.tcl scripts/lef_pin_windows.py flow/$(1)/config.mk \
	  flow/partition.mk,$$(FLOW_SETTINGS) $$(TOP_PIN_WINDOWS))

$(addprefix $(ECO_TOP_VIEWS)/$(1),.lef _slow.lib _typical.lib _fast.lib) &: $(ECO_TOP)/stamps/views-$(1)
	@test -n "$$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(ECO_TOP_VIEWS)
	$$(foreach corner,slow typical fast,$$(MAKE) --no-print-directory -j1 -f $$(FLOW_HOME)/Makefile \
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

$(ECO_TOP)/stamps/final: $(TOP_BUILD)/stamps/final $(ECO_TOP_VIEW_FILES) $(ECO_TOP_PARTITION_GDS) flow-force
	$(call flow_stamp,$(TOP_BUILD)/final.def $(ECO_TOP_PARTITION_GDS) $(ECO_TOP_VIEW_FILES),$(TOP_SETTINGS))

final-eco-csch_top: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds

$(ECO_TOP)/final.def: $(ECO_TOP)/stamps/final $(TOP_BUILD)/final.def scripts/eco_abstract_check.py
	@for partition in $(TOP_PARTITIONS); do \
	  python3 scripts/eco_abstract_check.py $(TOP_VIEWS)/$$partition.lef $(ECO_TOP_VIEWS)/$$partition.lef || exit 1; done
	rm -rf $(ECO_TOP)/orfs && mkdir -p $(ECO_TOP) && cp -a $(TOP_BUILD)/orfs $(ECO_TOP)/orfs
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/csch_top/config.mk WORK_HOME=$(CURDIR)/$(ECO_TOP)/orfs \
	  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	  TOP_VIEWS=$(CURDIR)/$(ECO_TOP_VIEWS) ADDITIONAL_GDS="$(addprefix $(CURDIR)/,$(ECO_TOP_PARTITION_GDS))" \
	  do-gds
	python3 scripts/gds_stamp.py $(ECO_TOP)/orfs/results/asap7/csch_top/base/6_final.gds $(ECO_TOP)/final.gds
	cp $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(ECO_TOP)/
	cp $(TOP_BUILD)/final.def $@

$(ECO_TOP)/final.gds $(ECO_TOP)/final.v: $(ECO_TOP)/final.def
	test -s $@

# The ECO top's layout is the base top's, and so is its extraction
$(ECO_TOP)/final.spef: $(ECO_TOP)/final.def $(TOP_BUILD)/final.spef
	cp $(TOP_BUILD)/final.spef $@

# The ECO top's layout and netlist are the base top's, byte for byte: sign-off
# reads the base top's DEF itself, and the project's own checks on the ECO
# revision read the copies in $(ECO_TOP). This holds the copies equal to the
# base top's; its self-test changes one placement in a copy and must fail.
ECO_TOP_FROZEN_FILES := final.def final.v
ECO_TOP_FROZEN_DIR ?= $(ECO_TOP)

.PHONY: check-eco-top-frozen check-eco-top-frozen-selftest
check-eco-top-frozen:
	@for file in $(ECO_TOP_FROZEN_FILES); do \
	  test -s $(TOP_BUILD)/$$file || { echo "ECO TOP FROZEN FAIL: $(TOP_BUILD)/$$file is missing"; exit 1; }; \
	  cmp -s $(TOP_BUILD)/$$file $(ECO_TOP_FROZEN_DIR)/$$file || \
	    { echo "ECO TOP FROZEN FAIL: $(ECO_TOP_FROZEN_DIR)/$$file is not the base top's"; exit 1; }; done
	@echo "ECO TOP FROZEN PASS: $(ECO_TOP_FROZEN_FILES) of $(ECO_TOP_FROZEN_DIR) equal the base top's"

check-eco-top-frozen-selftest:
	@rm -rf $(ECO_BUILD)/frozen-selftest && mkdir -p $(ECO_BUILD)/frozen-selftest
	@cp $(ECO_TOP)/final.v $(ECO_BUILD)/frozen-selftest/
	@sed -E '0,/ PLACED \( [0-9]+ /s// PLACED ( 7 /' $(ECO_TOP)/final.def > $(ECO_BUILD)/frozen-selftest/final.def
	@! cmp -s $(ECO_TOP)/final.def $(ECO_BUILD)/frozen-selftest/final.def || { echo "ECO TOP FROZEN SELFTEST FAIL: the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-eco-top-frozen ECO_TOP_FROZEN_DIR=$(ECO_BUILD)/frozen-selftest; then \
	  echo "ECO TOP FROZEN SELFTEST FAIL: a moved cell passed"; exit 1; fi
	@echo "ECO TOP FROZEN SELFTEST PASS: a moved cell was caught"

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

# The ECO layouts start from the base's placement, so the starting
# utilization is read from the base's netlists; the ECO synthesis serves
# only equivalence.
targets-eco:
	python3 scripts/targets.py all --revision eco --out $(ECO_BUILD)/targets \
	  $(foreach level,$(LEVELS),--def $(level)=$(ECO_BUILD)/$(level)/final.def \
	    --signoff $(level)=$(BUILD)/signoff/$(level)_eco) \
	  $(foreach level,$(PARTITIONS),--netlist $(level)=$(NETLIST_$(level)) \
	    --view $(level)=$(ECO_TOP_VIEWS)/$(level).lef)

# Pictures of the ECO partitions with their added, resized and moved cells
# marked, for the documents
ECO_PICTURE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef

.PHONY: pictures-eco
pictures-eco: $(foreach level,$(PARTITIONS),doc/images/$(level)_eco.png)

define eco_picture

$(ECO_BUILD)/$(1)/eco.png: $(BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.def scripts/eco_picture.py
	$(ECO_PYTHON) scripts/eco_picture.py --base $(BUILD)/$(1)/final.def --eco $(ECO_BUILD)/$(1)/final.def \
	  $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --out $$@
	test -s $$@

doc/images/$(1)_eco.png: $(ECO_BUILD)/$(1)/eco.png
	@mkdir -p $$(@D)
	convert $$< -resize 900x900 -strip $$@

endef

$(foreach level,$(PARTITIONS),$(eval $(call eco_picture,$(level))))
