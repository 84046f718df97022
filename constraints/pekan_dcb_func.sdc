# Top level, functional mode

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

source [file join [file dirname [info script]] pekan_dcb_ports.sdc]

# Scan enable in the layout flow
# scan_en and test_mode change only between shift cycles, whose clocks run at
# 40 ns, six core periods, and sign-off holds them by case analysis in both modes.
# The flow builds their trees against the shift period, not the core clock's.
# Into ring_clk's registers, where test_mode selects the raw reset, the crossing
# bound below would take precedence over the multicycle, so those paths lose their
# setup check in the flow.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 6 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 5 -hold -from [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

# Scan ports
# The clk chains shift at 25 MHz only. Their 16 ns port budgets would be timed
# against the 6.667 ns core clock here, so the paths from their scan inputs to the
# first clk flop's scan input lose their setup check and keep their hold check.
set_false_path -setup -from $core_scan_in
# The paths from their lockup latches to scan_out likewise keep only their hold check.
set_false_path -setup -to $core_scan_out

# Scan links out of the partitions
# Each clk chain leaves a partition from a lockup latch that opens on the low phase of
# clk, so the path to the next element of the chain, a top flop or the next
# partition's first scan flop, has half a period. That flop takes it only at its SCD
# pin, which scan_en = 0 deselects in this mode (the equivalence proof with scan_en at
# 0 shows the scan inputs change nothing), so the path carries data only in shift. It
# loses its setup check here and keeps its hold check, and shift times it in full.
set link_pins {}
foreach layer {u_layer0 u_layer1 u_layer2 u_layer3} {
  for {set chain 2} {$chain < 11} {incr chain} {
    lappend link_pins $layer/scan_out\[$chain\]
  }
}
set_false_path -setup -through [get_pins $link_pins]

# SRAM reads inside the partitions, where they are read flat
# The partitions' own constraints give each macro's read data two cycles into their
# capture registers (a macro is accessed in at most one of two cycles and its A_DOUT
# is taken at the second edge after the read). A partition read as a hardened block
# hides these paths, so the exceptions apply only where its cells are linked.
foreach partition {u_layer0 u_layer1 u_layer2 u_layer3} {
  if {[get_cells -quiet $partition/*] eq ""} continue
  set video_capture [get_pins [string cat $partition {/u_banks.video_rdata*/D}]]
  set depth_capture [get_pins [string cat $partition {/u_banks.depth_rdata*/D}]]
  # Read data of video bank 0, two cycles
  set_multicycle_path 2 -setup -through [get_pins $partition/u_banks.u_vbuf0.u_sram/A_DOUT*] -to $video_capture
  # Read data of video bank 0, hold at the read's edge
  set_multicycle_path 1 -hold -through [get_pins $partition/u_banks.u_vbuf0.u_sram/A_DOUT*] -to $video_capture
  # Read data of video bank 1, two cycles
  set_multicycle_path 2 -setup -through [get_pins $partition/u_banks.u_vbuf1.u_sram/A_DOUT*] -to $video_capture
  # Read data of video bank 1, hold at the read's edge
  set_multicycle_path 1 -hold -through [get_pins $partition/u_banks.u_vbuf1.u_sram/A_DOUT*] -to $video_capture
  # Read data of mask and depth bank 0, two cycles
  set_multicycle_path 2 -setup -through [get_pins $partition/u_banks.u_mdbuf0.u_sram/A_DOUT*] -to $depth_capture
  # Read data of mask and depth bank 0, hold at the read's edge
  set_multicycle_path 1 -hold -through [get_pins $partition/u_banks.u_mdbuf0.u_sram/A_DOUT*] -to $depth_capture
  # Read data of mask and depth bank 1, two cycles
  set_multicycle_path 2 -setup -through [get_pins $partition/u_banks.u_mdbuf1.u_sram/A_DOUT*] -to $depth_capture
  # Read data of mask and depth bank 1, hold at the read's edge
  set_multicycle_path 1 -hold -through [get_pins $partition/u_banks.u_mdbuf1.u_sram/A_DOUT*] -to $depth_capture
}

# Clock domain crossings
# clk and ring_clk are asynchronous. Every crossing goes through dcb_sync or is
# held data qualified by a synchronized request. The paths keep a bound of one core
# period (6.667 ns) for skew between the bits, less than the two cycles of the
# receiving clock that the request spends in its synchronizer, and lose only their
# hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
