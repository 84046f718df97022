# Flat timing across both levels

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Liberty of the cells and the SRAM: the flow platform's copy, which sign-off times with
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(CHECK_OUT)
file mkdir $out

# Read the corner's cells and SRAM
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells sram_corner
read_liberty $liberty/$cells.lib
read_liberty $liberty/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib

# Link the top with every partition in place
read_verilog $::env(CHECK_LAYER_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design pekan_dcb
set partitions {u_layer0 u_layer1 u_layer2 u_layer3}
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} {
    error "flat: no partition $partition in the top netlist"
  }
}

# Annotate the top's wires, then each partition's own
read_spef $::env(CHECK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(CHECK_LAYER_SPEF)
}

# Count the loaded nets that the files leave without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "flat: unread annotation report"
}
# Partly annotated nets, whose loads the file does not join to the driver, are only counted.
set unannotated 0
set partial 0
set section ""
set listing [open $out/unannotated.rpt w]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name - section]} continue
  if {$name eq ""} continue
  if {$section ne ""} {
    incr partial
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "flat: unread driver $name in the annotation report"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue

  # Skip the tie nets, which the placement estimate leaves out
  set sources [lsort -unique [lmap cell [get_fanin -to $pin -startpoints_only -only_cells -trace_arcs all] {
    string match sg13g2_tie* [get_property $cell ref_name]
  }]]
  if {$sources eq "1"} continue
  puts $listing $name
  incr unannotated
}
close $listing
puts "flat: $unannotated loaded nets without parasitics, $partial partly annotated"

# Read the mode's constraints as sign-off does, clocks propagated
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Setup and hold at the slow corner, hold at the fast one
# Each check writes its own reports, and one row of the summary for each check.
set edges {
  {u_layer0 west in} {u_layer1 west in} {u_layer2 west in} {u_layer3 west in} {u_layer3 east out}
}
set buses {chain {chain_DIR_*} video {vid_DIR_*} setup {setup_DIR_*} ring {ring_DIR_*} scan {scan_DIR*}
  control {rst_n ring_rst_n scan_en test_mode}}
set checks [dict get {slow {setup hold} fast {hold}} $corner]
set summary [open $out/summary.tsv w]
set rows [open $out/edges.tsv w]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [worst_slack -$side]
  set tns [total_negative_slack -$side]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 > $out/worst_$check.rpt

  # Judge the paths between registers apart from the top's ports
  # The ports' budgets count from the mean clock arrival of the flat design, partitions
  # included, which is not the top's own, so their paths are only reported here.
  set registers [all_registers]
  set paths [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "flat: no $check path between registers"
  }
  set internal [get_property [lindex $paths 0] slack]
  report_checks -from $registers -to $registers -path_delay $side -group_path_count 5 \
    -format full_clock_expanded -digits 3 > $out/registers_$check.rpt
  puts [format "flat: %s %s %s worst slack %.3f ns between registers, %.3f ns with ports, total negative %.3f ns" \
    $mode $corner $check $internal $worst $tns]
  puts $summary [join [list $mode $corner $check $internal $worst $tns $unannotated $partial] \t]

  # Worst path across each partition edge, by bus
  file delete $out/edges_$check.rpt
  foreach edge $edges {
    lassign $edge partition side_name direction
    dict for {bus patterns} $buses {
      if {$bus eq "control" && $direction eq "out"} continue
      set names [lmap pattern [string map [list DIR $direction] $patterns] { string cat $partition/$pattern }]
      set pins [get_pins -quiet $names]
      if {$pins eq ""} {
        error "flat: no pins $names"
      }
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts $rows [join [list $mode $corner $check "$partition $side_name" $bus none - -] \t]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $rows [join [list $mode $corner $check "$partition $side_name" $bus $slack $start $end] \t]
      puts [format "flat: %s %s %-7s %7.3f ns  %s -> %s" "$partition $side_name" $bus $check $slack $start $end]
      report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3 >> $out/edges_$check.rpt
    }
  }
}
close $summary
close $rows

if {!$::env(CHECK_SKEW)} {
  exit
}

# Registers of the top that launch into a partition or capture from one
set into {}
set from {}
foreach partition $partitions {
  lappend into {*}[get_pins $partition/* -filter "direction == input"]
  lappend from {*}[get_pins $partition/* -filter "direction == output"]
}
set boundary {}
foreach cell [concat [get_fanin -to $into -startpoints_only -only_cells] \
    [get_fanout -from $from -endpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne "" && ![string match u_layer* $name]} {
    dict set boundary $name 1
  }
}

# Clock arrival at every flop of each partition and at the top's boundary flops
# The late arrival counts at the slow corner and the early one at the fast corner.
# A flop behind a clock gate whose enable is a constant 0 in this context (the
# skid buffers of a partition's unused video slots) gets no clock at all; it is
# listed apart and has no arrival to compare.
set arrivals [open $out/clock_arrivals.tsv w]
set stopped [open $out/clock_stopped.txt w]
foreach clock {clk ring_clk} {
  set count 0
  set stopped_count 0
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_property $pin instance]
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {![regexp {^(u_layer\d)/} $name - group]} {
      if {![dict exists $boundary $name]} continue
      set group top
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[string trim $text] eq "" && [llength [get_property $pin clocks]] == 0} {
      puts $stopped [join [list $mode $corner $clock [get_full_name $pin]] \t]
      incr stopped_count
      continue
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
      error "flat: unread arrival at [get_full_name $pin]: $text"
    }
    set arrival [expr {$corner eq "slow" ? $late : $early}]
    puts $arrivals [join [list $mode $corner $clock $group [get_full_name $pin] $arrival] \t]
    incr count
  }
  puts "flat: $clock arrival at $count flops, $stopped_count flops whose clock a constant stops"
}
close $arrivals
close $stopped
