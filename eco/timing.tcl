# ECO slack of the changed paths

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN) extracted

# Find the D pins of the registers that each changed path ends at
proc register_pins {names} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet "[string map {[ \\[ ] \\]} $name]\$*/D"]
    if {[llength $found] != 1} {
      error "eco: [llength $found] D pins for register $name"
    }
    lappend pins {*}$found
  }
  return $pins
}
set groups [dict create \
  video_done [list -to [register_pins {u_writer.video_done}]] \
  count_select [list -through [get_pins {_19005_/X}]] \
  ring_read [list -to [register_pins {u_ring.u_port.read_hold[0] u_ring.u_port.read_hold[1]}]]]

# Add the paths through the spares that the patch uses, which start unconnected
dict set groups writer_spare [list -through [get_pins {spare8_or2_1/X}]]
dict set groups ring_read_spares [list -through [get_pins {spare7_or2_1/X spare7_mux2_1/X}]]

# Write the worst setup and hold slack of each group at both corners, in ns
set handle [open $::env(ECO_TIMING) w]
dict for {group selection} $groups {
  set pins [lindex $selection 1]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths {*}$selection -path_delay $delay -scene $corner -group_path_count 1000 \
        -endpoint_path_count 1]
      set worst {}
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        set line "$group $corner $check none [llength $pins] -"
      } else {
        set line [format "%s %s %s %.3f %d %s" $group $corner $check [expr {[$worst slack] * 1e9}] [llength $pins] \
          [get_full_name [[$worst vertex] pin]]]
      }
      puts $handle $line
      puts "timing: $line"
    }
  }
}
close $handle
