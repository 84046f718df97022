# Layer partition placement

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN)

# Route signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Buffer every port, since each port that switches needs a buffer of its own
buffer_ports -inputs -outputs

# Place
# Timing-driven placement keeps the buffers of its trial repairs only while
# routing would overflow, so none stay for the repair stages to undo.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(LAYER_PLACE_DENSITY) -random_seed 1
estimate_parasitics -placement

# Repair slew, capacitance and fan-out, which also builds the scan enable tree
repair_design
share_ties 8 40
detailed_placement
check_placement -verbose

write_db $::env(STAGE_ODB)
