# Scan chain procedures of both levels

# Chains of each clock port, in port order, from SCAN_DOMAINS ("port count ...")
proc scan_domains {block} {
  set domains $::env(SCAN_DOMAINS)
  set total 0
  foreach {port count} $domains {
    incr total $count
  }
  set ports 0
  while {[$block findBTerm scan_in\[$ports\]] ne "NULL"} {
    incr ports
  }
  if {$ports != $total} {
    error "scan: $ports scan_in ports, but the chains of $domains come to $total"
  }
  return $domains
}

# Collect the scan flops behind a clock port, through clock gates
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
        error "scan: clock $port reaches $master [$inst getName]/$pin"
      }
    }
  }
  return $flops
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
      # The first stage of a two-flop synchronizer, whose input may also be a
      # port or a constant, as in the reset synchronizers
      if {[string match {*.meta$*} [$inst getName]]} {
        lappend found [$inst getName]
        continue
      }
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

# Cut a list into parts whose lengths differ by one at most
proc split_even {items parts} {
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {(($part + 1) * [llength $items]) / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Order flops from the westmost by nearest neighbour
proc nearest_order {flops} {
  if {![llength $flops]} {
    return {}
  }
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

# Split flops into strips of equal count from south to north, each ordered from the west
proc strip_orders {flops parts} {
  set keyed [lmap inst $flops {list [lindex [center $inst] 1] [[$inst getBBox] xMin] $inst}]
  set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  lmap strip [split_even $sorted $parts] {nearest_order $strip}
}

# Move a synchronizer first stage off the end of an order
proc keep_off_end {order first} {
  set keep [llength $order]
  while {$keep > 0 && [[lindex $order $keep-1] getName] in $first} {
    incr keep -1
  }
  if {$keep == 0} {
    if {[llength $order]} {
      error "scan: a chain part holds only synchronizer first stages"
    }
    return $order
  }
  concat [lreplace $order $keep-1 $keep-1] [list [lindex $order $keep-1]]
}

# Keep every strip of a section off a synchronizer first stage at its end
# A strip made only of first stages trades one of them for an ordinary flop from
# the strip that has most, so the counts stay equal.
proc keep_strips_off_end {strips first} {
  set count [llength $strips]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lindex $strips $index]
    if {![llength $strip]} continue
    set ordinary [lmap inst $strip {expr {[$inst getName] in $first ? [continue] : $inst}}]
    if {![llength $ordinary]} {
      set donor -1
      set donor_count 0
      for {set other 0} {$other < $count} {incr other} {
        set others [lrange [lindex $strips $other] 0 end-1]
        set free [llength [lmap inst $others {expr {[$inst getName] in $first ? [continue] : $inst}}]]
        if {$other != $index && $free > $donor_count} {
          set donor $other
          set donor_count $free
        }
      }
      if {$donor < 0} {
        error "scan: no ordinary flop to end a strip of synchronizer first stages"
      }
      set donor_strip [lindex $strips $donor]
      set given -1
      for {set position 0} {$position < [llength $donor_strip] - 1} {incr position} {
        if {[[lindex $donor_strip $position] getName] ni $first} {
          set given $position
          break
        }
      }
      set flop [lindex $donor_strip $given]
      set donor_strip [linsert [lreplace $donor_strip $given $given] 0 [lindex $strip 0]]
      set strip [concat [lrange $strip 1 end] [list $flop]]
      lset strips $donor $donor_strip
    }
    lset strips $index [keep_off_end $strip $first]
  }
  return $strips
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
    error "scan: [$inst getName]/$pin drives no net"
  }
  return $net
}

# Join each flop's scan input to the output of the one before, and return the last output
proc link_flops {order previous} {
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst Q]
  }
  return $previous
}

# Remove the tie cell and buffers that drove a net nothing reads any more
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
  set driver [[lindex [$net getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^sg13g2_(tie|buf_|inv_)} $master]} {
    error "scan: [$net getName] was driven by [$driver getName] ($master)"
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

# End a chain in a lockup latch that drives its scan output
# The latch is open while the clock is low, so the scan output changes half a period
# after the edge, which gives the next flop its hold whatever its clock's delay.
proc end_chain {block chain port previous location} {
  set lockup [new_inst $block sg13g2_dllrq_1 scan_lockup_$chain $location]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm GATE_N] connect [[$block findBTerm $port] getNet]
  set tie [new_inst $block sg13g2_tiehi scan_lockup_tie_$chain $location]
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
    error "scan: scan_out\[$chain\] has no output buffer"
  }
  set old_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $lockup_net
  remove_unread $old_net
  return $lockup
}

# Check that every scan flop of the block is on a chain
proc check_all_chained {block total} {
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops != $total} {
    error "scan: $flops scan flops, $total on chains"
  }
}

# Legalize the new cells and repair the longer scan nets
proc finish_stitch {} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose
}

# Clock each lockup latch from the clock net of the last flop of its chain
# The latch must open half a cycle after that flop, and a leaf that the tree builder
# chose for it elsewhere can give it more or less than that. The net is the flop's
# leaf, or the nearest one up its tree that is under the fanout limit. A latch that
# follows a partition keeps its tree, since its chain's last flop lies inside it.
proc hang_lockups {block} {
  set lockups {}
  foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_[0-9]+$} [$inst getName]]} {
      lappend lockups $inst
    }
  }
  set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out*}]]
  if {[llength $lockups] != $chains} {
    error "cts: [llength $lockups] lockup latches for $chains scan chains"
  }

  foreach lockup $lockups {
    set name [$lockup getName]

    # Find the last flop behind the latch's data input
    set last $lockup
    set pin D
    while {1} {
      set driver {}
      foreach iterm [[[$last findITerm $pin] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "cts: $name is not fed by a scan flop"
      }
      set last $driver
      set master [[$last getMaster] getName]
      set partition [string match BLOCK* [[$last getMaster] getType]]
      if {[string match sg13g2_sdf* $master] || $partition} break
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        error "cts: $name is fed by [$last getName] ($master), not a scan flop"
      }
      set pin A
    }
    if {$partition} {
      puts "cts: $name follows the partition [$last getName] and keeps its tree"
      continue
    }

    # Climb the tree until a net has room under the fanout limit
    set clock_net [[$last findITerm CLK] getNet]
    while {[llength [$clock_net getITerms]] > 8} {
      set driver {}
      foreach iterm [$clock_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "cts: no clock net near [$last getName] has room for $name"
      }
      set clock_net [[$driver findITerm A] getNet]
    }
    [$lockup findITerm GATE_N] disconnect
    [$lockup findITerm GATE_N] connect $clock_net
    puts "cts: $name on [$clock_net getName] beside [$last getName]"
  }
}
