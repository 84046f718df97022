# Layer partition scan chains

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# Collect the scan flops behind each clock port, through clock gates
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
      } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
        error "clock $port reaches $master [$inst getName]/$pin"
      }
    }
  }
  return $flops
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin drives no net"
  }
  return $net
}

# Flops whose data comes straight from a flop of another clock
# These are the first stages of synchronizers, and no chain may end on one.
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
      set net [[$inst findITerm D] getNet]
      foreach iterm [$net getITerms] {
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

# Order the flops from the west edge by nearest neighbour
proc nearest_order {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set order {}
  set points [lassign $points current]
  while {1} {
    lappend order [lindex $current 0]
    if {![llength $points]} break
    lassign $current - x y
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set current [lindex $points $best]
    set points [lreplace $points $best $best]
  }
  return $order
}

proc new_inst {block master name location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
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

proc corner_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin]
}

proc port_location {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

set domains [dict create ring_clk [domain_flops $block ring_clk] clk [domain_flops $block clk]]
set first [first_stages $domains]
puts "scan: [llength $first] synchronizer first stages: $first"

set chains_dir [file dirname $::env(SCAN_CHAINS)]
file mkdir $chains_dir
set chains_file [open $::env(SCAN_CHAINS) w]
puts $chains_file "# Scan chain order, written by flow/layer/scan_stitch.tcl: chain, position, instance name without Verilog escapes"

set chain 0
set total 0
foreach port {ring_clk clk} {
  set order [nearest_order [dict get $domains $port]]

  # Keep a synchronizer first stage off the end of the chain
  while {[[lindex $order end] getName] in $first} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Buffer the scan input and lead it to the first flop
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set in_buffer [new_inst $block sg13g2_buf_2 scan_in_buffer_$chain [port_location $block scan_in\[$chain\]]]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm X] connect $previous

  # Join each flop's scan input to the output of the one before
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst Q]
  }

  # End the chain in a lockup latch, open while the clock is low
  set last [lindex $order end]
  set lockup [new_inst $block sg13g2_dllrq_1 scan_lockup_$chain [corner_of $last]]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm GATE_N] connect [[$block findBTerm $port] getNet]
  set tie [new_inst $block sg13g2_tiehi scan_lockup_tie_$chain [corner_of $last]]
  set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
  [$tie findITerm L_HI] connect $tie_net
  [$lockup findITerm RESET_B] connect $tie_net
  set lockup_net [odb::dbNet_create $block scan_lockup_out_$chain]
  [$lockup findITerm Q] connect $lockup_net

  # Drive the scan output from the latch in place of its tie cell
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set out_buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match sg13g2_buf_* [[$out_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no output buffer"
  }
  set old_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $lockup_net
  remove_unread $old_net

  # Record the order for the shift simulation
  set position 0
  foreach inst $order {
    puts $chains_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts $chains_file "$chain $position [$lockup getName]"
  puts "scan: chain $chain on $port, [llength $order] flops from [[lindex $order 0] getName] to [$last getName], lockup [$lockup getName]"
  incr total [llength $order]
  incr chain
}
close $chains_file

# Check that every scan flop is on a chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops != $total} {
  error "$flops scan flops, $total on chains"
}

# Legalize the new cells and repair the longer scan nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(STAGE_ODB)
