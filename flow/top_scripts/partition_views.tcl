# Abstract and timing view of a routed partition, one corner a session. With
# several corners loaded, every view would get the slow clock to output.

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The clock port's driving cell would be counted into every arc of the
# model (about 25 ps), so the SDC is read without set_driving_cell.
set source [open $::env(VIEW_SDC)]
set constraints [open $views/${design}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Port budgets count from the built tree. The ports' loads in the SDC are
# timed only once the parasitics are read again.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $views/${design}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The top's own tree supplies the source latency; the partition's own tree
# stays in the model as its clock tree path.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
# Every layer in use is blocked over the whole partition, so that the top
# routes over it on M7 only. That also shuts the pins in, so a script opens
# a window to each of them afterwards, in which the real shapes of the
# second abstract stay blocked.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/${design}_blocked.lef
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $views/${design}_edge.lef
}
