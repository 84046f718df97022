# Top-level global placement

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/scan.odb

# Join the scan flops' supply pins
global_connect

# Route signals up to TopMetal1, which leaves TopMetal2 to the supply
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Hold the reset synchronizers and stages in a corner of the west region, by the reset pins
# Left free, they follow the resolve's registers to the east region, and every reset
# path then crosses the die twice. The box is closed to all other cells.
source $::env(TOP_PLACES)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block reset_units]
lassign $reset_box x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region reset_units]
set members 0
foreach inst [$block getInsts] {
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {$unit in $::env(TOP_RESET_UNITS)} {
    $group addInst $inst
    incr members
  }
}
puts "place: $members cells of $::env(TOP_RESET_UNITS) held by the reset pins"
if {$members == 0} {
  error "place: no cell of $::env(TOP_RESET_UNITS) found"
}

# Buffer the ports, so that the port delays see a known driver and load
# Setup repair took a reset port's buffer out of its most critical loads, so each
# input's own net is kept to its buffer alone. The clock nets stay free for the tree.
buffer_ports -inputs -outputs
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# Place the top's cells in its own regions
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -random_seed 1
estimate_parasitics -placement

# Repair slew, capacitance and fan-out
# The repeaters of the long nets to the partitions and the east region go into the
# channels, which the soft blockages keep free for them.
repair_design
share_ties 8 40
detailed_placement

# Repair setup, which mends the long reset paths across the die to the east region
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_checks -unconstrained -path_delay max -group_path_count 5 > $reports/place_unconstrained.rpt
with_output_to_variable summary {
  report_checks -path_delay max -group_path_count 1 -format end
  report_tns
  report_design_area
}
puts $summary
set handle [open $reports/place_summary.rpt w]
puts $handle $summary
close $handle

# Report the functional view as sign-off times it
# The flow leaves test_mode and scan_en free, so the raw reset bypass and the shift
# paths are timed above; sign-off holds both at 0 in the functional mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup_func.rpt
with_output_to_variable summary {
  report_checks -path_delay max -group_path_count 1 -format end
  report_tns
}
puts "functional view: $summary"
set handle [open $reports/place_summary.rpt a]
puts $handle "functional view (test_mode and scan_en at 0):"
puts $handle $summary
close $handle
unset_case_analysis [get_ports {test_mode scan_en}]

# Save the placed design
write_db $::env(TOP_RESULTS)/place.odb
write_def $::env(TOP_RESULTS)/place.def
