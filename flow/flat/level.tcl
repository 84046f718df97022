# Netlist and parasitics of a saved stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Liberty of the cells and the SRAM: the flow platform's copy, which sign-off times with
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $liberty/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(CHECK_ODB)

# Write the netlist without the cells that hold no logic
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(CHECK_NETLIST)
if {![info exists ::env(CHECK_SPEF)]} {
  exit
}

# Extract the routed wires, or estimate them from the placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
  puts "level: parasitics extracted from the routed wires of $::env(CHECK_ODB)"
} elseif {![catch {estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)}]} {
  puts "level: parasitics estimated from the global routes of $::env(CHECK_ODB)"
} else {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  puts "level: parasitics estimated from the placement of $::env(CHECK_ODB)"
}
