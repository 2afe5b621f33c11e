# Stage database to DEF, for the tools that can't read it
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
