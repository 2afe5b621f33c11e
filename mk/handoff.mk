# Hand-off views of every level for chip integration

REV ?= base
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

ifeq ($(filter $(REV),base eco),)
$(error REV is base or eco, not '$(REV)')
endif

# Layouts of each revision and the targets that build them
HANDOFF_LAYOUTS_base := $(BUILD)
HANDOFF_LAYOUTS_eco := $(BUILD)/eco
HANDOFF_TARGETS_base := $(addprefix final-,$(LEVELS))
HANDOFF_TARGETS_eco := $(addprefix final-eco-,$(LEVELS)) $(foreach level,$(LEVELS),$(ECO_BUILD)/$(level)/final.spef)
HANDOFF_LAYOUTS := $(HANDOFF_LAYOUTS_$(REV))

HANDOFF_DIR := $(BUILD)/handoff/$(REV)
HANDOFF_WORK := $(BUILD)/handoff/work/$(REV)
HANDOFF_SCRIPTS := flow/scripts/handoff_views.tcl flow/scripts/handoff_sdc.tcl scripts/lef_pin_windows.py
HANDOFF_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
HANDOFF_MACRO_LEFS := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef
HANDOFF_PIN_WINDOWS = $(TOP_PIN_WINDOWS)

# The top is timed on its partitions' own hand-off models
HANDOFF_BLOCKS_csch_top := $(PARTITIONS)

handoff_kit_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
handoff_libs = $(call flat_libs,$(call handoff_kit_corner,$(2))) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)
handoff_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib \
  $(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_names,$(1)))
handoff_sources = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_LAYOUTS)/$(level)/final.,odb gds v))

# One session of the router: $(1) level, $(2) script, $(3) log name, $(4) settings
handoff_session = $(4) HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(HANDOFF_LAYOUTS)/$(1)/final.odb \
	$(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit $(2) \
	> $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1; }

define handoff_level

$(eval $(call stage_key,$(HANDOFF_WORK)/$(1)/views.key,\
  $(addprefix $(HANDOFF_LAYOUTS)/$(1)/final.,odb gds v spef) $(HANDOFF_SCRIPTS) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) $(SDC_HELPER) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(corner))),\
  $(REV) $(OPENROAD_EXE) $(HANDOFF_PIN_WINDOWS)))

$(call handoff_files,$(1)) &: $(HANDOFF_WORK)/$(1)/views.key
	@test -n "$(OPENROAD_EXE)" || { echo "the router is not installed"; exit 1; }
	@echo "hand-off views of $(1), revision $(REV)"
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@cp $(HANDOFF_LAYOUTS)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp $(HANDOFF_LAYOUTS)/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),flow/scripts/handoff_views.tcl,$(corner),\
	  HANDOFF_CORNER=$(corner) HANDOFF_LIBS='$(call handoff_libs,$(1),$(corner))' \
	  HANDOFF_SDC=constraints/$(1).func.sdc HANDOFF_SPEF_IN=$(HANDOFF_LAYOUTS)/$(1)/final.spef \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1)) &&) true
	@$(FLOW_PYTHON) scripts/lef_pin_windows.py $(HANDOFF_WORK)/$(1)/$(1)_blocked.lef $(HANDOFF_PIN_WINDOWS) \
	  --detail $(HANDOFF_WORK)/$(1)/$(1)_edge.lef --out $(HANDOFF_DIR)/$(1)/$(1).lef
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),flow/scripts/handoff_sdc.tcl,$(mode),\
	  HANDOFF_LIBS='$(call handoff_libs,$(1),ss)' HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_ss.spef \
	  HANDOFF_SDC=constraints/$(1).$(mode).sdc HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc) &&) true

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff handoff-views handoff-check handoff-pins

# The layouts are brought up to date first, in a make of their own, so that
# the views' keys hash the layouts as built.
handoff:
	@$(MAKE) --no-print-directory $(HANDOFF_TARGETS_$(REV)) || { echo "make handoff REV=$(REV):" \
	  "the layouts in $(HANDOFF_LAYOUTS) could not be built (make $(HANDOFF_TARGETS_$(REV)))"; exit 1; }
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check handoff-pins
	@$(FLOW_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --revision $(REV) \
	  --expect $(foreach level,$(LEVELS),$(addprefix $(level)/,$(call handoff_names,$(level)))) \
	  --source $(handoff_sources)

handoff-views: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

# Every view loads in a fresh session, and abstract, models and netlist
# agree on the ports
handoff-check: handoff-views flow/scripts/handoff_check.tcl
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_session,$(level),flow/scripts/handoff_check.tcl,check-$(mode),\
	    HANDOFF_MODE=$(mode) HANDOFF_DIR=$(HANDOFF_DIR)/$(level) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	    HANDOFF_LEFS='$(HANDOFF_TECH_LEF) $(CELL_LEFS) $(HANDOFF_MACRO_LEFS) \
	      $(foreach block,$(HANDOFF_BLOCKS_$(level)),$(HANDOFF_DIR)/$(block)/$(block).lef)' \
	    HANDOFF_LIBS='$(call handoff_libs,$(level),ss)') && \
	  grep -h '^$(level) ' $(HANDOFF_WORK)/$(level)/check-$(mode).log &&)) true

# Pin order tables of the integration notes, from the base layouts.
# Generated files, committed with the notes.
.PHONY: pin-tables
pin-tables: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	@mkdir -p doc/pins
	@$(foreach level,$(LEVELS),$(FLOW_PYTHON) scripts/pin_order.py $(BUILD)/$(level)/final.def \
	  --out doc/pins/$(level).rst --commit "$$(git describe --always --dirty)" &&) true

# The layouts handed off must have the outline and the pins, in order, on
# their layers and at their positions, that the integration notes list.
handoff-pins: $(foreach level,$(LEVELS),$(HANDOFF_LAYOUTS)/$(level)/final.def)
	@mkdir -p $(HANDOFF_WORK)
	@$(foreach level,$(LEVELS),$(FLOW_PYTHON) scripts/pin_order.py $(HANDOFF_LAYOUTS)/$(level)/final.def \
	  --out $(HANDOFF_WORK)/$(level).pins.rst --commit "$$(git describe --always --dirty)" > /dev/null && \
	  { diff <(grep -v '^Generated by' doc/pins/$(level).rst) <(grep -v '^Generated by' $(HANDOFF_WORK)/$(level).pins.rst) \
	    > $(HANDOFF_WORK)/$(level).pins.diff || { echo "$(level): the pins of $(HANDOFF_LAYOUTS)/$(level)/final.def" \
	    "differ from doc/pins/$(level).rst ($(HANDOFF_WORK)/$(level).pins.diff)"; exit 1; }; } && \
	  echo "$(level): outline and pin order as in doc/pins/$(level).rst" &&) true
