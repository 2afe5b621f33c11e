# Gate-level checks of the final netlists: scan flush and four-state reset

GATESIM = $(BUILD)/gatesim
GATESIM_LEVELS := csch_slice csch_grant csch_top
GATESIM_TIMEOUT := 900

# The scripts share a module, and the tree is kept free of its bytecode.
GATESIM_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

# Netlists under test. The top's final netlist comes from routing; until then
# the placed one can be given (GATESIM_NETLIST_csch_top=build/csch_top/placed.v).
GATESIM_NETLIST_csch_slice ?= $(BUILD)/csch_slice/final.v
GATESIM_NETLIST_csch_grant ?= $(BUILD)/csch_grant/final.v
GATESIM_NETLIST_csch_top ?= $(BUILD)/csch_top/final.v

# The whole chip is the top's netlist with the partitions' linked under it.
GATESIM_NETLISTS_csch_slice = $(GATESIM_NETLIST_csch_slice)
GATESIM_NETLISTS_csch_grant = $(GATESIM_NETLIST_csch_grant)
GATESIM_NETLISTS_csch_top = $(GATESIM_NETLIST_csch_top) $(GATESIM_NETLIST_csch_slice) $(GATESIM_NETLIST_csch_grant)

# The flow's own account of the stitching, to hold the traced chains to. The
# top writes a report; the partitions only log their chains at placement. An
# empty name leaves that level's lengths uncompared.
SCAN_REPORT_csch_slice ?= $(BUILD)/csch_slice/orfs/logs/asap7/csch_slice/base/3_1_place_gp_skip_io.log
SCAN_REPORT_csch_grant ?= $(BUILD)/csch_grant/orfs/logs/asap7/csch_grant/base/3_1_place_gp_skip_io.log
SCAN_REPORT_csch_top ?= $(BUILD)/csch_top/reports/3_scan_chains.rpt
SCAN_REPORTS_csch_slice = $(if $(SCAN_REPORT_csch_slice),csch_slice=$(SCAN_REPORT_csch_slice))
SCAN_REPORTS_csch_grant = $(if $(SCAN_REPORT_csch_grant),csch_grant=$(SCAN_REPORT_csch_grant))
SCAN_REPORTS_csch_top = $(if $(SCAN_REPORT_csch_top),csch_top=$(SCAN_REPORT_csch_top)) \
  $(SCAN_REPORTS_csch_slice) $(SCAN_REPORTS_csch_grant)

GATESIM_CHAINS_csch_slice := 12
GATESIM_CHAINS_csch_grant := 8
GATESIM_CHAINS_csch_top := 78
GATESIM_BITS_csch_top := u_slice0=0:11 u_slice1=12:23 u_slice2=24:35 u_slice3=36:47 u_grant=48:55

