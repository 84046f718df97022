# Partition libraries and corners

source $::env(COMMON_FLOW_DIR)/setup.tcl
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set stage_sdc $::env(LAYER_SDC)

# Read the SRAM
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Load the slow and fast corners, or the one corner of a timing view
set corners {slow fast}
if {[info exists ::env(LAYER_CORNER)]} {
  set corners [list $::env(LAYER_CORNER)]
}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
load_corners $corners [dict map {corner sram_corner} $sram_corners {
  list $liberty/${sram}_$sram_corner.lib
}]
