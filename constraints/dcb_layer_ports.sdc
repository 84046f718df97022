# Layer partition port budgets

source /opt/signoff/sdc.tcl

# Budget, one set for every instance
# Late edge: in release 1.4 the partition's deepest input path takes 2.47 ns of its
# budget (rst_n, and 2.30 ns for the video inputs), its deepest output path 1.94 ns
# (vid_in_tready), uncertainty and setup included. 4.0 ns outside leaves 2.667 ns of
# the 6.667 ns period inside for each. A path from a register of one partition into
# the next then keeps 6.667 - 2 x 2.667 = 1.333 ns for the top's channel, of which
# release 1.4's takes at most 0.97 ns.
# Early edge: the fastest sg13g2_dfrbpq_1 clock-to-Q of the fast Liberty is 0.106 ns
# (1 fF, 19 ps clock slew), 0.100 ns after the 5 % early derate. Less the 0.100 ns
# allowed for skew between partitions, the neighbour's data can come 0.0 ns after the
# mean clock arrival, so every partition pads its own inputs for hold.
set outside_max 4.0
set outside_min 0.0

# Port environment
# Timing views leave the driver out, which would otherwise be counted into every arc.
if {![info exists ::env(LAYER_CORNER)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Scan chains 0 and 1 shift on ring_clk, chains 2 to 10 on clk
set ring_scan_in [get_ports {scan_in[0] scan_in[1]}]
set ring_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

# Core clock interfaces
set core_clock [at_mean_arrival clk]
set core_inputs [concat [get_ports {chain_in_* vid_in_tdata* vid_in_tvalid* vid_in_tuser* vid_in_tlast* vid_in_tag* vid_out_tready* setup_in_* rst_n}] $core_scan_in]
set core_outputs [concat [get_ports {chain_out_* vid_out_tdata* vid_out_tvalid* vid_out_tuser* vid_out_tlast* vid_out_tag* vid_in_tready* setup_out_*}] $core_scan_out]
set_input_delay {*}$core_clock -max $outside_max $core_inputs
set_input_delay {*}$core_clock -min $outside_min $core_inputs
set_output_delay {*}$core_clock -max $outside_max $core_outputs
set_output_delay {*}$core_clock -min [expr {-$outside_min}] $core_outputs

# Register ring interfaces
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_in_* ring_rst_n}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_out_*}] $ring_scan_out]
set_input_delay {*}$ring_clock -max $outside_max $ring_inputs
set_input_delay {*}$ring_clock -min $outside_min $ring_inputs
set_output_delay {*}$ring_clock -max $outside_max $ring_outputs
set_output_delay {*}$ring_clock -min [expr {-$outside_min}] $ring_outputs

# Test controls
# scan_en and test_mode are timed against clk like any input, so that the scan
# enables get a buffer tree and the layout flow has no untimed endpoint.
set_input_delay {*}$core_clock -max $outside_max [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min $outside_min [get_ports {scan_en test_mode}]
