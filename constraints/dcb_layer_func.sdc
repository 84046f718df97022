# Layer partition, functional mode

# Clocks
create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en and test_mode low in sign-off only. The layout flow leaves them
# free so that the shift paths get their hold repair in the same run.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode deselects every scan input.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes every reset through its synchronizer.
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] dcb_layer_ports.sdc]

# Scan enable in the layout flow
# scan_en changes only between shift cycles, whose clocks run at 40 ns, six core
# periods, and sign-off holds it by case analysis in both modes. The flow builds its
# tree against the shift period, not the core clock's.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 6 -setup -from [get_ports scan_en]
  set_multicycle_path 5 -hold -from [get_ports scan_en]
}

# Scan ports
# The lockup latch of each clk chain opens on the low phase of clk, so its path to
# scan_out starts half a period late. The next partition takes that chain's scan_in
# only at a scan flop's SCD pin, which scan_en = 0 deselects in this mode, so the
# path carries no functional data. It loses its setup check and keeps its hold check.
set_false_path -setup -to $core_scan_out

# SRAM reads
# The macro's datasheet gives no cycle time and a 7.35 ns access at the slow corner,
# more than the period. The line banks therefore access a macro in at most one of any
# two consecutive cycles and take A_DOUT only at the second edge after the read's edge,
# with no logic between. The RTL asserts this rule and the model checker proves it, so
# each macro's read data get two cycles into their capture registers, and their hold
# check stays at the read's edge.
set video_capture [get_pins {u_banks.video_rdata*/D}]
set depth_capture [get_pins {u_banks.depth_rdata*/D}]
# Read data of video bank 0, two cycles
set_multicycle_path 2 -setup -through [get_pins {u_banks.u_vbuf0.u_sram/A_DOUT[*]}] -to $video_capture
# Read data of video bank 0, hold at the read's edge
set_multicycle_path 1 -hold -through [get_pins {u_banks.u_vbuf0.u_sram/A_DOUT[*]}] -to $video_capture
# Read data of video bank 1, two cycles
set_multicycle_path 2 -setup -through [get_pins {u_banks.u_vbuf1.u_sram/A_DOUT[*]}] -to $video_capture
# Read data of video bank 1, hold at the read's edge
set_multicycle_path 1 -hold -through [get_pins {u_banks.u_vbuf1.u_sram/A_DOUT[*]}] -to $video_capture
# Read data of mask and depth bank 0, two cycles
set_multicycle_path 2 -setup -through [get_pins {u_banks.u_mdbuf0.u_sram/A_DOUT[*]}] -to $depth_capture
# Read data of mask and depth bank 0, hold at the read's edge
set_multicycle_path 1 -hold -through [get_pins {u_banks.u_mdbuf0.u_sram/A_DOUT[*]}] -to $depth_capture
# Read data of mask and depth bank 1, two cycles
set_multicycle_path 2 -setup -through [get_pins {u_banks.u_mdbuf1.u_sram/A_DOUT[*]}] -to $depth_capture
# Read data of mask and depth bank 1, hold at the read's edge
set_multicycle_path 1 -hold -through [get_pins {u_banks.u_mdbuf1.u_sram/A_DOUT[*]}] -to $depth_capture

# Clock domain crossings
# clk and ring_clk are asynchronous. Every crossing goes through dcb_sync or is
# held data qualified by a synchronized toggle. The paths keep a bound of one core
# period (6.667 ns) for skew between the bits, less than the two cycles of the
# receiving clock that the qualifier spends in its synchronizer, and lose only their
# hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
