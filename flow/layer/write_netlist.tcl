# Database to netlist

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)

# Leave out the cells without logic, as the equivalence check reads only logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST_OUT)
