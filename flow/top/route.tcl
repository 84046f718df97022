# Top-level detailed route

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/groute.odb global_routing
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set reports $::env(TOP_REPORTS)

# Place decap cells where the top's own grid drops most, ahead of the router
# After routing, a decap beside some neighbours breaks the kit's Metal1 spacing rule
# (M1.b). They are fixed, so the legalization behind the clock trim below and in the
# ECO stage leaves them where they are, and fill takes the rest of the rows.
# Keep free sites beside every clock buffer, where the clock trim below and the
# balance ECO resize and add buffers. With the decap packed against them, the ECO's
# legalization moved logic cells by 50 um.
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend clock_buffers [$inst getName]
  }
}
set_placement_padding -instances [get_cells $clock_buffers] -left $::env(TOP_ROUTE_CLOCK_ROOM) -right $::env(TOP_ROUTE_CLOCK_ROOM)
# Keep decap out of the reset units' fence as well
# The fence is closed to other cells, and the buffers that the clock trim and hold repair
# below put ahead of its registers join it. Filled with decap to the last site, it left
# the legalizer 47 sites short for two trim buffers. The target is met outside it.
set fence_blockages {}
foreach region [[ord::get_db_block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_blockages [odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $::env(TOP_ROUTE_DECAP_TARGET_PF) -cells $::env(TOP_ROUTE_DECAP_CELLS) -net VDD
global_connect
set_placement_padding -instances [get_cells $clock_buffers] -left 0 -right 0
foreach blockage $fence_blockages {
  odb::dbBlockage_destroy $blockage
}

# Fix the decaps in place and count them
set decap_caps [dict create {*}$::env(TOP_ROUTE_DECAP_CELLS)]
set decaps 0
set decap_pf 0.0
set decap_um2 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![dict exists $decap_caps [$master getName]]} continue
  $inst setPlacementStatus FIRM
  incr decaps
  set decap_pf [expr {$decap_pf + [dict get $decap_caps [$master getName]]}]
  set decap_um2 [expr {$decap_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "route: %d decap cells, %.0f um2, %.0f pF (target %.0f pF)" $decaps $decap_um2 $decap_pf $::env(TOP_ROUTE_DECAP_TARGET_PF)]

# Silence the legalizer's warning about fill
# It counts the decaps as fill (DPL-0037) and would have them removed first. Being
# fixed, they stand in its grid as obstacles and never move.
suppress_message DPL 37

# Route on the guides, and stop a route that does not converge
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
  {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1

# Bring the partitions' registers and the top's boundary registers together
# Only the routed wires show how far the east region and the partitions' pins run
# ahead of the rest, so the early groups get a buffer each in a second routing pass.
# Hold is repaired again behind it.
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
stage_parasitics extracted
global_route -start_incremental
set added 0
foreach clock {clk ring_clk} {
  incr added [trim_latency $clock $::env(PARTITION_SLOW_LIB) $::env(TOP_ROUTE_TRIM_CELLS)]
}
puts "route: $added clock buffers ahead of early groups"
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
puts "route: [free_decaps] decap cells freed for new and resized cells"
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
  {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1

# Size the trim buffers on the routed wires, and route again where any changed
stage_parasitics extracted
global_route -start_incremental
set resized 0
foreach clock {clk ring_clk} {
  incr resized [size_trims $clock $::env(PARTITION_SLOW_LIB) $::env(TOP_ROUTE_TRIM_CELLS)]
}
puts "route: [free_decaps] decap cells freed for new and resized cells"
detailed_placement
global_route -end_incremental -allow_congestion
if {$resized} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
    {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1
}

# Check the antennas
check_antennas -report_file $reports/route_antenna.rpt

write_db $::env(TOP_RESULTS)/route.odb
