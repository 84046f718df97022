# ECO netlist edit

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Read the patch, one pin and its new net a line
set edits {}
set handle [open $::env(ECO_PATCH)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin_name net_name]} {
    error "eco: $::env(ECO_PATCH) line $number is not 'instance pin net': $line"
  }
  lappend edits [lmap name [list $inst_name $pin_name $net_name] {regsub {^\\} $name {}}]
}
close $handle
puts "eco: [llength $edits] pin edits in $::env(ECO_PATCH)"

# Check every name before anything changes
set pins_seen {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  if {[dict exists $pins_seen $inst_name/$pin_name]} {
    error "eco: $inst_name/$pin_name is named twice"
  }
  dict set pins_seen $inst_name/$pin_name 1
  set net [$block findNet $net_name]
  if {[string match eco_* $net_name]} {
    if {$net ne "NULL"} {
      error "eco: new net $net_name is already in the database"
    }
  } elseif {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $net ne "NULL" && [$old getName] eq [$net getName]} {
    error "eco: $inst_name/$pin_name is already on $net_name"
  }
  if {[$inst isDoNotTouch] && ![string match spare* $inst_name]} {
    error "eco: $inst_name is dont_touch and no spare"
  }
}

# Free the used spares, and only those
set spares [lsort -unique [lmap edit $edits {
  set name [lindex $edit 0]
  if {![string match spare* $name]} continue
  set name
}]]
foreach name $spares {
  [$block findInst $name] setDoNotTouch 0
}
puts "eco: dont_touch cleared on [llength $spares] spares: $spares"

# Make the new nets
set created {}
foreach edit $edits {
  set net_name [lindex $edit 2]
  if {[string match eco_* $net_name] && [$block findNet $net_name] eq "NULL"} {
    odb::dbNet_create $block $net_name
    lappend created $net_name
  }
}
puts "eco: [llength $created] new nets: $created"

# Move each pin to its net
# A dont_touch net refuses a pin's move, so the flag is cleared around the move
# and set again, which leaves the tie nets held as before.
set rerouted {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  set old [$iterm getNet]
  set held {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $iterm disconnect
    dict set rerouted $old_name 1
  }
  $iterm connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
  dict set rerouted [$net getName] 1
  puts "eco: $inst_name/$pin_name moved from $old_name to [$net getName]"
}

# Take the old wires off every net whose pins changed
set names [lsort [dict keys $rerouted]]
set handle [open $::env(ECO_NETS) w]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
puts "eco: [llength $names] nets to route: $names"

write_db $::env(STAGE_ODB)
write_def $::env(DEF_OUT)
