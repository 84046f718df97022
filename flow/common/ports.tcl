# Port buffers

# Put a buffer back at each port that setup repair joined to logic
# Setup repair may take out the buffer that buffer_ports put at a port, or rebuild
# the port's first gates, and sign-off's electrical check refuses a port that meets
# logic. A buffer, inverter or delay cell at the port passes, and the port's antenna
# diode stays on the port's own net.
proc buffer_bare_ports {block} {
  set passing {^sg13g2_(buf|inv|dlygate|antennanp)}
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![regexp $passing [[[$iterm getInst] getMaster] getName]]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {![llength $loads]} continue
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name port_buffer -net_name port_net
    } else {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [[$iterm getInst] getMaster]
        }
      }
      if {$driver eq "" || [regexp $passing [$driver getName]]} continue
      insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer -net_name port_net
    }
    puts "ports: $name buffered again"
    incr count
  }
  puts "ports: $count ports buffered again"
}
