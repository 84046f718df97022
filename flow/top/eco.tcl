# Top-level clock balance ECO

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/route.odb extracted
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
set ::reports $::env(TOP_REPORTS)

# Silence the legalizer's warning about the route stage's fixed decaps, which it counts as fill
suppress_message DPL 37

# Resize the drivers of early and late clock groups on the routed wires
# The route stage's trim buffers move a group by 0.12 ns or more, so some groups
# overshoot. Each round changes drivers, routes the changed nets again and
# extracts the wires for the next. Only the first rounds may add trim buffers.
proc balance_rounds {rounds insert_rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::balance_may_insert [expr {$round <= $insert_rounds}]
    global_route -start_incremental
    set changed 0
    foreach clock {clk ring_clk} {
      incr changed [balance_drivers $clock $::env(PARTITION_SLOW_LIB) $::env(TOP_ECO_CELLS) $::env(TOP_ECO_WINDOW)]
    }
    puts "eco: [free_decaps] decap cells freed for new and resized cells"
    detailed_placement
    global_route -end_incremental -allow_congestion
    puts "eco: round $round, $changed clock drivers changed"
    if {$changed == 0} break
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
      {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1
    stage_parasitics extracted
  }
}
balance_rounds $::env(TOP_ECO_ROUNDS) [expr {$::env(TOP_ECO_ROUNDS) - 3}]

# Repair hold that the new clock arrivals broke
stage_parasitics extracted
set hold [worst_slack -min]
puts [format "eco: hold WNS %.3f ns after the clock changes" $hold]
if {$hold < $::env(TOP_ROUTE_HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
  puts "eco: [free_decaps] decap cells freed for new and resized cells"
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
    {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1
}

# Repair the last setup misses on the extracted wires
# The clock changes and hold buffers can leave a few west inputs a few
# picoseconds short of their budget. Hold is checked again behind the repair.
stage_parasitics extracted
set setup [worst_slack -max]
puts [format "eco: setup WNS %.3f ns after the hold repair" $setup]
if {$setup < $::env(TOP_ECO_SETUP_MARGIN)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
  puts "eco: [free_decaps] decap cells freed for new and resized cells"
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
    {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1
  stage_parasitics extracted
  puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns after the setup repair" [worst_slack -max] [worst_slack -min]]
}

# Shorten the delay cells on the west inputs' paths that miss setup
# The hold repair before routing put up to a dozen buffers and delay cells on some
# input paths. On the extracted wires their setup at the slow corner misses by
# tens of picoseconds while hold at the fast corner keeps about twice its margin,
# so each input buffer and hold buffer on such a path takes the longest shorter
# cell that keeps the trade's own hold margin, until the path meets setup.
proc shorten_input_paths {} {
  stage_parasitics extracted
  global_route -start_incremental
  set ladder $::env(TOP_ECO_INPUT_CELLS)
  set shortened 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $::env(TOP_ECO_SETUP_MARGIN)] {
    # The path's pins run from the endpoint back to the startpoint
    set pins [lreverse [[$path_end path] pins]]
    if {![[lindex $pins 0] is_top_level_port]} continue
    set endpoint [$path_end pin]
    set insts {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match input* $name] || [string match hold* $name]} {
        if {$name ni $insts} { lappend insts $name }
      }
    }
    foreach name $insts {
      if {[get_property $endpoint slack_max] >= $::env(TOP_ECO_SETUP_MARGIN)} break
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set step [lsearch $ladder $cell]
      if {$step < 0} continue
      set out [get_pins -of_objects $inst -filter "direction == output"]
      foreach shorter [lrange $ladder [expr {$step + 1}] end] {
        replace_cell $inst $shorter
        if {[get_property $out slack_min] < $::env(TOP_ECO_INPUT_HOLD_MARGIN)} {
          replace_cell $inst $cell
          break
        }
        set cell $shorter
        if {[get_property $endpoint slack_max] >= $::env(TOP_ECO_SETUP_MARGIN)} break
      }
      if {$cell ne [get_property $inst ref_name]} {
        error "eco: $name is [get_property $inst ref_name], expected $cell"
      }
      if {[lsearch $ladder $cell] != $step} {
        incr shortened
        puts [format "eco: %s %s, setup %.3f ns at %s, hold %.3f ns" $name $cell \
          [get_property $endpoint slack_max] [get_full_name $endpoint] [get_property $out slack_min]]
      }
    }
  }
  puts "eco: [free_decaps] decap cells freed for new and resized cells"
  detailed_placement
  global_route -end_incremental -allow_congestion
  puts "eco: $shortened delay cells on input paths shortened"
  if {$shortened > 0} {
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
      {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1
  }
}
shorten_input_paths

# Resize the clock drivers again on the repaired wires
# The repairs and their route move some groups by 20 ps or more, past the window.
stage_parasitics extracted
balance_rounds $::env(TOP_ECO_LATE_ROUNDS) 0

# Shorten the input paths again
# The late rounds move the west stations' clock by up to tens of picoseconds, which
# can take an input path that met setup below its budget.
shorten_input_paths
stage_parasitics extracted
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns at the end" [worst_slack -max] [worst_slack -min]]

# Check the antennas
check_antennas -report_file $::reports/eco_antenna.rpt

write_db $::env(TOP_RESULTS)/eco.odb
