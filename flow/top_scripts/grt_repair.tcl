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
repair_design_helper
repair_timing_helper -setup

# Sign-off's extraction reads the top's tree a little later at FF than
# the flow's. Paths between registers share most of their tree and lose
# little by that, but the timer gives input paths no credit for a shared
# tree, so the whole difference falls on them. For the hold repair the
# input delays' -min values are lowered by TOP_PORT_HOLD_ALLOWANCE.
set sdc_copy $::env(RESULTS_DIR)/5_1_grt_ports.sdc
write_sdc $sdc_copy
set file [open $sdc_copy]
set port_delays 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay ([-0-9.]+) (.* -min .*)$} $line -> value rest]} {
    eval set_input_delay [expr {$value - $::env(TOP_PORT_HOLD_ALLOWANCE)}] $rest
    incr port_delays
  }
}
close $file
puts "Hold repair: $port_delays input delays lowered by $::env(TOP_PORT_HOLD_ALLOWANCE) ps"

# The router pads every end that meets the hold margin narrowly, for
# coupling that sign-off does not time. On top-route-4 that was about 2,000
# of the 2,660 hold cells added here, and the bus's port registers ended
# 30 ps over the margin at FF. HOLD_REPAIR_OPTIONS keeps the repair to the
# margin.
repair_timing_helper -hold -allow_setup_violations {*}$::env(HOLD_REPAIR_OPTIONS)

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
