# Hand-off SDC of one level and mode

set folder $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] corners.tcl]

# Load the one corner of this SDC, as sign-off times each corner in a session of
# its own: the port budgets' reference pins stand at the registers' mean arrival,
# which moves with the corner.
set corners [dict filter $corners key $::env(HANDOFF_CORNER)]
define_corners {*}[dict keys $corners]
dict for {corner files} $corners {
  foreach lib [corner_libraries $folder $level $corner] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $folder/netlist/$level.v
link_design $level
dict for {corner files} $corners {
  read_spef -corner $corner $folder/spef/${level}_$corner.spef
}

# Read the committed constraints as sign-off reads them
# The mode variable is set only here. The constraints hold scan_en and test_mode
# at 0 under it, which the layout flow leaves free.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(LAYER_CORNER)
set ::clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  puts [format "write_sdc: %s %s %s setup %.3f ns, hold %.3f ns with the committed constraints" $level $mode $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Write what the timer holds, then give it a title
set raw $out.raw
write_sdc -no_timestamp -digits 6 $raw
set reader [open $raw]
set lines [split [read $reader] \n]
close $reader
file delete $raw

set kept {}
foreach line $lines {
  if {[string match "#*" $line]} continue
  # Leave each driver's library to the corner being timed, as sign-off does.
  regsub { -library \S+} $line {} line
  lappend kept $line
}
set text [join $kept \n]

# Refuse anything that needs the sign-off installation or the environment
foreach pattern {{\msource\M} {\menv\M} {::} {\mif\s*\{} {\minfo\M} {at_mean_arrival}} {
  if {[regexp -line "^.*$pattern.*\$" $text bad]} {
    error "write_sdc: $out would hold '$bad'"
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[regexp "\\-clock \\\[get_clocks \\{$name\\}\\\]" $text] && ![regexp "\\-clock \\\[get_clocks \\{$name\\}\\\] \[^\n\]*-reference_pin" $text]} {
    error "write_sdc: the port delays of $name have no reference pin"
  }
}

set writer [open $out w]
puts $writer "# Pekan-DCB $level, mode $mode"
puts $writer "# Written by flow/handoff/write_sdc.tcl from [file tail $source_sdc] in a session of the slow, typical and fast corners; do not edit."
puts $writer $text
close $writer
puts "write_sdc: $out"
