# The kit's extraction of a routed DEF, as OpenROAD's extractor gives it

source $::env(FLOW_SCRIPTS)/extract.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
extract_with_cuts $::env(EXTRACT_SPEF)
