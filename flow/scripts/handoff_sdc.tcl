# Constraints of one routed level in one mode, written out with the port
# budgets' reference pins resolved, so that they load without the helper
# that the project's SDC sources

set design $::env(HANDOFF_LEVEL)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_sdc -digits 4 $::env(HANDOFF_OUT)
