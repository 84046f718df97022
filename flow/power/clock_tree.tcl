# Clock tree of one routed level

set start [clock milliseconds]

# Check the inputs
foreach name {CLOCK_TREE_LEVEL CLOCK_TREE_LIBS CLOCK_TREE_LEFS CLOCK_TREE_DEF CLOCK_TREE_SPEF CLOCK_TREE_CLOCKS \
    CLOCK_TREE_TABLE CLOCK_TREE_JSON} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock-tree: FAIL $name is not set"
    exit 1
  }
}
set level $::env(CLOCK_TREE_LEVEL)
foreach file [concat $::env(CLOCK_TREE_LIBS) $::env(CLOCK_TREE_LEFS) $::env(CLOCK_TREE_DEF) $::env(CLOCK_TREE_SPEF)] {
  if {![file isfile $file] || ![file readable $file]} {
    puts "clock-tree: FAIL missing input $file"
    exit 1
  }
}
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
if {[info exists ::env(CLOCK_TREE_GATE_CELLS)]} {
  set gate_cells $::env(CLOCK_TREE_GATE_CELLS)
}

# Read the typical corner and the routed layout
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_TREE_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_TREE_DEF)
set block [ord::get_db_block]
set design [$block getName]
puts "clock-tree: $level is $design from $::env(CLOCK_TREE_DEF)"

# Classify a load pin once for each cell and pin
# The capacitance is the larger of the Liberty's rise and fall values, as the timer takes it.
set pin_kinds [dict create]
proc pin_kind {master pin} {
  global pin_kinds gate_cells
  set key $master/$pin
  if {[dict exists $pin_kinds $key]} {
    return [dict get $pin_kinds $key]
  }
  set cell [sta::find_liberty_cell $master]
  set kind other
  set cap 0.0
  if {$cell ne "NULL" && $cell ne ""} {
    set port [$cell find_liberty_port $pin]
    if {$port ne "NULL" && $port ne ""} {
      set cap [expr {[$port capacitance NULL max] * 1e12}]
      if {$master in $gate_cells} {
        set kind [expr {[get_property $port is_clock] ? "gate" : "other"}]
      } elseif {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      } elseif {[get_property $port is_clock]} {
        set kind sink
      }
    }
  }
  dict set pin_kinds $key [list $kind $cap]
  return [list $kind $cap]
}

# Find the net a cell drives
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trace each clock from its port to the sinks
set clock_nets [dict create]
set results [dict create]
foreach clock $::env(CLOCK_TREE_CLOCKS) {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock-tree: FAIL no port $clock in $design"
    exit 1
  }
  set cells [dict create]
  set sink_pins [dict create]
  set other [dict create]
  set buffers 0
  set inverters 0
  set gates 0
  set sinks 0
  set depth_sum 0
  set depth_max 0
  set leaf_drivers 0
  set unloaded 0
  set pin_cap 0.0
  set nets {}
  set visited [dict create]
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set local_sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      lassign [pin_kind $master $pin] kind cap
      set pin_cap [expr {$pin_cap + $cap}]
      switch $kind {
        buffer - inverter - gate {
          incr [dict get {buffer buffers inverter inverters gate gates} $kind]
          dict incr cells $master
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend queue [list $next [expr {$depth + 1}]]
          }
        }
        sink {
          incr sinks
          incr local_sinks
          incr depth_sum $depth
          set depth_max [expr {max($depth_max, $depth)}]
          dict incr sink_pins $master/$pin
        }
        default {
          dict incr other $master/$pin
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        dict incr other "port [$bterm getName]"
        incr loads
      }
    }
    if {$local_sinks} {
      incr leaf_drivers
    }

    # Keep nets without loads apart, which have no wires to extract
    if {$loads} {
      lappend nets $name
      dict set clock_nets $name $clock
    } else {
      incr unloaded
    }
  }
  if {$sinks == 0} {
    puts "clock-tree: FAIL $clock reaches no sink in $design"
    exit 1
  }
  dict set results $clock [dict create buffers $buffers inverters $inverters gates $gates cells $cells \
    sinks $sinks sink_pins $sink_pins other $other levels_max $depth_max \
    levels_mean [expr {double($depth_sum) / $sinks}] leaf_drivers $leaf_drivers \
    sinks_per_leaf [expr {double($sinks) / $leaf_drivers}] nets $nets unloaded $unloaded pin_cap_pf $pin_cap]
  puts [format "clock-tree: %s %d buffers, %d inverters, %d gates, %d sinks, %d nets, %d without loads" \
    $clock $buffers $inverters $gates $sinks [llength $nets] $unloaded]
}

