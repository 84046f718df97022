# Layer partition abstract

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)

# Write the outline, pins and obstructions for the top
write_abstract_lef -bloat_occupied_layers $::env(LAYER_LEF)
