# Destination slice

export DESIGN_NAME = csch_slice
include $(dir $(DESIGN_CONFIG))../partition.mk

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
# Four 42 um macros stack in each column, so the height is fixed. The width
# followed from the measured cell area at 46% up to RTL freeze and is held
# there, since a late RTL change must not move the outline.
export CORE_HEIGHT = 173
export TARGET_UTILIZATION = 46
export CORE_WIDTH = 55.782
# Count banks on the west edge, mirrored so that their pins face east, and
# occupancy banks on the east edge with their pins facing west.
export MACRO_COLUMNS = west fakeram_256x64 MY east fakeram7_256x32 R0
export M5_STRAP_PITCH = 2.7

# placement
export SCAN_CHAINS = 12
# South edge, west to east: enqueue reports beside the count banks, then
# picks, configuration and test, then the occupancy streams beside the
# occupancy banks.
export PIN_GROUPS = {enq_*} {core_clk core_rst_n pick_* cfg_* scan_*} {occ0_* occ1_*}
# The timing-driven placer buffers and sizes for timing at overflows of 0.3
# and 0.18, on a placement still far from its end, and keeps it: 1,577
# buffers in the first run of release 1.1, before any repair with its
# margins (runs/area.rst). 0 keeps the netlist; the placer still weights
# nets by timing, and repair after the tree buffers what the design needs.
export GPL_KEEP_OVERFLOW = 0
# The throttle adds the pending window and a headroom to the outstanding
# counts on their way from the second compute stage's registers to the
# bound compares.
export ECO_ROOM_REGISTERS = u_registers\.bound|u_admission\.compute_(outstanding|after|backlog)
export ECO_ROOM_DEPTH = 2

# clock tree
# The kit's delay cells, freed for hold repair alone (repair_aims.tcl). In
# release 1.0.1 every hold chain was BUFx2 and BUFx4, 1,630 cells, 747 of
# them at SRAM inputs (runs/area.rst). The grant partition keeps its
# release 1.0.1 flow: with these cells its hold repair on the global routes
# took its setup to -55 ps on the reset paths into the SRAM enables.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                          HB4xp67_ASAP7_75t_R
# Hold repair keeps to its margin (the tools' make include) and pads no
# end that meets it narrowly. The count banks' write data lost 11 to 22 ps
# of hold between the global-route estimate and the routed layout, and
# missed at FF by up to 6.6 ps at every margin tried, so hold repair reads
# the SRAMs' clock pins with 28 ps of hold uncertainty, 20 over the
# constraints' 8 (runs/area.rst, area-6 and area-8).
export HOLD_SRAM_UNCERTAINTY = 28
# The throttle change needs 150 ps of setup slack at SS on the paths
# through the bound compare: from the bound and the compute stage's
# registers, and into the budget and eligibility registers whose next state
# it changes. Repair keeps 160 ps there (repair_aims.tcl), since in release
# 1.0.1 the throttle used all but 1.7 ps of the flow's 141.1 ps on
# compute_budget[15] (runs/eco.rst), and 40 ps on every other path, which
# leaves 20 ps over the bar of +20 ps at SS for the estimate against
# sign-off. Release 1.0.1 gave every path 150 ps.
export SETUP_SLACK_MARGIN = 40
# Setup repair runs without its buffering, splitting and cloning moves:
# with them the slice ended at 21,522 cells and +68.1 ps, without them at
# 21,190 and +55.0 ps, with 183.5 ps on the ECO's paths (runs/area.rst).
# The moves are passed to the flow from the tools' make include
# (tools/tools.mk).
export ECO_SETUP_RESERVE = 160
export ECO_RESERVE_FROM = $(ECO_ROOM_REGISTERS)
export ECO_RESERVE_TO = u_admission\.(compute_budget|update_eligible|refresh_update_eligible)

# routing
# grt_repair.tcl repairs setup with the ECO reserve, then hold, on the
# global routes, in place of the stock repair there.
export SKIP_INCREMENTAL_REPAIR = 1
