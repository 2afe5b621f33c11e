# Hand-off views of one routed level at one corner: SPEF, timing model, and
# at SS the abstracts. Several corners loaded in one session would give the
# fast model the slow clock to output, so each corner has a session of its own.

set design $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Parasitics
# The views read OpenROAD's extraction of the final DEF with the kit's rules
# and via resistances, as sign-off extracts it. The router's own extraction
# reads about 12% more capacitance a net, and took up to 23 ps of setup off
# register-to-register paths. The rules hold one process model, so every
# corner gets the same file.
set spef $out/${design}_$corner.spef
file copy -force $::env(HANDOFF_SPEF_IN) $spef

# Constraints for the model
# The clock port's driving cell would be counted into every arc of the
# model (about 25 ps), so the functional SDC is read without set_driving_cell.
set source [open $::env(HANDOFF_SDC)]
set model_sdc $work/${design}_${corner}_model.sdc
set constraints [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Port budgets count from the built tree, and the ports' loads are timed
# only once the parasitics are read again after the SDC.
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The integrating level's tree supplies the source latency, and the level's
# own tree stays in the model as its clock tree path.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# Abstracts
# Every layer in use is blocked over the whole level, and a script later
# opens a window to each signal pin, keeping the real shapes of the second
# abstract blocked inside it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $work/${design}_blocked.lef
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $work/${design}_edge.lef
}
