# Power of one instance on the workload

# Check the inputs
foreach name {POWER_LIBS POWER_LEFS POWER_DEF POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE POWER_TABLE POWER_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: FAIL $name is not set"
    exit 1
  }
}
set pin_table $::env(POWER_SAIF).pins
foreach file [concat $::env(POWER_LIBS) $::env(POWER_LEFS) $::env(POWER_DEF) $::env(POWER_SPEF) \
    $::env(POWER_SDC) $::env(POWER_SAIF) $pin_table] {
  if {![file readable $file]} {
    puts "power: FAIL missing input $file"
    exit 1
  }
}
set skip_cells [expr {[info exists ::env(POWER_SKIP_CELLS)] ? $::env(POWER_SKIP_CELLS) : ""}]

# Read the typical corner and the routed layout
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# Take the clock slews from the extracted tree
# An ideal clock would give every clock pin a zero slew, and its internal power with it.
set_propagated_clock [all_clocks]

# Annotate the workload's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Read the simulated toggles of each cell pin
set saif [open $::env(POWER_SAIF)]
while {[gets $saif line] >= 0} {
  if {[regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> scale unit]} {
    set timescale [expr {$scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
  }
  if {[regexp {\(DURATION\s+(\d+)\)} $line -> duration]} break
}
close $saif
if {![info exists timescale] || ![info exists duration]} {
  puts "power: FAIL no timescale or duration in $::env(POWER_SAIF)"
  exit 1
}
set window [expr {$duration * $timescale}]
set toggles [dict create]
set pins_in [open $pin_table]
while {[gets $pins_in line] >= 0} {
  lassign $line name count
  dict set toggles $name $count
}
close $pins_in
puts [format "power: window %.3f ns from the SAIF" [expr {$window * 1e9}]]

# Write each cell's power and check its pins' activity against the simulation
# A pin counts as annotated where the timer's toggle rate is the simulated one. The
# timer takes a clock pin's rate from its clock, which must then agree.
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set pins 0
set annotated 0
set unannotated {}
set reasons [dict create]
set skipped 0
set scene [sta::cmd_scene]
set instances [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
  [sta::network_leaf_instances]]
foreach inst $instances {
  set cell [get_property $inst ref_name]
  if {$cell in $skip_cells} {
    incr skipped
    continue
  }
  set power [sta::instance_power $inst $scene]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}$power] \t]
  set sums [lmap sum $sums part $power {expr {$sum + $part}}]

  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    lassign [get_property $pin activity] rate duty origin
    set pin_name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $toggles $pin_name]} {
      set reason "not simulated"
      set simulated -
    } else {
      set simulated [expr {[dict get $toggles $pin_name] / $window}]
      if {abs($rate - $simulated) <= 0.02 * $simulated + 1.0 / $window} {
        incr annotated
        continue
      }
      set reason "differs ($origin)"
    }
    dict incr reasons $reason
    lappend unannotated [format "%s\t%s\t%s\t%.6g\t%s" $pin_name $cell $origin $rate $simulated]
  }
}
close $table

# Report the pins left without the simulated activity
set listing [open [file rootname $::env(POWER_TABLE)].unannotated w]
puts $listing "pin\tcell\torigin\ttimer_per_s\tsimulated_per_s"
if {[llength $unannotated]} {
  puts $listing [join $unannotated \n]
}
close $listing
lassign $sums internal switching leakage total
puts [format "power: %s internal %.4f switching %.4f leakage %.4f total %.4f mW" \
  $::env(POWER_SCOPE) [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts [format "power: %d of %d pins annotated (%.2f %%), %d unannotated" \
  $annotated $pins [expr {$pins ? 100.0 * $annotated / $pins : 0}] [llength $unannotated]]
dict for {reason count} $reasons {
  puts "power: unannotated, $reason: $count pins"
}
if {$skipped} {
  puts "power: $skipped partitions left out, each measured in its own run"
}

# Write the run's figures
set json [open $::env(POWER_JSON) w]
puts $json [format {{"scope": "%s", "total_mw": %.6f, "internal_mw": %.6f, "switching_mw": %.6f, "leakage_mw": %.6f, "window_ns": %.3f, "pins": %d, "pins_annotated": %d, "partitions_left_out": %d}} \
  $::env(POWER_SCOPE) [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
  [expr {$leakage * 1e3}] [expr {$window * 1e9}] $pins $annotated $skipped]
close $json

# Fail on thin annotation
if {$pins == 0 || $annotated < 0.95 * $pins} {
  puts "power: FAIL fewer than 95 % of the pins are annotated"
  exit 1
}
puts "power: done"
