# Setup at the patched registers, on an extracted layout: the base before
# the ECO, where the patch's new registers are absent, or the ECO's final one

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/common.tcl
load_design $::env(ECO_STAGE).odb $::env(ECO_STAGE).sdc

annotate_timing $::env(ECO_SPEF)
write_endpoint_slack [dict get [read_patch $::env(ECO_PATCH)] endpoint] $::env(ECO_SLACK) \
  [expr {$::env(ECO_STAGE) eq "base"}]
