# Layer partition clock tree

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

set block [ord::get_db_block]

# Take the SRAM clock pins off the register tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm A_CLK]
  if {[[$pin getNet] getName] ne "clk"} {
    error "[$inst getName]/A_CLK is not on clk"
  }
  $pin disconnect
  lappend sram_clocks $pin
}

# Build the register trees
# The kit's fanout limit of 8 holds on clock nets too, and bounding the skew
# keeps the tree from spending it on data paths.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter $::env(LAYER_CTS_CLUSTER_UM) \
  {*}[tree_options $::env(LAYER_CTS_SKEW)] -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16
source $::env(COMMON_FLOW_DIR)/spares.tcl
hold_spare_flops

# Clock the SRAMs from a buffer of their own behind the tree's root buffer
# Their clock comes 0.35 ns (fast corner) to 0.85 ns (slow) before the
# registers'. The reads have two cycles and need none of it; the lead is kept
# for the inputs' hold (A_DIN asks 0.433 ns at the fast corner), which without
# it would miss by about 0.07 ns on some 300 pins.
set port_net [[$block findBTerm clk] getNet]
set root_net {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$root_net eq ""} {
  error "the clock tree of clk has no root buffer"
}
set x 0
set y 0
foreach pin $sram_clocks {
  set box [$pin getBBox]
  incr x [expr {[$box xCenter] / [llength $sram_clocks]}]
  incr y [expr {[$box yCenter] / [llength $sram_clocks]}]
}
set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buffer]
$sram_buffer setLocation $x $y
$sram_buffer setPlacementStatus PLACED
[$sram_buffer findITerm A] connect $root_net
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_buffer findITerm X] connect $sram_net
foreach pin $sram_clocks {
  $pin connect $sram_net
}

# Clock each lockup latch from the leaf of the last flop of its chain
source $::env(COMMON_FLOW_DIR)/scan.tcl
hang_lockups $block
detailed_placement

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
foreach pin $sram_clocks {
  report_arrival -scene slow [[$pin getInst] getName]/A_CLK -digits 3
}

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $::env(LAYER_CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(LAYER_CTS_HOLD_MARGIN)
source $::env(COMMON_FLOW_DIR)/ports.tcl
buffer_bare_ports [ord::get_db_block]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(STAGE_ODB)
