# Physical flow of the hardened partitions

FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

FLOW_LEVELS = csch_slice csch_grant
FLOW_THREADS = 4
FLOW_VIEWER ?= openroad
FLOW_EXTRACTOR ?= openroad
FLOW_PYTHON ?= python3

# The platform's own list is replaced, so it is repeated here. DFFHQx4 and
# DFFLQx4 have no scan twin; the scan flops themselves stay free for sizing.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# The constraints source their shared part from their own folder, so the
# flow reads them in place rather than from a copy.
FLOW_SHARED_SDC = $(filter-out %.func.sdc %.shift.sdc,$(wildcard constraints/*.sdc))

FLOW_FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,common.tcl core_size.tcl scan_swap.tcl \
  macro_place.tcl tapcell.tcl pdn.tcl supply_pins.tcl write_def.tcl)
FLOW_PLACE_SCRIPTS = $(addprefix flow/scripts/,common.tcl io_pins.tcl scan_stitch.tcl \
  spares.tcl eco_room.tcl write_def.tcl)
FLOW_CTS_SCRIPTS = $(addprefix flow/scripts/,cts_prepare.tcl cts_repair.tcl repair_aims.tcl write_def.tcl)
FLOW_REPORT_SCRIPTS = $(addprefix flow/scripts/,common.tcl stage_report.tcl)
FLOW_EXTRACT_SCRIPTS = flow/scripts/kit_extract.tcl flow/scripts/extract.tcl
# The grant partition mends hold once more on the routed layout
FLOW_ROUTE_SCRIPTS_csch_grant = flow/scripts/route_hold.tcl flow/scripts/repair_aims.tcl $(FLOW_EXTRACT_SCRIPTS)
FLOW_SETTINGS = $(FLOW_HOME) $(OPENROAD_EXE) $(FLOW_THREADS) $(FLOW_DONT_USE) \
  $(if $(OPENROAD_EXE),$(shell $(OPENROAD_EXE) -version 2>/dev/null | tail -1))

# Stage stamps: the hash of a stage's input files $(1) and settings $(2).
# A stamp is rewritten only when that changes, so a stage runs again when
# the content of its inputs changes, not their dates.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Copies stage database $(2) of level $(1) to build/$(1)/$(3).odb and writes
# its DEF, for the tools that can't read the router's database.
flow_save = cp $($(1)_RESULTS)/$(2).odb build/$(1)/$(3).odb && \
  STAGE_DB=build/$(1)/$(3).odb STAGE_DEF=build/$(1)/$(3).def \
  $(OPENROAD_EXE) -exit -no_splash flow/scripts/write_def.tcl

define flow_level

$(1)_NETLIST ?= build/$(1)/synth.v
$(1)_SDC ?= constraints/$(1).func.sdc
$(1)_SDC_SOURCES = $$($(1)_SDC) $$(FLOW_SHARED_SDC)
$(1)_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base
$(1)_LOGS = build/$(1)/orfs/logs/asap7/$(1)/base
# The stock flow's steps named on one command line have no order among
# them, so under make -j they ran side by side (fill started before
# detailed routing had written its database). Every call of the stock flow
# runs them one at a time, with -j1, whatever the outer make's -j.
$(1)_ORFS = $$(MAKE) --no-print-directory -j1 -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$$(CURDIR)/build/$(1)/orfs \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) \
  SDC_FILE=$$(abspath $$($(1)_SDC)) \
  OPENROAD_EXE=$$(OPENROAD_EXE) \
  NUM_CORES=$$(FLOW_THREADS) \
  DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
  $$(FLOW_ORFS_ARGS_$(1)) \
  -o $$(CURDIR)/$$($(1)_RESULTS)/1_2_yosys.v \
  -o $$(CURDIR)/$$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
.PHONY: check-floorplan-$(1) early-$(1) clean-layout-$(1)
floorplan-$(1): build/$(1)/floorplan.def
place-$(1): build/$(1)/placed.def build/$(1)/reports/placed.rpt build/$(1)/placed.png
cts-$(1): build/$(1)/cts.def build/$(1)/reports/cts.rpt
grt-$(1): build/$(1)/grt.def build/$(1)/reports/grt.rpt
route-$(1): build/$(1)/routed.def
final-$(1): build/$(1)/final.def build/$(1)/final.gds build/$(1)/final.spef build/$(1)/reports/final.rpt \
  build/$(1)/final.png

build/$(1)/stamps/floorplan: $$($(1)_NETLIST) $$($(1)_SDC_SOURCES) flow-force
	$$(call flow_stamp,$$($(1)_NETLIST) $$($(1)_SDC_SOURCES) flow/partition.mk \
	  flow/$(1)/config.mk $$(FLOW_FLOORPLAN_SCRIPTS),$$(FLOW_SETTINGS) $$($(1)_ORFS))

build/$(1)/stamps/place: build/$(1)/stamps/floorplan flow-force
	$$(call flow_stamp,build/$(1)/stamps/floorplan $$(FLOW_PLACE_SCRIPTS),$$(FLOW_SETTINGS))

build/$(1)/stamps/cts: build/$(1)/stamps/place flow-force
	$$(call flow_stamp,build/$(1)/stamps/place $$(FLOW_CTS_SCRIPTS),$$(FLOW_SETTINGS))

build/$(1)/stamps/grt: build/$(1)/stamps/cts flow-force
	$$(call flow_stamp,build/$(1)/stamps/cts flow/scripts/grt_repair.tcl flow/scripts/repair_aims.tcl \
	  flow/scripts/write_def.tcl,$$(FLOW_SETTINGS))

build/$(1)/stamps/route: build/$(1)/stamps/grt flow-force
	$$(call flow_stamp,build/$(1)/stamps/grt flow/scripts/write_def.tcl $$(FLOW_ROUTE_SCRIPTS_$(1)),$$(FLOW_SETTINGS))

build/$(1)/stamps/final: build/$(1)/stamps/route flow-force
	$$(call flow_stamp,build/$(1)/stamps/route flow/scripts/write_def.tcl,$$(FLOW_SETTINGS))

build/$(1)/floorplan.def: build/$(1)/stamps/floorplan
	@test -n "$$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set"; exit 1; }
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $$(abspath $$($(1)_SDC))" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	@if grep -E 'STA-[0-9]+\].*not found' $$($(1)_LOGS)/1_synth.log; then \
	  echo "$$($(1)_SDC) names objects that $(1) lacks"; exit 1; fi
	$$($(1)_ORFS) do-floorplan
	$$(call flow_save,$(1),2_floorplan,floorplan)

build/$(1)/placed.def: build/$(1)/stamps/place build/$(1)/floorplan.def
	$$($(1)_ORFS) do-place
	$$(call flow_save,$(1),3_3_place_gp,global_place)
	$$(call flow_save,$(1),3_4_place_resized,resized)
	$$(call flow_save,$(1),3_place,placed)

build/$(1)/reports/placed.rpt: build/$(1)/placed.def flow/scripts/placed_report.tcl
	mkdir -p $$(@D)
	REPORT_FILE=$$(CURDIR)/$$@ $$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/placed_report.tcl \
	  RUN_LOG_NAME_STEM=placed_report > /dev/null
	cat $$@

build/$(1)/cts.def: build/$(1)/stamps/cts build/$(1)/placed.def
	$$($(1)_ORFS) do-cts
	$$(call flow_save,$(1),4_cts,cts)

build/$(1)/grt.def: build/$(1)/stamps/grt build/$(1)/cts.def
	$$($(1)_ORFS) do-5_1_grt
	$$(call flow_save,$(1),5_1_grt,grt)

build/$(1)/routed.def: build/$(1)/stamps/route build/$(1)/grt.def
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call flow_save,$(1),5_2_route,routed)
	$$(call flow_save,$(1),5_route,filled)

# The stock final step extracts the layout and writes the DEF, netlist and
# SPEF; the GDS is streamed from that DEF, where the layout's LEF paths hold.
build/$(1)/final.def: build/$(1)/stamps/final build/$(1)/routed.def
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$$(call flow_save,$(1),6_final,final)
	cp $$($(1)_RESULTS)/6_final.v build/$(1)/final.v

build/$(1)/final.v: build/$(1)/final.def
	test -s $$@

build/$(1)/final.gds: build/$(1)/final.def scripts/gds_stamp.py
	python3 scripts/gds_stamp.py $$($(1)_RESULTS)/6_final.gds $$@

# The kit's extraction of the final layout, as sign-off extracts it. The
# router's own reads 14% more capacitance and 2% less resistance.
build/$(1)/final.spef: build/$(1)/final.def $$(FLOW_EXTRACT_SCRIPTS)
	EXTRACT_DEF=$$(CURDIR)/$$< EXTRACT_SPEF=$$(CURDIR)/$$@ $$($(1)_ORFS) run OPENROAD_EXE=$$(FLOW_EXTRACTOR) \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/kit_extract.tcl RUN_LOG_NAME_STEM=kit_extract > /dev/null
	test -s $$@

# The final report, one session a corner, slow first
build/$(1)/reports/final.rpt: build/$(1)/final.def build/$(1)/final.spef $$(FLOW_REPORT_SCRIPTS)
	mkdir -p $$(@D)
	$$(foreach corner,slow fast,REPORT_STAGE=final REPORT_FILE=$$(CURDIR)/$$@.$$(corner) \
	  REPORT_SPEF=$$(CURDIR)/build/$(1)/final.spef $$($(1)_ORFS) CORNERS=$$(corner) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=final_report_$$(corner) \
	  > /dev/null &&) true
	{ cat $$@.slow; grep '_fast_' $$@.fast; } > $$@
	cat $$@.slow.paths $$@.fast.paths > $$@.paths
	rm $$@.slow $$@.fast $$@.slow.paths $$@.fast.paths
	cat $$@

build/$(1)/reports/%.rpt: build/$(1)/%.def $$(FLOW_REPORT_SCRIPTS)
	mkdir -p $$(@D)
	REPORT_STAGE=$$* REPORT_FILE=$$(CURDIR)/$$@ $$($(1)_ORFS) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=$$*_report > /dev/null
	cat $$@

# The router draws no pictures, so OpenROAD's viewer renders the DEF.
build/$(1)/%.png: build/$(1)/%.def flow/scripts/picture.tcl
	PICTURE_DEF=$$(CURDIR)/$$< PICTURE_FILE=$$(CURDIR)/$$@ QT_QPA_PLATFORM=offscreen \
	  $$($(1)_ORFS) run OPENROAD_EXE=$$(FLOW_VIEWER) RUN_SCRIPT=$$(CURDIR)/flow/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture > /dev/null
	test -s $$@

check-floorplan-$(1): build/$(1)/placed.def
	$$(FLOW_PYTHON) scripts/check_floorplan.py $(1)

# constraints and taps of the placed layout, before any routing
early-$(1): build/$(1)/placed.def
	signoff run signoff/$(1).toml --early $$< -j $$(FLOW_THREADS) --out build/$(1)/early

clean-layout-$(1):
	rm -rf build/$(1)/orfs build/$(1)/stamps build/$(1)/reports build/$(1)/early \
	  build/$(1)/floorplan.* build/$(1)/global_place.* build/$(1)/resized.* build/$(1)/placed.* \
	  build/$(1)/cts.* build/$(1)/grt.* build/$(1)/routed.* build/$(1)/filled.* build/$(1)/final.* \
	  build/$(1)/correlate

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

.PHONY: floorplan place cts grt route final check-floorplan early flow-force
floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))
cts: $(addprefix cts-,$(FLOW_LEVELS))
grt: $(addprefix grt-,$(FLOW_LEVELS))
route: $(addprefix route-,$(FLOW_LEVELS))
final: $(addprefix final-,$(FLOW_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(FLOW_LEVELS))
early: $(addprefix early-,$(FLOW_LEVELS))
flow-force:

# Flow side of the correlation with sign-off: endpoint slacks, slews and
# crossing nets of each mode, as STAGE:PARASITICS runs. PARASITICS is
# estimate (the stage's own), router (the router's final SPEF) or a SPEF
# file such as the kit's extraction. Estimates are timed with both corners
# in one session, as repair sees them, the rest one corner a session, as
# sign-off times them.
CORRELATE_RUNS ?= grt:estimate final:router final:$(CURDIR)/build/LEVEL/final.spef
CORRELATE_MODES = func shift
correlate_name = $(if $(findstring /,$(1)),$(firstword $(subst :, ,$(1)))-spef,$(subst :,-,$(1)))
correlate_sets = $(if $(filter estimate,$(lastword $(subst :, ,$(1)))),slow_fast,slow fast)

# $(1) level, $(2) its router command
define correlate_level
.PHONY: correlate-$(1)
correlate-$(1):
	mkdir -p build/$(1)/correlate
	$$(foreach run,$$(subst LEVEL,$(1),$$(CORRELATE_RUNS)),$$(foreach mode,$$(CORRELATE_MODES),\
	  $$(foreach set,$$(call correlate_sets,$$(run)),\
	  CORRELATE_STAGE=$$(firstword $$(subst :, ,$$(run))) \
	  CORRELATE_PARASITICS=$$(lastword $$(subst :, ,$$(run))) \
	  CORRELATE_SDC=$$(CURDIR)/constraints/$(1).$$(mode).sdc \
	  CORRELATE_OUT=$$(CURDIR)/build/$(1)/correlate/$$(call correlate_name,$$(run))-$$(mode)-$$(set).tsv \
	  $$($(2)) CORNERS="$$(subst _, ,$$(set))" run RUN_SCRIPT=$$(CURDIR)/flow/scripts/correlate.tcl \
	  RUN_LOG_NAME_STEM=correlate > /dev/null &&) \
	  cat $$(foreach set,$$(call correlate_sets,$$(run)),\
	    build/$(1)/correlate/$$(call correlate_name,$$(run))-$$(mode)-$$(set).tsv) \
	    > build/$(1)/correlate/$$(call correlate_name,$$(run))-$$(mode).tsv &&)) true

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call correlate_level,$(level),$(level)_ORFS)))

# top level, with the partitions as macros
-include flow/top.mk

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
