# Top-level clock tree

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/stitch.odb
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement

# Copy each clock gate for every group of its registers
# The shadow registers' bits lie along the whole west region, so one gate for a
# word would drive a tree over 1.5 mm tall. A copy of the gate beside each group of
# its registers keeps the gated branches short. The copies share the gate's inputs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set span [expr {round($::env(TOP_CTS_GATE_SPAN_UM) * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]

  # Group the registers by square tiles of the span
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] - x y
    dict lappend groups "[expr {$x / $span}] [expr {$y / $span}]" $iterm
  }
  if {[dict size $groups] < 2} continue

  # Fold each group too small for a copy of its own into a larger one beside it
  # A group with no larger neighbour keeps its own copy, so that no gated tree
  # spans more than three tiles: the timer of the layout stages reads a long
  # clock wire as faster than sign-off does.
  set smallest $::env(TOP_CTS_GATE_MIN_REGISTERS)
  set large [dict filter $groups script {tile members} {expr {[llength $members] >= $smallest}}]
  set folded $large
  dict for {tile members} $groups {
    if {[dict exists $large $tile]} continue
    lassign $tile tile_x tile_y
    set nearest $tile
    set nearest_count 0
    foreach other [dict keys $large] {
      lassign $other other_x other_y
      set count [llength [dict get $large $other]]
      if {max(abs($other_x - $tile_x), abs($other_y - $tile_y)) <= 1 && $count > $nearest_count} {
        set nearest $other
        set nearest_count $count
      }
    }
    dict lappend folded $nearest {*}$members
  }
  set groups $folded
  if {[dict size $groups] < 2} {
    continue
  }

  # Keep the largest group on the gate and give each other group a copy
  set order [lsort -integer -decreasing -stride 2 -index 1 [dict map {tile members} $groups {llength $members}]]
  set index 0
  foreach {tile count} $order {
    set members [dict get $groups $tile]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] - member_x member_y
      incr x [expr {$member_x / [llength $members]}]
      incr y [expr {$member_y / [llength $members]}]
    }
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    incr index
    incr copies
  }
}
global_connect
detailed_placement
puts "cts: $copies copies of [llength $gates] clock gates"

# Build the trees of both clocks
# The kit's fanout limit of 8 holds on clock nets too. Each partition's clock pin is
# a sink with the insertion delay of its timing view, so the tree meets the
# partitions' registers rather than their pins.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  {*}[tree_options $::env(TOP_CTS_SKEW)] -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16
source $::env(COMMON_FLOW_DIR)/spares.tcl
hold_spare_flops

# Clock each lockup latch from the leaf of the last flop of its chain
source $::env(COMMON_FLOW_DIR)/scan.tcl
hang_lockups $block
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(TOP_CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
write_stage_reports cts

write_db $::env(TOP_RESULTS)/cts.odb
