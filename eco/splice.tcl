# ECO splice of the routed nets into the patched database

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(ECO_WIRES)

# Write each routed net's paths into its wire, as the DEF reader would
set encoder [odb::dbWireEncoder]
set paths_written 0
dict for {name paths} $eco_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in $::env(STAGE_IN)"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: net $name already has wires"
  }
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    set layer [$tech findLayer [lindex $path 0]]
    if {$layer eq "NULL"} {
      error "eco: net $name names no layer [lindex $path 0]"
    }
    $encoder newPath $layer ROUTED
    foreach item [lrange $path 1 end] {
      lassign $item kind first second third fourth
      switch -- $kind {
        p {$encoder addPoint $first $second}
        e {$encoder addPoint $first $second $third}
        r {$encoder addRect $first $second $third $fourth}
        v {
          set via [$tech findVia $first]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[set via [$block findVia $first]] ne "NULL"} {
            $encoder addVia $via
          } else {
            error "eco: net $name names no via $first"
          }
        }
        default {error "eco: net $name has an unknown item $item"}
      }
    }
    incr paths_written
  }
  $encoder end
}
puts "eco: [dict size $eco_wires] nets spliced with $paths_written paths"

# Fail on a net of the patch that is still without wires
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco: net $name has no wires after the splice"
  }
}
close $handle

write_db $::env(STAGE_ODB)
write_def $::env(DEF_OUT)
