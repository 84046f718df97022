# Partition libraries and corners

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

# Take the layout tool's own options from its hooks
source $::env(PNR_HOOKS)

# Read the technology, cells and SRAM
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Load the slow and fast corners, or the one corner of a timing view
# A view needs a session of its own corner, or it takes the slow clock-to-output.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(LAYER_CORNER)]} {
  set corners [list $::env(LAYER_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_libs $corner] cells sram_corner
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Open a stage's database
# Behind the clock tree the port budgets follow the register arrivals, so the
# constraints are read again once the wires are estimated or extracted.
proc open_stage {odb {parasitics ""}} {
  read_db $odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {$parasitics eq ""} {
    read_sdc $::env(LAYER_SDC)
    return
  }
  set ::clock_tree_built 1
  read_sdc $::env(LAYER_SDC)
  set_propagated_clock [all_clocks]
  stage_parasitics $parasitics
  read_sdc $::env(LAYER_SDC)
  set_propagated_clock [all_clocks]
  stage_parasitics $parasitics
}

# Estimate or extract the wires of a stage
proc stage_parasitics {parasitics} {
  if {$parasitics eq "extracted"} {
    extract_wires $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  } else {
    estimate_parasitics -$parasitics
  }
}

# Keep repair off the probe, hold and clock gate cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
