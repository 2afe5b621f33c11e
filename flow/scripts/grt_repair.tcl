# Hold and slew repair on the global routes, after the stock repair

# The port budgets count from a register chosen on the tree's placement
# estimates, which runs up to 12 ps from the mean once routed. Read on
# the global routes, it stays within a few ps of the routed one.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Where the stock flow's own repair on the global routes is skipped
# (SKIP_INCREMENTAL_REPAIR, the slice), setup is repaired here with the ECO
# reserve. The stock repair knows neither the reserve nor the delay cells:
# in the first run of release 1.1 its sizing for area took the slice's
# reserve from 195 to 84 ps, and its hold repair added 634 buffers.
puts [format "Before hold repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/repair_aims.tcl
eco_reserve_set
if {[info exists ::env(SKIP_INCREMENTAL_REPAIR)] && $::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_timing_helper -setup
}

# The setup margin that the planned ECO needs holds back hold buffers
# wherever they would cut into it. Ends that still miss hold may take it,
# unless hold is repaired again once routed (ROUTE_HOLD_MARGIN): the global
# routes read the reset's paths into the SRAMs slower than they route, so
# padding them here took setup that the routed layout then lacked.
set hold_args [hold_options]
if {![info exists ::env(ROUTE_HOLD_MARGIN)]} {
  lappend hold_args -allow_setup_violations
}
hold_cells_free
sram_hold_set
repair_timing_helper -hold {*}$hold_args
sram_hold_clear
hold_cells_bar
eco_reserve_clear

# Slews, after the hold buffers: some of those drive the write data that
# the four banks of a column share, 170 um of wire. Under its case analysis
# the scan enable tree is timed from an ideal slew, and its long nets read
# 145 ps where sign-off reads 325 against the 320 ps limit, so this repair
# runs with the port free. In route-7 the pins that the estimate put at 200
# to 240 ps grew by at most 8% once extracted by the kit's rules, so 8%
# would cover them. One pin grew by 42% (a scan input of the grant
# partition, 191 to 270 ps) from well under the target, and covering that
# everywhere would take 30%. The 25% that stand keep the frozen layouts.
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(OUTPUT_MAX_SLEW)]} {
  set_max_transition $::env(OUTPUT_MAX_SLEW) [all_outputs]
}
repair_design -slew_margin 25
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "After hold repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
