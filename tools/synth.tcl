# Synthesis of one level; the Makefile passes the settings in SYNTH_* variables

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Keep every register of the RTL under its own name and polarity, so that
# sign-off's RTL check can pair them (it can't follow merged registers).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Where the RTL knows a value whatever an unreset select holds, the gates must
# know it too, or a four-state simulation of the netlist shows x after reset.
set_design_rules -needed_arms

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $reports/stages

# Reports
report_results > $reports/results.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
report_check_types > $reports/electrical.txt
report_cell_usage -flat > $reports/cells.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv

write_netlist $::env(SYNTH_NETLIST)
