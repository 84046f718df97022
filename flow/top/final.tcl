# Top-level fill and final database

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/eco.odb

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 spacing rule beside some neighbours.
filler_placement $::env(TOP_FINISH_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(TOP_RESULTS)/final.odb
write_def $::env(TOP_RESULTS)/final.def
write_verilog $::env(TOP_RESULTS)/final.v

# Time the extracted wires at each corner
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
stage_parasitics extracted
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
stage_parasitics extracted
write_stage_reports final
