# Netlist and placement parasitics of a placed top, for flat timing before routing

foreach file $::env(ESTIMATE_LEFS) {
  read_lef $file
}
foreach file $::env(ESTIMATE_LIBS) {
  read_liberty $file
}
read_def $::env(ESTIMATE_DEF)

source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
