# Paths first: every failing endpoint of a routed design timed flat at a new
# period, one corner and mode in one session

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells sram_corner
read_liberty $liberty/$cells.lib
read_liberty $liberty/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib

read_verilog $::env(CHECK_LAYER_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design pekan_dcb
read_spef $::env(CHECK_TOP_SPEF)
foreach partition {u_layer0 u_layer1 u_layer2 u_layer3} {
  read_spef -path $partition $::env(CHECK_LAYER_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# One row for each failing endpoint: slack, start, end, launch and capture
# clocks, data delay, and the cells of the path
set side [dict get {setup max hold min} $::env(CHECK_SIDE)]
set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set rows [open $out/failing_$::env(CHECK_SIDE).tsv w]
puts $rows [join {slack start end start_clock end_clock data_ns cells} \t]
set unread 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set data -
  set cells {}
  # The data delay and the cells along the path, where the path's points can be read
  if {![catch {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set data [format %.3f [expr {$last - $first}]]
    foreach point $points {
      set pin [get_property $point pin]
      set inst [get_property $pin instance]
      if {$inst ne "" && [get_property $pin direction] eq "output"} {
        lappend cells [get_property $inst ref_name]
      }
    }
  } message]} {
  } else {
    incr unread
  }
  puts $rows [join [list [get_property $path slack] $start $end \
    [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]] \
    $data [join $cells ,]] \t]
}
close $rows
puts "paths: $::env(CHECK_SIDE) $corner: [llength $paths] failing endpoints, $unread without readable points"
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $out/worst_$::env(CHECK_SIDE).rpt
