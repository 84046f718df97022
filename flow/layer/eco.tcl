# Layer partition routing ECO

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $::env(REPORT_DIR)

# Find the nets to route again
set nets {}
foreach name $::env(LAYER_ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: no routed net $name"
  }
  lappend nets $net
}

# Route them again from Metal2 up
# The router reached each of these nets' Metal1 pins by a Metal1 wire with small
# patches beside the pin, which its own check passes and sign-off's routing check
# reads as a spacing fault. From Metal2 up the router must reach the pin by a via
# on the pin itself. The other nets keep their wires.
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  {*}[route_options $::env(LAYER_ROUTE_SECONDS)] -verbose 1

# Fail on a violation or an antenna fault that the router left
set report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "$violations routing violations left, see $reports/eco_drc.rpt"
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas ne "" && $antennas != 0} {
  error "$antennas antenna violations, see $reports/eco_antenna.rpt"
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "eco: [$net getName] was not routed again"
  }
}
puts "eco: [llength $nets] nets routed again: $::env(LAYER_ECO_NETS)"

write_db $::env(STAGE_ODB)
