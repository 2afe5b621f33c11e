# Timing repair after the top's tree

# The partitions' clock pins are sinks whose models carry their own tree's
# insertion, so the top's registers are clocked later than those pins by
# about that much. Port budgets count from the tree's mean arrival, so the
# constraints are read again.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "After the tree: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_clock_skew

repair_timing_helper
repair_timing_helper -hold -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "After repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
