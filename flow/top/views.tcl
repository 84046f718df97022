# Top abstract and timing views

source $::env(TOP_FLOW_DIR)/setup.tcl

# Write the outline, pins and obstructions
if {[info exists ::env(TOP_LEF)]} {
  read_db $::env(TOP_RESULTS)/final.odb
  write_abstract_lef -bloat_occupied_layers $::env(TOP_LEF)
  exit
}

# Write the timing view of the one corner of this session
# A session with several corners would give the fast view the slow clock-to-output.
open_stage $::env(TOP_RESULTS)/final.odb extracted
write_timing_model -corner $::env(TOP_CORNERS) -library_name pekan_dcb_$::env(TOP_CORNERS) $::env(TOP_LIB)
