# Hold slack through the hold cells of a final database

source $::env(GROWTH_SETUP)
open_stage $::env(GROWTH_ODB) extracted

# Hold buffers by name, and every delay cell, which hold repair also makes of other buffers
set cells [get_cells -quiet hold*]
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *] {
  if {$cell ni $cells} {
    lappend cells $cell
  }
}
if {![llength $cells]} {
  error "hold: no hold cell in $::env(GROWTH_ODB)"
}

# Write the worst hold slack through each cell and the cell's own delay on that path, at each corner
set out [open $::env(GROWTH_HOLD) w]
foreach cell $cells {
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  foreach corner {slow fast} {
    set paths [find_timing_paths -through $output -path_delay min -scene $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $out [join [list $name [get_property $cell ref_name] $corner none 0] \t]
      continue
    }
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals [get_full_name $input]]}]
    puts $out [join [list $name [get_property $cell ref_name] $corner [get_property $path slack] $delay] \t]
  }
}
close $out
puts "hold: [llength $cells] hold cells of $::env(GROWTH_ODB) in $::env(GROWTH_HOLD)"
