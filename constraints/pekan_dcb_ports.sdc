# Top port budgets

source /opt/signoff/sdc.tcl

# Port environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Layer video buses and raster reference, west edge
set core_clock [at_mean_arrival clk]
set west_inputs [get_ports {layer*_tdata* layer*_tvalid layer*_tuser layer*_tlast ref_*}]
set_input_delay {*}$core_clock -max 5.0 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports layer*_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports layer*_tready]

# Output pixel stream, east edge
set_output_delay {*}$core_clock -max 4.0 [get_ports pix_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_*]

# Register ring, in on the west edge and out on the east edge
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

# Scan chains, chains 0 and 1 on ring_clk and chains 2 to 10 on clk
set ring_scan_in [get_ports {scan_in[0] scan_in[1]}]
set ring_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$ring_clock -max 16.0 $ring_scan_in
set_input_delay {*}$ring_clock -min 0.0 $ring_scan_in
set_output_delay {*}$ring_clock -max 16.0 $ring_scan_out
set_output_delay {*}$ring_clock -min 0.0 $ring_scan_out
set_input_delay {*}$core_clock -max 16.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 16.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# Test controls, south edge
# scan_en and test_mode are timed against clk from 2.0 ns, so that they get buffer
# trees. They change only between shift cycles, so the layout flow gives them the
# 40 ns shift period, and their trees may take longer than a core period.
set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]

# Asynchronous resets, south edge
# Each reset is asserted at any time. It is released through its synchronizer, or in
# test mode straight from the port to every flop while the clocks run at 40 ns. The
# raw reset keeps a bound of half that period across the die and loses its hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Assertion of an asynchronous reset has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
