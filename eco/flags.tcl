# Instances and nets held by dont_touch

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# List the held instances and nets, one a line
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held "net [$net getName]"
  }
}
set handle [open $::env(ECO_FLAGS) w]
puts $handle [join [lsort $held] \n]
close $handle
puts "eco: [llength $held] instances and nets held by dont_touch in $::env(STAGE_IN)"