# Count the clock pins that no traced clock reaches, by pin and driver
set master_clock_pins [dict create]
set unreached [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $master_clock_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [lindex [pin_kind $master_name [$mterm getName]] 0] eq "sink"} {
        lappend pins [$mterm getName]
      }
    }
    dict set master_clock_pins $master_name $pins
  }
  foreach pin [dict get $master_clock_pins $master_name] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      dict incr unreached "$master_name/$pin unconnected"
      continue
    }
    if {[dict exists $clock_nets [string map {\\ {}} [$net getName]]]} continue
    set driver "no driver"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port [$bterm getName]"
      }
    }
    dict incr unreached "$master_name/$pin from $driver"
  }
}
if {[dict size $unreached]} {
  puts "clock-tree: [tcl::mathop::+ {*}[dict values $unreached]] clock pins reached by no clock"
}

# Sum the clock nets' capacitance from the SPEF
# The timer would give an unannotated net the Liberty's wire load, so the file is
# read here and a net counts as annotated only where it has a *D_NET of its own.
set spef [open $::env(CLOCK_TREE_SPEF)]
set unit 1.0
set spef_design ""
set names [dict create]
set totals [dict create]
set wire [dict create]
set current ""
set section ""
while {[gets $spef line] >= 0} {
  switch -glob -- $line {
    "\\*DESIGN *" {
      set spef_design [string trim [lindex $line 1] \"]
    }
    "\\*C_UNIT *" {
      set unit [expr {[lindex $line 1] * [dict get {PF 1.0 FF 1e-3} [string toupper [lindex $line 2]]]}]
    }
    "\\*D_NET *" {
      set name [lindex $line 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set name [string map {\\ {}} $name]
      set current ""
      if {[dict exists $clock_nets $name]} {
        set current $name
        dict set totals $name [expr {[lindex $line 2] * $unit}]
        dict set wire $name 0.0
      }
      set section ""
    }
    "\\*CAP*" {
      set section cap
    }
    "\\*RES*" - "\\*CONN*" - "\\*INDUC*" - "\\*END*" {
      set section ""
    }
    "\\**" {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> token name] && [dict exists $clock_nets [string map {\\ {}} $name]]} {
        dict set names $token $name
      }
    }
    default {
      if {$current ne "" && $section eq "cap" && [llength $line] >= 3} {
        dict set wire $current [expr {[dict get $wire $current] + [lindex $line end] * $unit}]
      }
    }
  }
}
close $spef
if {$spef_design ne $design} {
  puts "clock-tree: FAIL the SPEF is of $spef_design, the DEF of $design"
  exit 1
}

# Add up each clock's nets
dict for {clock result} $results {
  set wire_cap 0.0
  set total_cap 0.0
  set annotated 0
  set missing {}
  foreach net [dict get $result nets] {
    if {[dict exists $wire $net]} {
      incr annotated
      set wire_cap [expr {$wire_cap + [dict get $wire $net]}]
      set total_cap [expr {$total_cap + [dict get $totals $net]}]
    } else {
      lappend missing $net
    }
  }
  if {$annotated == 0} {
    puts "clock-tree: FAIL the SPEF annotates none of the [llength [dict get $result nets]] nets of $clock"
    exit 1
  }
  if {[llength $missing]} {
    puts "clock-tree: WARNING [llength $missing] nets of $clock are not in the SPEF, first [lrange $missing 0 4]"
  }
  if {abs($wire_cap - $total_cap) > 0.01 * $total_cap} {
    puts [format "clock-tree: WARNING %s *CAP entries sum to %.4f pF, *D_NET totals to %.4f pF" \
      $clock $wire_cap $total_cap]
  }
  dict set results $clock annotated $annotated
  dict set results $clock wire_cap_pf $wire_cap
  dict set results $clock dnet_total_pf $total_cap
}

