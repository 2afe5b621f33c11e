# Physical flow of the top level, through detailed placement
#
# The slices and the grant partition stand in the top as fixed macros, with
# abstracts and timing models written from their latest placed databases.
# Timing at this level is therefore an estimate until routed views replace
# them. Included by flow/flow.mk, whose stamps, settings and thread count it
# shares.

TOP_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TOP_NETLIST ?= build/csch_top/synth.v
TOP_SDC ?= constraints/csch_top.func.sdc
TOP_BUILD = build/csch_top
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/csch_top/base
TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/csch_top/base
TOP_VIEWS = $(TOP_BUILD)/views
TOP_PARTITIONS = csch_slice csch_grant

TOP_VIEW_FILES = $(foreach partition,$(TOP_PARTITIONS),\
  $(addprefix $(TOP_VIEWS)/$(partition),.lef _slow.lib _typical.lib _fast.lib))
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/top_scripts/,common.tcl outline.tcl partitions.tcl \
  regions.tcl tapcell.tcl pdn.tcl power_sources.tcl fastroute.tcl layer_rc.tcl) \
  $(addprefix flow/scripts/,common.tcl scan_swap.tcl write_def.tcl)
TOP_PLACE_SCRIPTS = $(addprefix flow/top_scripts/,common.tcl pins.tcl scan_stitch.tcl \
  fence_members.tcl)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/csch_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
  SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc

# Stage database $(1) to $(TOP_BUILD)/$(2).odb and .def
define top_save
	cp $(TOP_RESULTS)/$(1).odb $(TOP_BUILD)/$(2).odb
	STAGE_DB=$(TOP_BUILD)/$(2).odb STAGE_DEF=$(TOP_BUILD)/$(2).def \
	  $(OPENROAD_EXE) -exit -no_splash flow/scripts/write_def.tcl > $(TOP_BUILD)/logs/$(2).def.log
endef

.PHONY: views-csch_top floorplan-csch_top place-csch_top check-floorplan-csch_top \
  clean-layout-csch_top
views-csch_top: $(TOP_VIEW_FILES)
floorplan-csch_top: $(TOP_BUILD)/floorplan.def
place-csch_top: $(TOP_BUILD)/placed.def $(TOP_BUILD)/reports/placed.rpt $(TOP_BUILD)/placed.png
floorplan: floorplan-csch_top
place: place-csch_top
check-floorplan: check-floorplan-csch_top

# Partition views, one corner a session from the partition's own settings
define top_views

$(TOP_BUILD)/stamps/views-$(1): flow-force
	$$(call flow_stamp,build/$(1)/placed.odb $$($(1)_RESULTS)/3_place.sdc \
	  flow/top_scripts/partition_views.tcl flow/$(1)/config.mk flow/partition.mk,$$(FLOW_SETTINGS))

$(addprefix $(TOP_VIEWS)/$(1),.lef _slow.lib _typical.lib _fast.lib) &: $(TOP_BUILD)/stamps/views-$(1)
	@test -n "$$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	$$(foreach corner,slow typical fast,$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/$(TOP_VIEWS)/orfs \
	  OPENROAD_EXE=$$(OPENROAD_EXE) NUM_CORES=$$(FLOW_THREADS) \
	  VIEW_CORNER=$$(corner) VIEW_DIR=$$(CURDIR)/$(TOP_VIEWS) \
	  VIEW_ODB=$$(CURDIR)/build/$(1)/placed.odb VIEW_SDC=$$(CURDIR)/$$($(1)_RESULTS)/3_place.sdc \
	  run RUN_SCRIPT=$$(CURDIR)/flow/top_scripts/partition_views.tcl \
	  RUN_LOG_NAME_STEM=$(1)_$$(corner) > /dev/null &&) true
	test -s $(TOP_VIEWS)/$(1).lef

endef

$(foreach partition,$(TOP_PARTITIONS),$(eval $(call top_views,$(partition))))

# Floorplan: outline, partitions, fences, taps, grid
$(TOP_BUILD)/stamps/floorplan: $(TOP_VIEW_FILES) flow-force
	$(call flow_stamp,$(TOP_NETLIST) $(TOP_SDC) $(filter-out /opt/%,$(SDC_SHARED)) \
	  flow/flow.mk flow/top.mk flow/csch_top/config.mk $(TOP_FLOORPLAN_SCRIPTS) \
	  $(TOP_VIEW_FILES),$(FLOW_SETTINGS))

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/stamps/floorplan
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(TOP_SDC)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call top_save,2_floorplan,floorplan)
	cp $(TOP_REPORTS)/2_outline.rpt $(TOP_REPORTS)/2_power_sources.toml $(TOP_BUILD)/reports/
	cat $(TOP_BUILD)/reports/2_outline.rpt

# Placement: global, pins and scan, global again, repair, detailed
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/stamps/floorplan flow-force
	$(call flow_stamp,$(TOP_BUILD)/stamps/floorplan $(TOP_PLACE_SCRIPTS),$(FLOW_SETTINGS))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/stamps/place $(TOP_BUILD)/floorplan.def
	$(TOP_ORFS) do-place
	$(call top_save,3_3_place_gp,global_place)
	$(call top_save,3_4_place_resized,resized)
	$(call top_save,3_5_place_dp,placed)
	cp $(TOP_REPORTS)/3_scan_chains.rpt $(TOP_BUILD)/reports/

$(TOP_BUILD)/reports/placed.rpt: $(TOP_BUILD)/placed.def flow/top_scripts/top_report.tcl
	REPORT_FILE=$(CURDIR)/$@ $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top_scripts/top_report.tcl \
	  RUN_LOG_NAME_STEM=top_report > /dev/null
	cat $@

# The router draws no pictures, so OpenROAD's viewer renders the DEF.
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/top_scripts/picture.tcl
	PICTURE_DEF=$(CURDIR)/$< PICTURE_FILE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  $(TOP_ORFS) run OPENROAD_EXE=$(FLOW_VIEWER) RUN_SCRIPT=$(CURDIR)/flow/top_scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture > /dev/null
	test -s $@

check-floorplan-csch_top: $(TOP_BUILD)/placed.def $(TOP_VIEW_FILES)
	$(FLOW_PYTHON) scripts/check_floorplan_top.py --def $(TOP_BUILD)/placed.def \
	  $(foreach lef,$(TOP_PARTITIONS:%=$(TOP_VIEWS)/%.lef) $(CELL_LEFS),--lef $(lef))

clean-layout-csch_top:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/stamps $(TOP_BUILD)/reports $(TOP_BUILD)/logs \
	  $(TOP_VIEWS) $(addprefix $(TOP_BUILD)/,$(addsuffix .*,floorplan global_place resized placed))

.DEFAULT_GOAL := $(TOP_DEFAULT_GOAL)
