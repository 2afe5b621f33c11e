# Grant partition

export DESIGN_NAME = csch_grant
include $(dir $(DESIGN_CONFIG))../partition.mk

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
export CORE_HEIGHT = 173
export TARGET_UTILIZATION = 52
# Sequence counter macros on the east edge, pins facing west to the lanes
export MACRO_COLUMNS = east fakeram_256x64 R0
# The cells here draw about three times a slice's power per area, most of
# it in the plane selection, so the M5 straps stand closer than the slice's.
export M5_STRAP_PITCH = 1.62

# placement
export SCAN_CHAINS = 8
# South edge, west to east: lane 0 from slices 0 and 1, the grant outputs
# with configuration and test, then lane 1 from slices 2 and 3.
export PIN_GROUPS = {lane0_*} {core_clk core_rst_n gnt0_* gnt1_* cfg_* scan_*} {lane1_*}
# The plane-disable mask enters the selection right after its registers.
export ECO_ROOM_REGISTERS = u_select\.
export ECO_ROOM_DEPTH = 1

# clock tree
# Most leaves drive a dozen registers behind a clock gate, and with BUFx12
# alone the tree drew a quarter of the cells' power.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx6f_ASAP7_75t_$(PRIMARY_VT_TAG) \
                      BUFx3_ASAP7_75t_$(PRIMARY_VT_TAG)
# The plane-disable change needs 60 ps of setup slack on the paths through
# the plane selection, and only those get it.
export SETUP_SLACK_MARGIN = 25
export ECO_SETUP_RESERVE = 60
export ECO_RESERVE_FROM = u_select\.
export ECO_RESERVE_TO = u_select\.|u_buffer1\.(outgoing|slot)|u_config\.cfg_rdata
# The reset port reaches the SRAM enables through gates alone, over long
# wires, and that path loses 12 to 23 ps of hold at FF between the
# global-route estimate and the routed layout. Hold is therefore repaired
# once more after routing, on the kit's extraction.
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                          HB4xp67_ASAP7_75t_R

# routing
# The grant outputs' drivers sit up to 150 um inside, by the registers, and
# the top's longer nets then saw 420 ps at the pins against a limit of 320.
# The slew repair on the global routes holds the pins to this (ps).
export OUTPUT_MAX_SLEW = 100
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_hold.tcl
export ROUTE_HOLD_MARGIN = 4
export ROUTE_SETUP_MARGIN = 20
export ROUTE_EXTRACTOR ?= openroad
