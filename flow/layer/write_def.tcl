# Database to DEF

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)
write_def $::env(DEF_OUT)
