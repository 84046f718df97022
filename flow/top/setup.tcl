# Top-level libraries

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(TOP_THREADS)

# Take the layout tool's own options from its hooks
source $::env(PNR_HOOKS)

# Read the technology, cells and partition
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_LEF)

# Load the stage's corners, each with the partition's timing view of that corner
# Placement works at the slow corner alone. The stages behind it repair hold at the
# fast corner too.
set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corners slow
if {[info exists ::env(TOP_CORNERS)]} {
  set corners $::env(TOP_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
  set view $::env(PARTITION_[string toupper $corner]_LIB)
  if {$view ne ""} {
    read_liberty -corner $corner $view
  } else {
    puts "setup: no $corner timing view of $::env(PARTITION): paths into and out of the partitions are not timed"
  }
}

# Keep repair off the probe, hold and clock gate cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Open a stage's database
# Behind the clock tree the port budgets follow the register arrivals, so the
# constraints are read again once the wires are estimated or extracted.
proc open_stage {odb {parasitics ""}} {
  read_db $odb
  read_sdc $::env(TOP_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {$parasitics eq ""} {
    return
  }
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  stage_parasitics $parasitics
  read_sdc $::env(TOP_SDC)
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

# Write a stage's setup, hold and electrical reports and its summary
proc write_stage_reports {stage {skew 1}} {
  set reports $::env(TOP_REPORTS)
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  with_output_to_variable summary {
    if {$skew} {
      report_clock_skew -include_internal_latency -digits 3
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_design_area
  }
  puts $summary
  set handle [open $reports/${stage}_summary.rpt w]
  puts $handle $summary
  close $handle
}
