# Stage database to DEF and netlist, for the tools that can't read it
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
write_verilog [file rootname $::env(STAGE_DEF)].v
