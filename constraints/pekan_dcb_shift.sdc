# Top level, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift selects every scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift holds every reset at its port, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pekan_dcb_ports.sdc]

# Clock domain crossings
# Each chain stays in one domain, and the functional crossings stay asynchronous,
# so they keep the functional mode's bound of one core period and lose their hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
