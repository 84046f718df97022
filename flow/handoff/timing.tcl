# Timing of one hand-off level at one corner, from the hand-off folder alone

set folder $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
source [file join [file dirname [info script]] corners.tcl]

# Link the level and read its parasitics
foreach lib [corner_libraries $folder $level $corner] {
  read_liberty $lib
}
read_verilog $folder/netlist/$level.v
link_design $level
read_spef $folder/spef/${level}_$corner.spef

# Read the mode's constraints
# Recovery, removal and clock gating checks are switches of the timer, not of the
# SDC, and sign-off turns them on.
read_sdc $folder/sdc/${level}_${mode}_$corner.sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts [format "timing: %s %s %s setup %.6f hold %.6f" $level $mode $corner [worst_slack -max] [worst_slack -min]]
if {![info exists ::env(HANDOFF_CLOCKS)]} {
  exit
}

# Write the clock insertion delay of the level's registers and of its blocks' clock pins
# Each figure is midway between the early and the late arrival of the rising edge,
# as the port budgets count it, with the port's own driver included.
set table [open $::env(HANDOFF_CLOCKS) w]
puts $table [join {level corner clock where pins early mean late} \t]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set middle {}
  set late {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    lappend early $min
    lappend late $max
    lappend middle [expr {($min + $max) / 2}]
  }
  if {![llength $middle]} {
    error "timing: no register on $name"
  }
  puts $table [join [list $level $corner $name registers [llength $middle] \
    [format %.4f [tcl::mathfunc::min {*}$early]] \
    [format %.4f [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]] \
    [format %.4f [tcl::mathfunc::max {*}$late]]] \t]
}

foreach instance [get_cells *] {
  if {[string match sg13g2_* [get_property $instance ref_name]]} continue
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    puts $table [join [list $level $corner [get_name [lindex [get_property $pin clocks] 0]] [get_full_name $pin] 1 \
      [format %.4f $min] [format %.4f [expr {($min + $max) / 2}]] [format %.4f $max]] \t]
  }
}
close $table
puts "timing: clock insertion delays in $::env(HANDOFF_CLOCKS)"
