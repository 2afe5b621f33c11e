# Hold and slew repair on the global routes

# The port budgets' reference registers were picked on placement
# estimates, so the constraints are read again on the global routes.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "Before repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

global_route -start_incremental
repair_timing_helper -hold -allow_setup_violations

# Under its case analysis the scan enable tree is timed from an ideal slew,
# so its slews are repaired with the port free. In top-route-4 the pins
# that the estimate put at 200 to 240 ps grew by at most 16% once extracted
# by the kit's rules, which 14% would cover. The slew ECO after routing
# catches what this leaves, so the 25% stand.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "After repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
