# Top-level libraries

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(TOP_THREADS)

# Read the technology, cells and partition
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_LEF)

# Load the slow corner, and the partition's timing view once it exists
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$::env(PARTITION_SLOW_LIB) ne ""} {
  read_liberty $::env(PARTITION_SLOW_LIB)
} else {
  puts "setup: no timing view of $::env(PARTITION): paths into and out of the partitions are not timed"
}

# Keep repair off the probe, hold and clock gate cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Open a stage's database
proc open_stage {odb} {
  read_db $odb
  read_sdc $::env(TOP_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
