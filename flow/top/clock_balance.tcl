# Clock balance between the partitions and the top

# Read the insertion delay of a clock pin from a timing view, at the pin's slew
proc view_insertion {path pin slew} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "balance: no pin $pin in $path"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(([A-Za-z0-9_]+)\) \{\s*values\("([^"]+)"\)} $block - template values]} {
    error "balance: no max_clock_tree_path on $pin in $path"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set table [string first "lu_table_template($template)" $text]
  set first [string first "index_1(\"" $text $table]
  set last [string first "\")" $text $first]
  if {$table < 0 || $first < 0 || $last < 0} {
    error "balance: no table $template in $path"
  }
  set slews [split [string range $text [expr {$first + 9}] [expr {$last - 1}]] ,]
  if {[llength $slews] != [llength $values]} {
    error "balance: table $template does not fit the insertion delay of $pin in $path"
  }

  # Interpolate between the two nearest slews, and hold the ends beyond the table
  if {$slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set upper [lindex $slews $index]
    if {$slew <= $upper} {
      set lower [lindex $slews $index-1]
      set share [expr {($slew - $lower) / ($upper - $lower)}]
      return [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
    }
  }
  return [lindex $values end]
}

# Find the clock pins of the top's registers that launch into or capture from a
# partition, as a dict of pin and arrival
proc boundary_registers {clock} {
  set inputs {}
  set outputs {}
  foreach inst [get_cells -filter "ref_name == $::env(PARTITION)"] {
    foreach pin [get_pins [get_full_name $inst]/*] {
      if {[get_property $pin is_clock]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set arrivals {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    if {[get_property $inst ref_name] eq $::env(PARTITION)} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      set clocks [get_property $clock_pin clocks]
      if {$clocks eq "" || [get_name $clocks] ne $clock} continue
      dict set arrivals $clock_pin [get_property $clock_pin arrival_max_rise]
    }
  }
  return $arrivals
}

# List the clock arrivals that must agree: each partition's registers, and the
# top's registers that launch into or capture from a partition, by clock net
# Each entry is a name, a latency in ns, the clock net and the pins that it feeds.
proc latency_groups {clock view} {
  set groups {}
  foreach inst [get_cells -filter "ref_name == $::env(PARTITION)"] {
    set name [get_full_name $inst]
    set pin [get_pins $name/$clock]
    set arrival [get_property $pin arrival_max_rise]
    set insertion [view_insertion $view $clock [get_property $pin slew_max_rise]]
    lappend groups [list $name [expr {$arrival + $insertion}] [get_nets -of_objects $pin] $pin]
  }

  # Group the top's boundary registers by the net at their clock pins
  set latest {}
  dict for {clock_pin arrival} [boundary_registers $clock] {
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    if {![dict exists $latest $net] || $arrival > [dict get $latest $net]} {
      dict set latest $net $arrival
    }
  }
  dict for {net arrival} $latest {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    lappend groups [list $net $arrival [get_nets $net] $loads]
  }
  return $groups
}

# Delay the groups of a clock that run early by about a buffer's delay or more
# Each early group gets the one buffer whose delay at its load comes nearest its
# gap. The delays are linear fits to the slow corner's tables, intrinsic delay in
# ns and slope in ns/pF, and a gap under half the least delay is left as it is.
# Only delay can be added, so the latest group sets the target.
proc trim_latency {clock view cells} {
  set groups [latency_groups $clock $view]
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 1}]]
  set added 0
  foreach group $groups {
    lassign $group name latency net loads
    set gap [expr {$latest - $latency}]
    set load [get_property $net capacitance]
    set best {}
    set miss $gap
    foreach {cell intrinsic slope} $cells {
      set delay [expr {$intrinsic + $slope * $load}]
      if {abs($delay - $gap) < $miss} {
        set miss [expr {abs($delay - $gap)}]
        set best $cell
      }
    }
    if {$best eq ""} continue
    set buffer [insert_buffer -buffer_cell $best -load_pins $loads -buffer_name clock_trim -net_name clock_trim]
    set_dont_touch $buffer
    incr added
  }
  puts [format "trim: %s, groups %d, %.3f to %.3f ns, %d buffers" $clock [llength $groups] $earliest $latest $added]
  return $added
}

# Size the trim buffers to the gaps that remain on the routed wires
# The latest group without a trim buffer sets the target. Each trim buffer takes
# the cell whose predicted delay moves its group nearest the target, and one that
# overshoots by more than half its delay even at its fastest is taken out.
proc size_trims {clock view cells} {
  set groups [latency_groups $clock $view]
  set trimmed {}
  set others {}
  foreach group $groups {
    lassign $group name latency net loads
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [string match clock_trim* [get_full_name [get_property $driver instance]]]} {
      lappend trimmed [list [get_property $driver instance] $latency [get_property $net capacitance]]
    } else {
      lappend others $latency
    }
  }
  set target [tcl::mathfunc::max {*}$others]
  set resized 0
  foreach item $trimmed {
    lassign $item inst latency load
    set current [get_property $inst ref_name]
    set index [lsearch -exact $cells $current]
    if {$index < 0} continue
    set now [expr {[lindex $cells $index+1] + [lindex $cells $index+2] * $load}]
    set change [expr {$target - $latency}]
    set best $current
    set miss [expr {abs($change)}]
    foreach {cell intrinsic slope} $cells {
      set moved [expr {$intrinsic + $slope * $load - $now}]
      if {abs($moved - $change) < $miss} {
        set miss [expr {abs($moved - $change)}]
        set best $cell
      }
    }
    if {$best eq $current} {
      # Take out a buffer that leaves its group later than the target by over half its delay
      set name [get_full_name $inst]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$latency - $target > $delay / 2.0} {
        set db_inst [[ord::get_db_block] findInst $name]
        $db_inst setDoNotTouch 0
        remove_buffers [get_cells $name]
        incr resized
      }
      continue
    }
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    $db_inst setDoNotTouch 0
    replace_cell $inst $best
    $db_inst setDoNotTouch 1
    incr resized
  }
  puts [format "trim: %s, target %.3f ns, %d of %d trim buffers resized or taken out" $clock $target $resized [llength $trimmed]]
  return $resized
}

# Read a group's clock latency: a partition's pin arrival with its insertion delay,
# or the latest arrival at a group of registers
proc group_latency {view clock loads} {
  set latest 0.0
  foreach pin $loads {
    set arrival [get_property $pin arrival_max_rise]
    set inst [get_property $pin instance]
    if {[get_property $inst ref_name] eq $::env(PARTITION)} {
      set arrival [expr {$arrival + [view_insertion $view $clock [get_property $pin slew_max_rise]]}]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Read the slowest slew at a group's loads
proc load_slew {loads} {
  set worst 0.0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Tell whether any of the pins is a partition's
proc feeds_partition {pins} {
  foreach pin $pins {
    if {[get_property [get_property $pin instance] ref_name] eq $::env(PARTITION)} {
      return 1
    }
  }
  return 0
}

# Put a trim buffer ahead of an early group, of the cell whose timed latency comes
# nearest the window's middle, or none where no cell brings the group nearer
# The buffer's input loads the driver ahead of it too, so each cell is timed
# rather than predicted.
proc add_trim {clock view name net loads latency middle cells} {
  set names [lmap {cell intrinsic slope} $cells {set cell}]
  set buffer [insert_buffer -buffer_cell [lindex $names end] -load_pins $loads -buffer_name clock_trim -net_name clock_trim]
  set best {}
  set best_latency $latency
  foreach cell $names {
    if {[get_property $buffer ref_name] ne $cell} {
      replace_cell $buffer $cell
    }
    set trial [group_latency $view $clock $loads]
    if {[load_slew $loads] > $::env(TOP_ECO_CLOCK_SLEW)} continue
    if {abs($trial - $middle) < abs($best_latency - $middle)} {
      set best $cell
      set best_latency $trial
    }
  }
  if {$best eq ""} {
    remove_buffers [get_cells [get_full_name $buffer]]
    return 0
  }
  replace_cell $buffer $best
  set_dont_touch $buffer
  puts [format "balance: %s %s %.3f ns, trim buffer %s put in, %.3f ns timed" $clock $name $latency $best $best_latency]
  return 1
}

# Bring every group of a clock into one window by the sizes of its last drivers
set balance_may_insert 1
# The window is placed where it already holds the most groups. A group outside it
# tries each cell on its driver, and on the driver ahead of that where it feeds
# nothing else, and keeps the pair whose timed latency comes nearest the window's
# middle. A trim buffer is taken out where its delay alone overshoots.
proc balance_drivers {clock view cells window} {
  set groups [latency_groups $clock $view]
  set latencies [lsort -real [lmap group $groups {lindex $group 1}]]
  set best_count 0
  set low [lindex $latencies 0]
  foreach start $latencies {
    set count [llength [lmap value $latencies {expr {$value >= $start && $value <= $start + $window ? 1 : [continue]}}]]
    if {$count > $best_count} {
      set best_count $count
      set low $start
    }
  }
  set middle [expr {$low + $window / 2.0}]
  set names [lmap {cell intrinsic slope} $cells {set cell}]

  set changed 0
  foreach group $groups {
    lassign $group name - net loads
    set latency [group_latency $view $clock $loads]
    if {abs($latency - $middle) <= $window / 2.0 && [load_slew $loads] <= $::env(TOP_ECO_CLOCK_SLEW)} continue

    # Find the drivers that serve this group alone
    set drivers {}
    set driver [get_pins -of_objects $net -filter "direction == output"]
    while {[llength $driver] == 1 && [llength $drivers] < 2} {
      set inst [get_property $driver instance]
      if {[get_property $inst ref_name] ni $names} break
      lappend drivers $inst
      set input_net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
      if {[llength [get_pins -of_objects $input_net -filter "direction == input"]] != 1} break
      set driver [get_pins -of_objects $input_net -filter "direction == output"]
    }
    # Put a trim buffer ahead of an early group that no buffer serves alone
    # A group straight behind a clock gate copy has no driver of its own to resize.
    if {![llength $drivers]} {
      if {!$::balance_may_insert || $latency >= $middle - $window / 2.0 || [llength $loads] == 0 || [feeds_partition $loads]} continue
      incr changed [add_trim $clock $view $name $net $loads $latency $middle $cells]
      continue
    }
    set touched {}
    foreach inst $drivers {
      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
      lappend touched $db_inst [$db_inst isDoNotTouch]
      $db_inst setDoNotTouch 0
    }

    # Time every pair of cells on them, keeping the loads' slew within the limit
    set start [lmap inst $drivers {get_property $inst ref_name}]
    set best $start
    set best_latency $latency
    if {[load_slew $loads] > $::env(TOP_ECO_CLOCK_SLEW)} {
      set best_latency 1e9
    }
    set choices [lmap cell $names {list $cell}]
    if {[llength $drivers] == 2} {
      set choices {}
      foreach first $names {
        foreach second $names {
          lappend choices [list $first $second]
        }
      }
    }
    foreach choice $choices {
      foreach inst $drivers cell $choice {
        if {[get_property $inst ref_name] ne $cell} {
          replace_cell $inst $cell
        }
      }
      set trial [group_latency $view $clock $loads]
      if {[load_slew $loads] > $::env(TOP_ECO_CLOCK_SLEW)} continue
      if {abs($trial - $middle) < abs($best_latency - $middle)} {
        set best $choice
        set best_latency $trial
      }
    }
    foreach inst $drivers cell $best {
      if {[get_property $inst ref_name] ne $cell} {
        replace_cell $inst $cell
      }
    }
    if {$best_latency > 1e8} {
      set best_latency $latency
    }
    foreach {db_inst flag} $touched {
      $db_inst setDoNotTouch $flag
    }

    # Take out a trim buffer whose own delay overshoots
    set trim [lindex $drivers 0]
    set trim_name [get_full_name $trim]
    if {[string match clock_trim* $trim_name] && $best_latency > $middle + $window / 2.0} {
      set delay [expr {[get_property [get_pins $trim_name/X] arrival_max_rise] - [get_property [get_pins $trim_name/A] arrival_max_rise]}]
      if {abs($best_latency - $delay - $middle) < abs($best_latency - $middle)} {
        [[ord::get_db_block] findInst $trim_name] setDoNotTouch 0
        remove_buffers [get_cells $trim_name]
        puts [format "balance: %s %s %.3f ns, trim buffer taken out" $clock $name $latency]
        incr changed
        continue
      }
    }
    # Put a trim buffer ahead of a group that stays early at its slowest drivers
    # The routed wires' vias make some leaf groups early by more than a smaller
    # driver can give, and a partition's pair of drivers can step from late to
    # early past the window, with no size between.
    # Later rounds only resize, so that every new buffer is timed on routed wires.
    if {$::balance_may_insert && $best_latency < $middle - $window / 2.0 && [llength $loads]} {
      incr changed [add_trim $clock $view $name $net $loads $best_latency $middle $cells]
    }
    if {$best eq $start} continue
    puts [format "balance: %s %s %.3f ns, %s to %s, %.3f ns timed" $clock $name $latency $start $best $best_latency]
    incr changed
  }
  puts [format "balance: %s window %.3f to %.3f ns holds %d of %d groups, %d groups changed" \
    $clock $low [expr {$low + $window}] $best_count [llength $groups] $changed]
  return [expr {$changed + [balance_branches $clock $view $cells $low $window]}]
}

# Resize the shared clock buffers whose groups all lie past the window on one side
# A group's own drivers cannot bring in a group whose branch arrives late: at one
# top a buf_2 of the tree drove two buffers of 6 and 7 leaves across 230 um, and
# those 13 groups stayed up to 130 ps past the window on leaves of buf_16. Each
# buffer above the groups' own drivers that feeds two or more groups, all outside
# the window on the same side, tries each cell, from the buffers with the most
# groups down, and keeps the one that brings the farthest of its groups nearest
# the window, with the slew at its loads and at its groups' loads within the limit.
# A buffer whose groups an earlier one has brought in keeps its cell.
proc balance_branches {clock view cells low window} {
  set names [lmap {cell intrinsic slope} $cells {set cell}]
  set high [expr {$low + $window}]
  set groups [latency_groups $clock $view]
  set sides [dict create]
  set under [dict create]
  set level [dict create]
  set index 0
  foreach group $groups {
    lassign $group name latency net loads
    dict set sides $index [expr {$latency > $high ? 1 : ($latency < $low ? -1 : 0)}]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set depth 0
    while {[llength $driver] == 1} {
      set inst [get_property $driver instance]
      if {[get_property $inst ref_name] ni $names} break
      set inst_name [get_full_name $inst]
      dict lappend under $inst_name $index
      if {![dict exists $level $inst_name] || [dict get $level $inst_name] < $depth} {
        dict set level $inst_name $depth
      }
      incr depth
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $inst_name/A]] -filter "direction == output"]
    }
    incr index
  }

  # the buffers whose groups all lie on one side, those with the most groups first
  set order {}
  dict for {inst_name members} $under {
    set members [lsort -unique -integer $members]
    set members_sides [lsort -unique [lmap member $members {dict get $sides $member}]]
    if {[llength $members] < 2 || [llength $members_sides] != 1 || $members_sides == 0} continue
    lappend order [list [llength $members] [dict get $level $inst_name] $inst_name $members]
  }
  set order [lsort -decreasing -integer -index 0 [lsort -decreasing -integer -index 1 [lsort -index 2 $order]]]
  set changed 0
  foreach entry $order {
    lassign $entry - - inst_name members
    set loads {}
    foreach member $members {
      lappend loads {*}[lindex $groups $member 3]
    }
    set inst [get_cells $inst_name]
    set out_loads [get_pins -of_objects [get_nets -of_objects [get_pins $inst_name/X]] -filter "direction == input"]
    set db_inst [[ord::get_db_block] findInst $inst_name]
    set flag [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    set start [get_property $inst ref_name]
    set best $start
    set best_miss 1e9
    foreach cell [linsert [lsearch -all -inline -not -exact $names $start] 0 $start] {
      if {[get_property $inst ref_name] ne $cell} {
        replace_cell $inst $cell
      }
      if {$cell ne $start && ([load_slew $out_loads] > $::env(TOP_ECO_CLOCK_SLEW) || [load_slew $loads] > $::env(TOP_ECO_CLOCK_SLEW))} continue
      set miss 0.0
      foreach member $members {
        set latency [group_latency $view $clock [lindex $groups $member 3]]
        set miss [expr {max($miss, $latency - $high, $low - $latency)}]
      }
      if {$cell eq $start} {
        set start_miss $miss
      }
      if {$miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    if {[get_property $inst ref_name] ne $best} {
      replace_cell $inst $best
    }
    $db_inst setDoNotTouch $flag
    if {$best eq $start} continue
    puts [format "balance: %s branch %s of %d groups, %s to %s, %.3f ns past the window, %.3f ns timed" \
      $clock $inst_name [llength $members] $start $best $start_miss $best_miss]
    incr changed
  }
  return $changed
}

# Take out the decap cells that a new or resized cell overlaps
# The decaps are fixed and fill most free sites near the clock buffers, so without this
# the legalizer moves cells by 50 um on the routed layout. Fill takes the freed sites.
# A new buffer stands where the resizer put it, often between two rows, so every row
# that its box reaches counts: with only the row of its lower edge, two buffers in the
# full south strip freed nothing and left the legalizer 47 sites short.
proc free_decaps {} {
  move_overlapping_cells
  set block [ord::get_db_block]
  set row_height 0
  set row_base {}
  foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set y [[$row getBBox] yMin]
    if {$row_base eq {} || $y < $row_base} {
      set row_base $y
    }
  }
  set rows [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $name]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    } elseif {![string match sg13g2_fill_* $name] && [[$inst getMaster] getType] ne "BLOCK"} {
      lappend cells $inst
    }
  }
  set removed 0
  foreach inst $cells {
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $row_base) / $row_height))}]
    set last [expr {int(floor(double([$box yMax] - 1 - $row_base) / $row_height))}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$row_base + $index * $row_height}]
      if {![dict exists $rows $y]} continue
      set kept {}
      foreach decap [dict get $rows $y] {
        set decap_box [$decap getBBox]
        if {[$decap_box xMax] > [$box xMin] && [$decap_box xMin] < [$box xMax]} {
          odb::dbInst_destroy $decap
          incr removed
        } else {
          lappend kept $decap
        }
      }
      dict set rows $y $kept
    }
  }
  return $removed
}

# Move each cell that stands off the rows or over another cell to the nearest free place
# A driver resized in place grows over its neighbour. The legalizer re-places such cells
# one by one, each on the nearest free sites, and shifts no other cell, so with decap in
# every free site near them it carried a hold buffer 48 um away over 12 rows; with the
# decap around each overlap freed, a second resized driver took that room and the hold
# buffer went 24 um. Here decap sites count as free, the wider cell of each overlapping
# pair and every cell off the rows move, widest first, to the nearest place within three
# rows that fits them and keeps them in or out of the fence as they were, and
# free_decaps then takes out the decaps under them.
proc move_overlapping_cells {} {
  set block [ord::get_db_block]
  set segments [dict create]
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_height [$site getHeight]
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$site getWidth] [$row getOrient]]
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # the cells in each row, and the hard blockages as cells without an instance
  set occupied [dict create]
  set movers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK" || [string match sg13g2_decap_* $name] || [string match sg13g2_fill_* $name]} continue
    set box [$inst getBBox]
    if {[dict exists $segments [$box yMin]]} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
      dict set movers $inst 1
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach y [dict keys $segments] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax] {}]
      }
    }
  }
  dict for {y items} $occupied {
    set last {}
    foreach item [lsort -integer -index 0 $items] {
      lassign $item x0 x1 inst
      if {$last ne {} && $x0 < [lindex $last 1]} {
        set other [lindex $last 2]
        set pick $inst
        if {$inst eq {} || ($other ne {} && [expr {[lindex $last 1] - [lindex $last 0]}] > $x1 - $x0)} {
          set pick $other
        }
        if {$pick ne {}} {
          dict set movers $pick 1
        }
      }
      if {$last eq {} || $x1 > [lindex $last 1]} {
        set last $item
      }
    }
  }
  if {[dict size $movers] == 0} {
    return 0
  }
  dict for {y items} $occupied {
    set kept {}
    foreach item $items {
      if {![dict exists $movers [lindex $item 2]]} {
        lappend kept $item
      }
    }
    dict set occupied $y $kept
  }

  set order {}
  foreach inst [dict keys $movers] {
    set box [$inst getBBox]
    lappend order [list [expr {[$box xMax] - [$box xMin]}] [$inst getName] $inst]
  }
  set moved 0
  foreach entry [lsort -decreasing -integer -index 0 [lsort -index 1 $order]] {
    lassign $entry width name inst
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set height [expr {[$box yMax] - [$box yMin]}]
    set region {}
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set region [$group getRegion]
    }
    set best {}
    foreach row_y [dict keys $segments] {
      set dy [expr {abs($row_y - $y)}]
      if {$dy > 3 * $height + $height / 2} continue
      set items [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
      foreach segment [dict get $segments $row_y] {
        lassign $segment low high origin pitch orient
        set edge $low
        foreach item [concat $items [list [list $high $high {}]]] {
          lassign $item x0 x1
          if {$x1 <= $edge} continue
          set gap_high [expr {min($x0, $high)}]
          if {$gap_high - $edge >= $width} {
            set want [expr {max($edge, min($x, $gap_high - $width))}]
            set site [expr {$origin + int(ceil(double($want - $origin) / $pitch)) * $pitch}]
            if {$site + $width > $gap_high} {
              set site [expr {$origin + int(floor(double($want - $origin) / $pitch)) * $pitch}]
            }
            if {$site >= $edge && $site + $width <= $gap_high} {
              set cost [expr {abs($site - $x) + $dy}]
              if {($best eq {} || $cost < [lindex $best 0]) && [fence_allows $fences $region $site $row_y [expr {$site + $width}] [expr {$row_y + $height}]]} {
                set best [list $cost $site $row_y $orient]
              }
            }
          }
          set edge [expr {max($edge, $x1)}]
          if {$edge >= $high} break
        }
      }
    }
    if {$best eq {}} {
      puts "move: no free place within three rows of $name"
      continue
    }
    lassign $best cost site row_y orient
    $inst setOrient $orient
    $inst setLocation $site $row_y
    dict lappend occupied $row_y [list $site [expr {$site + $width}] $inst]
    incr moved
  }
  puts "move: $moved of [dict size $movers] cells off the rows or over another cell moved"
  return $moved
}

# A place suits a cell of a fence only inside that fence, and any other cell only outside
# every fence
proc fence_allows {fences region x0 y0 x1 y1} {
  foreach fence $fences {
    lassign $fence owner fx0 fy0 fx1 fy1
    set inside [expr {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1}]
    set touches [expr {$x1 > $fx0 && $x0 < $fx1 && $y1 > $fy0 && $y0 < $fy1}]
    if {$region ne {} && $owner eq $region && $inside} {
      return 1
    }
    if {$region eq {} && $touches} {
      return 0
    }
  }
  return [expr {$region eq {}}]
}
