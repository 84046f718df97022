# Top-level libraries

source $::env(COMMON_FLOW_DIR)/setup.tcl
set_thread_count $::env(TOP_THREADS)
set stage_sdc $::env(TOP_SDC)

# Read the partition
read_lef $::env(PARTITION_LEF)

# Load the stage's corners, each with the partition's timing view of that corner
# Placement works at the slow corner alone. The stages behind it repair hold at the
# fast corner too.
set corners slow
if {[info exists ::env(TOP_CORNERS)]} {
  set corners $::env(TOP_CORNERS)
}
set views {}
foreach corner {slow typ fast} {
  set view $::env(PARTITION_[string toupper $corner]_LIB)
  if {$view eq "" && $corner in $corners} {
    puts "setup: no $corner timing view of $::env(PARTITION): paths into and out of the partitions are not timed"
  }
  dict set views $corner [expr {$view eq "" ? {} : [list $view]}]
}
load_corners $corners $views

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
