# Layer partition floorplan

source $::env(FLOW_DIR)/setup.tcl

# Read the synthesized netlist
read_verilog $::env(LAYER_NETLIST)
link_design dcb_layer
read_sdc $::env(LAYER_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Make the die, core and rows
source $::env(LAYER_FLOORPLAN_TCL)

# Lay the routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place each SRAM by its bank name
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {![regexp {(vbuf|mdbuf)\D*(\d)} $name -> bank index]} {
    error "SRAM $name belongs to no bank"
  }
  lassign [dict get $sram_places $bank$index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $bank$index
  puts "floorplan: $name as $bank$index at $x $y $orient"
}
if {[lsort $placed] ne [lsort [dict keys $sram_places]]} {
  error "SRAM banks placed: $placed, expected [dict keys $sram_places]"
}

# Check that the SRAMs lie in the core and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] leaves the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$inst getName] overlaps another SRAM"
    }
  }
  lappend boxes $box
}

# Check that every SRAM faces the spine with its pins
set spine_x [expr {[ord::dbu_to_microns [[$block getDieArea] xCenter]]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set clock_pin [$inst findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set inst_box [$inst getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xCenter]]
  set near [expr {abs($pin_x - $spine_x)}]
  set far [expr {abs([ord::dbu_to_microns [$inst_box xCenter]] - $spine_x)}]
  if {$near >= $far} {
    error "[$inst getName] turns its pins away from the spine"
  }
}

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo_pin_edge -halo_width_y $halo_band_edge

# Place the edge pins
place_edge_pins

# Report the start utilization
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, rows %.0f um2, core %.0f um2" \
  $cell_area $macro_area $row_area $core_area]
puts [format "floorplan: utilization of the rows %.1f %%, of the core with SRAMs %.1f %%" \
  [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(STAGE_ODB)
