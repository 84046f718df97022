# ECO database rule and antenna check

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)
set reports $::env(REPORT_DIR)
file mkdir $reports

# Count the rule violations of the whole partition
# The check reports opens and dead ends of the wiring only in its log, which
# the log check fails.
drt::check_drc -output_file $reports/eco_drc.rpt
set report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "eco: $violations routing violations, see $reports/eco_drc.rpt"
}

# Fail on an antenna violation
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas ne "" && $antennas != 0} {
  error "eco: $antennas antenna violations, see $reports/eco_antenna.rpt"
}
puts "eco: no routing or antenna violations in $::env(STAGE_IN)"
