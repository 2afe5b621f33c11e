# Abstract and timing view of a placed partition, one corner a session. With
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
read_sdc $views/${design}_$corner.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top's own tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
