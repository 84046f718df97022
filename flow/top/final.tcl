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
set reports $::env(TOP_REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
with_output_to_variable summary {
  report_clock_skew -include_internal_latency -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_design_area
}
puts $summary
set handle [open $reports/final_summary.rpt w]
puts $handle $summary
close $handle