# Write the table
proc counts {dictionary} {
  set list {}
  foreach key [lsort [dict keys $dictionary]] {
    lappend list "$key [dict get $dictionary $key]"
  }
  return [expr {[llength $list] ? [join $list ", "] : "none"}]
}
set lines [list "Clock tree of $design ($level)" "DEF  $::env(CLOCK_TREE_DEF)" "SPEF $::env(CLOCK_TREE_SPEF)" ""]
set format "%-9s %7s %9s %6s %10s %11s %6s %10s %11s %8s %8s %8s"
lappend lines [format $format clock buffers inverters gates "levels max" "levels mean" sinks sinks/leaf \
  "annotated" "wire pF" "pin pF" "total pF"]
dict for {clock result} $results {
  dict with result {
    lappend lines [format $format $clock $buffers $inverters $gates $levels_max [format %.2f $levels_mean] \
      $sinks [format %.1f $sinks_per_leaf] "$annotated/[llength $nets]" [format %.4f $wire_cap_pf] \
      [format %.4f $pin_cap_pf] [format %.4f [expr {$wire_cap_pf + $pin_cap_pf}]]]
  }
}
dict for {clock result} $results {
  lappend lines "" "$clock tree cells: [counts [dict get $result cells]]" \
    "$clock sinks: [counts [dict get $result sink_pins]]" \
    "$clock other loads: [counts [dict get $result other]]" \
    "$clock nets without loads: [dict get $result unloaded]"
}
lappend lines "" "Clock pins reached by no clock: [counts $unreached]"
set table [open $::env(CLOCK_TREE_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

# Write the same figures as JSON
proc json_counts {dictionary} {
  set list {}
  foreach key [lsort [dict keys $dictionary]] {
    lappend list "\"$key\": [dict get $dictionary $key]"
  }
  return "{[join $list {, }]}"
}
set clocks {}
dict for {clock result} $results {
  dict with result {
    lappend clocks [format {"%s": {"buffers": %d, "inverters": %d, "gates": %d, "cells": %s, "levels_max": %d, "levels_mean": %.3f, "sinks": %d, "sink_pins": %s, "leaf_drivers": %d, "sinks_per_leaf_driver": %.2f, "other_loads": %s, "nets": %d, "nets_annotated": %d, "nets_without_loads": %d, "wire_cap_pf": %.5f, "dnet_total_pf": %.5f, "pin_cap_pf": %.5f, "total_cap_pf": %.5f}} \
      $clock $buffers $inverters $gates [json_counts $cells] $levels_max $levels_mean $sinks [json_counts $sink_pins] \
      $leaf_drivers $sinks_per_leaf [json_counts $other] [llength $nets] $annotated $unloaded $wire_cap_pf $dnet_total_pf \
      $pin_cap_pf [expr {$wire_cap_pf + $pin_cap_pf}]]
  }
}
set json [open $::env(CLOCK_TREE_JSON) w]
puts $json [format {{"level": "%s", "design": "%s", "def": "%s", "spef": "%s", "clocks": {%s}, "unreached_clock_pins": %s}} \
  $level $design $::env(CLOCK_TREE_DEF) $::env(CLOCK_TREE_SPEF) [join $clocks ", "] [json_counts $unreached]]
close $json
puts [format "clock-tree: %s done in %.1f s" $level [expr {([clock milliseconds] - $start) / 1000.0}]]
