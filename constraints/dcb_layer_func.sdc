# Layer partition, functional mode

# Clocks
create_clock -name clk -period 10.0 [get_ports clk]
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

# Scan ports
# The lockup latch of each clk chain opens on the low phase of clk, so its path to
# scan_out starts half a period late. The next partition takes that chain's scan_in
# only at a scan flop's SCD pin, which scan_en = 0 deselects in this mode, so the
# path carries no functional data. It loses its setup check and keeps its hold check.
set_false_path -setup -to $core_scan_out

# Clock domain crossings
# clk and ring_clk are asynchronous. Every crossing goes through dcb_sync or is
# held data qualified by a synchronized toggle, so the paths keep a 10 ns bound
# for skew between the bits and lose only their hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