# Cell models. The kit's Verilog covers RVT only, so the LVT and SLVT cells
# are thin modules around their RVT twins. dff.v repeats cells of the
# sequential file and is left out. The project's clock gate model is a source,
# so it wins over the kit's.
GATESIM_KIT_CELLS = $(filter-out %/dff.v,$(wildcard $(KIT)/verilog/stdcell/*.v))
GATESIM_VT_CELLS = $(GATESIM)/cells/vt_cells.v
GATESIM_LIBRARY = $(GATESIM_KIT_CELLS) $(GATESIM_VT_CELLS)
GATESIM_CELL_PINS = $(KIT_MODELS) $(GATESIM_KIT_CELLS)

$(GATESIM_VT_CELLS): scripts/gate_cells.py scripts/netlist.py $(GATESIM_KIT_CELLS)
	@mkdir -p $(@D)
	@test -n "$(GATESIM_KIT_CELLS)" || { echo "no cell models under $(KIT)/verilog/stdcell"; exit 1; }
	$(GATESIM_PYTHON) scripts/gate_cells.py $(GATESIM_KIT_CELLS) --out $@

# $(1) level, $(2) what runs
gatesim_netlists_present = for file in $(GATESIM_NETLISTS_$(1)); do \
	  test -s $$file || { echo "$(2) of $(1): no netlist $$file"; exit 1; }; done

# Chains traced in a netlist: $(1) level, $(2) netlists, $(3) folder
scan_trace = $(GATESIM_PYTHON) scripts/scan_flush.py trace --top $(1) $(addprefix --netlist ,$(2)) \
	  --cells $(GATESIM_CELL_PINS) --chains $(GATESIM_CHAINS_$(1)) \
	  $(addprefix --report ,$(SCAN_REPORTS_$(1))) $(addprefix --bits ,$(GATESIM_BITS_$(1))) \
	  --out $(3)/scan_chains.json | tee $(3)/scan_trace.txt

# Shift simulation held to a chain table: $(1) level, $(2) netlists, $(3)
# chain table, $(4) folder
scan_simulate = cycles=$$($(GATESIM_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["shift_cycles"])' $(3)) && \
	status=0 && \
	{ timeout $(GATESIM_TIMEOUT) $(call gatesim_cmd,tb/gate/scan_flush_tb.sv $(2) $(KIT_MODELS),$(GATESIM_LIBRARY),tb/gate,LEVEL_$(1),scan_flush_tb,+shift_cycles=$$cycles) \
	  > $(4)/scan_flush.log 2>&1 || status=$$?; } && \
	$(GATESIM_PYTHON) scripts/scan_flush.py check --chains $(3) --log $(4)/scan_flush.log --status $$status | tee $(4)/scan_flush.txt

# Power-up simulation from x: $(1) level, $(2) netlists, $(3) folder
reset_simulate = status=0 && \
	{ timeout $(GATESIM_TIMEOUT) $(call gatesim_cmd,tb/gate/reset_x_tb.sv $(2) $(KIT_MODELS),$(GATESIM_LIBRARY),tb/gate,LEVEL_$(1),reset_x_tb,) \
	  > $(3)/reset_x.log 2>&1 || status=$$?; } && \
	$(GATESIM_PYTHON) scripts/reset_x.py check --top $(1) --netlist $(firstword $(2)) --log $(3)/reset_x.log --status $$status \
	  | tee $(3)/reset_x.txt

SCAN_FLUSH_TARGETS := $(addprefix scan-flush-,$(GATESIM_LEVELS))
RESET_X_TARGETS := $(addprefix reset-x-,$(GATESIM_LEVELS))
.PHONY: scan-flush reset-x gatesim-selftest $(SCAN_FLUSH_TARGETS) $(RESET_X_TARGETS)

scan-flush: $(SCAN_FLUSH_TARGETS)
reset-x: $(RESET_X_TARGETS)

$(SCAN_FLUSH_TARGETS): scan-flush-%: $(GATESIM_VT_CELLS)
	@mkdir -p $(GATESIM)/$*
	@$(call gatesim_netlists_present,$*,scan flush)
	@echo "scan flush of $*: $(GATESIM_NETLISTS_$*), results in $(GATESIM)/$*"
	@$(call scan_trace,$*,$(GATESIM_NETLISTS_$*),$(GATESIM)/$*)
	@$(call scan_simulate,$*,$(GATESIM_NETLISTS_$*),$(GATESIM)/$*/scan_chains.json,$(GATESIM)/$*)

$(RESET_X_TARGETS): reset-x-%: $(GATESIM_VT_CELLS)
	@mkdir -p $(GATESIM)/$*
	@$(call gatesim_netlists_present,$*,reset check)
	@echo "reset check of $*: $(GATESIM_NETLISTS_$*), results in $(GATESIM)/$*"
	@$(call reset_simulate,$*,$(GATESIM_NETLISTS_$*),$(GATESIM)/$*)

# Self-test on copies of the slice's netlist. Each check must fail, and for
# the reason planted, so that a crash or a missing file can't pass as the
# expected failure.
GATESIM_SELFTEST = $(GATESIM)/selftest
GATESIM_SELFTEST_CHAIN := 5
GATESIM_SELFTEST_FLOP := 100
GATESIM_SELFTEST_OUTPUT := pick_valid

gatesim-selftest: $(GATESIM_VT_CELLS)
	@mkdir -p $(GATESIM_SELFTEST)/intact $(GATESIM_SELFTEST)/trace $(GATESIM_SELFTEST)/shift $(GATESIM_SELFTEST)/reset
	@$(call gatesim_netlists_present,csch_slice,self-test)
	@echo "self-test 1: chain $(GATESIM_SELFTEST_CHAIN) of csch_slice cut at flop $(GATESIM_SELFTEST_FLOP)"
	@$(GATESIM_PYTHON) scripts/scan_flush.py break --top csch_slice --netlist $(GATESIM_NETLIST_csch_slice) \
	  --cells $(GATESIM_CELL_PINS) --chain $(GATESIM_SELFTEST_CHAIN) --position $(GATESIM_SELFTEST_FLOP) \
	  --out $(GATESIM_SELFTEST)/broken_chain.v
	@$(call scan_trace,csch_slice,$(GATESIM_NETLIST_csch_slice),$(GATESIM_SELFTEST)/intact)
	@if $(call scan_trace,csch_slice,$(GATESIM_SELFTEST)/broken_chain.v,$(GATESIM_SELFTEST)/trace); then \
	  echo "self-test 1: the trace passed the cut chain"; exit 1; fi
	@grep -q "^ERROR: csch_slice chain $(GATESIM_SELFTEST_CHAIN): after" $(GATESIM_SELFTEST)/trace/scan_trace.txt || \
	  { echo "self-test 1: the trace failed, but not on chain $(GATESIM_SELFTEST_CHAIN)"; exit 1; }
	@echo "self-test 2: the cut netlist shifted against the intact netlist's chains"
	@if $(call scan_simulate,csch_slice,$(GATESIM_SELFTEST)/broken_chain.v,$(GATESIM_SELFTEST)/intact/scan_chains.json,$(GATESIM_SELFTEST)/shift); then \
	  echo "self-test 2: the shift passed the cut chain"; exit 1; fi
	@test "$$(grep -c '^[0-9].*FAIL: ' $(GATESIM_SELFTEST)/shift/scan_flush.txt)" = 1 && \
	  grep -q "^$(GATESIM_SELFTEST_CHAIN) .*FAIL: " $(GATESIM_SELFTEST)/shift/scan_flush.txt || \
	  { echo "self-test 2: the shift failed, but not on chain $(GATESIM_SELFTEST_CHAIN) alone"; exit 1; }
	@echo "self-test 3: csch_slice with the flop behind $(GATESIM_SELFTEST_OUTPUT) unreset"
	@$(GATESIM_PYTHON) scripts/reset_x.py unreset --top csch_slice --netlist $(GATESIM_NETLIST_csch_slice) \
	  --cells $(GATESIM_CELL_PINS) --output $(GATESIM_SELFTEST_OUTPUT) --out $(GATESIM_SELFTEST)/unreset.v
	@if $(call reset_simulate,csch_slice,$(GATESIM_SELFTEST)/unreset.v,$(GATESIM_SELFTEST)/reset); then \
	  echo "self-test 3: the reset check passed the unreset output"; exit 1; fi
	@grep -q "$(GATESIM_SELFTEST_OUTPUT) is x or z in core_clk cycle" $(GATESIM_SELFTEST)/reset/reset_x.txt && \
	  test "$$(grep -c ' is x or z in ' $(GATESIM_SELFTEST)/reset/reset_x.txt)" = 1 || \
	  { echo "self-test 3: the reset check failed, but not on $(GATESIM_SELFTEST_OUTPUT) alone"; exit 1; }
	@echo "GATESIM SELFTEST PASS: a cut chain and an unreset output were caught"
