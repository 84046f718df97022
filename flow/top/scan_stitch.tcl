# Top-level scan chains

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/place.odb
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the top's scan flops behind a clock port, through clock gates
proc domain_flops {block port} {
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$master ne $::env(PARTITION)} {
        error "clock $port reaches $master [$inst getName]/$pin"
      }
    }
  }
  return $flops
}

# Flops whose data comes straight from a flop of the other clock
proc first_stages {domains} {
  set domain_of {}
  dict for {port flops} $domains {
    foreach inst $flops {
      dict set domain_of [$inst getName] $port
    }
  }
  set found {}
  dict for {port flops} $domains {
    foreach inst $flops {
      foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [[$iterm getInst] getName]
        if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne $port} {
          lappend found [$inst getName]
        }
      }
    }
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a section's flops in a loop from its west side back to its east side
# The loop runs up the north-west quarter, down the north-east, down the south-west
# and up the south-east, each quarter in strips of alternating direction, so that the
# chain enters and leaves at the middle height, where the scan pins are.
proc loop_order {flops x_split y_split strip} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set east [expr {$x >= $x_split}]
    set north [expr {$y >= $y_split}]
    set quarter [expr {$north ? ($east ? 1 : 0) : ($east ? 3 : 2)}]
    set row [expr {abs($y - $y_split) / $strip}]
    if {$quarter in {1 3}} {
      set row [expr {-$row}]
    }
    set forward [expr {($row % 2 == 0) == ($quarter in {0 3})}]
    lappend keyed [list $quarter $row [expr {$forward ? $x : -$x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 2 $keyed] {
    lappend order $item
  }
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]
  return [lmap item $order {lindex $item 3}]
}

proc new_inst {block master name location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin drives no net"
  }
  return $net
}

# Remove the tie cell and buffers that drove a net nothing reads any more
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
  set driver [[lindex [$net getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_(tie|buf_|inv_)} $master]} {
    error "[$net getName] was driven by [$driver getName] ($master)"
  }
  set input_net {}
  if {![string match sg13g2_tie* $master]} {
    set input_net [[$driver findITerm A] getNet]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input_net ne ""} {
    remove_unread $input_net
  }
}

# Find the partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] == 0} {
  error "scan: no $::env(PARTITION) instance"
}

# Split the top's area into sections at the partitions' middles
# Section 0 is the west region, the last one the east region, and those between
# are the channels.
set bounds [list [[$block getDieArea] xMin]]
foreach inst $partitions {
  lappend bounds [lindex [center $inst] 0]
}
lappend bounds [expr {[[$block getDieArea] xMax] + 1}]
proc section_of {bounds x} {
  for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
    if {$x < [lindex $bounds [expr {$index + 1}]]} {
      return $index
    }
  }
  error "scan: x $x lies past the die"
}

set domains [dict create ring_clk [domain_flops $block ring_clk] clk [domain_flops $block clk]]
set first [first_stages $domains]
puts "scan: [llength $first] synchronizer first stages"

set chains_file [open $::env(SCAN_CHAINS) w]
puts $chains_file "# Scan chain order, written by flow/top/scan_stitch.tcl: chain, position, instance"
puts $chains_file "# A partition stands for its own chain of the same number, from scan_in to scan_out."

set strip [expr {round(10.0 * $dbu)}]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set chain 0
set total 0
foreach port {ring_clk clk} {

  # Sort the domain's flops into sections
  set sections [lrepeat [expr {[llength $partitions] + 1}] {}]
  foreach inst [dict get $domains $port] {
    set index [section_of $bounds [lindex [center $inst] 0]]
    lset sections $index [concat [lindex $sections $index] [list $inst]]
  }
  puts "scan: chain $chain on $port, flops by section west to east: [lmap section $sections {llength $section}]"

  # Start at the net that the scan input's buffer drives into the first partition
  set entry [[lindex $partitions 0] findITerm scan_in\[$chain\]]
  set previous [$entry getNet]
  if {$previous eq "NULL"} {
    error "scan: [[lindex $partitions 0] getName]/scan_in\[$chain\] is open"
  }
  set order {}

  # Run through each section, then the partition east of it
  for {set index 0} {$index <= [llength $partitions]} {incr index} {
    set flops [lindex $sections $index]
    if {[llength $flops]} {
      set boxes [lmap inst $flops {center $inst}]
      set xs [lsort -integer [lmap point $boxes {lindex $point 0}]]
      set x_split [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
      set ordered [loop_order $flops $x_split $middle_y $strip]

      # Keep a synchronizer first stage off the end of the chain
      if {$index == [llength $partitions]} {
        set keep [llength $ordered]
        while {$keep > 0 && [[lindex $ordered $keep-1] getName] in $first} {
          incr keep -1
        }
        if {$keep == 0} {
          error "scan: chain $chain holds only synchronizer first stages in the east"
        }
        set ordered [concat [lreplace $ordered $keep-1 $keep-1] [list [lindex $ordered $keep-1]]]
      }

      foreach inst $ordered {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst Q]
        lappend order [$inst getName]
      }
      incr total [llength $ordered]
    }
    if {$index < [llength $partitions]} {
      set inst [lindex $partitions $index]
      set scan_data [$inst findITerm scan_in\[$chain\]]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst scan_out\[$chain\]]
      foreach iterm [$previous getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
          $iterm disconnect
        }
      }
      lappend order [$inst getName]
    }
  }

  # End the chain in a lockup latch, open while the clock is low
  # The scan output then changes half a period after the edge, which gives the
  # next chip's first flop its hold whatever its clock's delay.
  set last_name [lindex $order end]
  set last [$block findInst $last_name]
  set location [list [[$last getBBox] xMin] [[$last getBBox] yMin]]
  set lockup [new_inst $block sg13g2_dllrq_1 scan_lockup_$chain $location]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm GATE_N] connect [[$block findBTerm $port] getNet]
  set tie [new_inst $block sg13g2_tiehi scan_lockup_tie_$chain $location]
  set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
  [$tie findITerm L_HI] connect $tie_net
  [$lockup findITerm RESET_B] connect $tie_net
  set lockup_net [odb::dbNet_create $block scan_lockup_out_$chain]
  [$lockup findITerm Q] connect $lockup_net
  lappend order [$lockup getName]

  # Drive the scan output from the latch in place of its tie cell
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set out_buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match sg13g2_buf_* [[$out_buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no output buffer"
  }
  set old_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $lockup_net
  remove_unread $old_net

  # Record the order
  set position 0
  foreach name $order {
    puts $chains_file "$chain $position $name"
    incr position
  }
  puts "scan: chain $chain, [llength $order] elements from [lindex $order 0] to [lindex $order end]"
  incr chain
}
close $chains_file

# Check that every top scan flop is on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops != $total} {
  error "scan: $flops scan flops, $total on chains"
}

# Legalize the new cells and repair the longer scan nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(TOP_RESULTS)/stitch.odb
