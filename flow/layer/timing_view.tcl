# Layer partition timing view of one corner

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN) extracted

write_timing_model -corner $::env(LAYER_CORNER) -library_name dcb_layer_$::env(LAYER_CORNER) $::env(LAYER_LIB)
