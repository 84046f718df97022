# Cell and net list of a saved stage

read_db $::env(GROWTH_ODB)
set block [ord::get_db_block]

# List every instance with its master and the ports on its nets
# Fill and other spacers have no pins, so only their name and master are written.
set cells [open $::env(GROWTH_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set ports {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  puts $cells [join [list [$inst getName] [$master getName] [$master getType] [join [lsort -unique $ports]]] \t]
  incr count
}
close $cells
puts "cells: $count instances of $::env(GROWTH_ODB) in $::env(GROWTH_CELLS)"

if {![info exists ::env(GROWTH_NETS)]} {
  exit
}

# List every signal net with its drivers, loads and ports
set nets [open $::env(GROWTH_NETS) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  puts $nets [join [list [$net getName] [$net getSigType] [join $drivers] [join $loads] [join $ports]] \t]
  incr count
}
close $nets
puts "cells: $count signal nets of $::env(GROWTH_ODB) in $::env(GROWTH_NETS)"
