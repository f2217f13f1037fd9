# A database as DEF, for tools that cannot read it
read_db $::env(DB_IN)
source $::env(SCRIPTS)/utilization.tcl
write_def $::env(DEF_OUT)
