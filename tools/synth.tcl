# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last, from the flow platform's Liberty, which sign-off times with
read_liberty $liberty/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $liberty/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# Keep the scan flops free for the swap after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers by name and polarity, so that the checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# Read the RTL
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
write_netlist $out/netlist.v

# Report
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_results > $out/results.rpt
write_register_record $out/registers.tsv
