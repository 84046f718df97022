# ECO route of the changed nets in a scratch session

# Read the patched partition from its DEF
# A scratch session read from the database crashes the router.
source $::env(ECO_HOOKS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(STAGE_IN)
set block [ord::get_db_block]

# Read the nets to route
set routed {}
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in $::env(STAGE_IN)"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: net $name still has wires"
  }
  dict set routed [$net getName] $net
}
close $handle

# Hold every other net as special wiring, which the router leaves in place
# Regular wires would be loaded and moved to make way, neighbours and clock
# trunks among them.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held with $held_shapes shapes, [dict size $routed] nets to route"

# Route the changed nets on Metal1 to Metal3 only
# The vias into the cells' pins stay inside the Metal1 pins. Without that, one
# Metal1 spacing violation to a held neighbour stayed at the inputs of an AOI
# that the patch drives. Antennas are checked on the spliced database, since a cure here could
# add cells.
set reports $::env(REPORT_DIR)
file mkdir $reports
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 {*}[route_antennas_later] -verbose 1

# Fail on a violation that the router left
set report [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "eco: $violations routing violations left, see $reports/eco_route_drc.rpt"
}

# Fail on a net left without wires
foreach {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    error "eco: net $name was not routed"
  }
}
puts "eco: [dict size $routed] nets routed on Metal1 to Metal3, no routing violations"

# Drop the held wiring and write the routed nets
# The held copies are rectangles that DEF's special wiring cannot always express.
foreach net $held {
  $net destroySWires
}
write_def $::env(DEF_OUT)
