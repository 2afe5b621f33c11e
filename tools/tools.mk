# Tool names, versions, options and commands, for the root Makefile and flow/flow.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The stock flow runs on the router in place of OpenROAD
OPENROAD_EXE := $(shell command -v $(LAYPNR))

# Versions, part of the stage keys
SYNTH_VERSION = $(shell $(GATESYN) --version)
EQUIV_VERSION = $(shell $(EQCHECK) --version)

# Lint: $(1) top, $(2) sources
lint_cmd = $(GATESYN) lint --top $(1) --rules chip --rising-only --no-three-state $(foreach model,$(KIT_MODELS),--ours $(model)) $(2)

# Synthesis: $(1) top, $(2) report folder, $(3) netlist, $(4) parameters as NAME=VALUE
synth_cmd = rm -rf $(2)/stages && \
	SYNTH_TOP='$(1)' \
	SYNTH_RTL='$(RTL_$(1))' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
	SYNTH_PARAMETERS='$(4)' \
	SYNTH_SDC='$(SDC_$(1)_func)' \
	SYNTH_REPORTS='$(2)' \
	SYNTH_NETLIST='$(3)' \
	SYNTH_THREADS='$(THREADS)' \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -n 40 $(2)/synth.log; exit 1; }

# Equivalence of a level's netlist with its RTL: $(1) top, $(2) netlist, $(3) work folder
equiv_cmd = EQ_RTL='$(RTL_$(1))' \
	EQ_LIBS='$(SYNTH_LIBS)' \
	EQ_BLACKBOXES='$(BLACKBOXES_$(1))' \
	EQ_CLOCKS='$(CLOCKS_$(1))' \
	EQ_SCAN_OUTPUTS='$(SCAN_OUTPUTS)' \
	EQ_HELD='$(SCAN_HELD)' \
	EQ_BUDGET_S='$(EQUIV_BUDGET_S)' \
	EQ_THREADS='$(THREADS)' \
	GATESYN='$(GATESYN)' \
	EQCHECK='$(EQCHECK)' \
	tools/equiv.sh $(1) $(2) $(3)

# Register-by-register equivalence of a patched netlist with a synthesized
# one: $(1) top, $(2) golden netlist, $(3) candidate netlist, $(4) work folder
pair_cmd = EQ_LIBS='$(SYNTH_LIBS)' \
	EQ_CLOCKS='$(CLOCKS_$(1))' \
	EQ_SCAN_OUTPUTS='$(SCAN_OUTPUTS)' \
	EQ_HELD='$(SCAN_HELD)' \
	EQ_BUDGET_S='$(EQUIV_BUDGET_S)' \
	EQ_THREADS='$(THREADS)' \
	EQCHECK='$(EQCHECK)' \
	tools/pair_check.sh $(1) $(2) $(3) $(4)

# Four-state simulation of the testbench: $(1) sources, $(2) plusargs, $(3) seed
sim_cmd = $(POPPY) sim $(1) --threads $(THREADS) --build-threads $(THREADS) --top $(BENCH_TOP) --seed $(3) $(2)

# Gate-level simulation of a netlist from an unknown state, without timing:
# $(1) sources, $(2) library files, whose modules are taken only where the
# sources instantiate them, $(3) include folders, $(4) macros, $(5) top,
# $(6) plusargs
gatesim_cmd = $(POPPY) sim $(addprefix -I ,$(3)) $(addprefix -D ,$(4)) $(1) $(addprefix -v ,$(2)) \
	-nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(5) $(6)

# Hold repair keeps to its margin. Without this option laypnr's repair_timing
# also pads every end that meets the margin narrowly, against crosstalk that
# sign-off does not time.
HOLD_REPAIR_OPTIONS = -hold_missed_only

# The slice's own arguments to the stock flow (flow/flow.mk).
# Its setup repair runs without the buffering, splitting and cloning
# moves: the moves are the stock flow's SETUP_MOVE_SEQUENCE, where remap
# (rebuilding cones of logic) is laypnr's own move. The slice then ended
# with 745 buffers named by setup repair, against 1,175 with those moves. Without remap and vt_swap the slice ended at -14.8 ps
# of setup at SS (runs/area.rst). Its hold repair keeps to its margin, as
# the top's does, with more hold uncertainty at the SRAM clock pins
# (HOLD_SRAM_UNCERTAINTY in flow/csch_slice/config.mk).
SLICE_SETUP_MOVES = unbuffer,sizedown,sizeup,swap,vt_swap,remap
FLOW_ORFS_ARGS_csch_slice = SETUP_MOVE_SEQUENCE=$(SLICE_SETUP_MOVES) \
  HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)"

# The grant partition's hold repair keeps to its margin too.
FLOW_ORFS_ARGS_csch_grant = HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)"
