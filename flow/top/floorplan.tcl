# Top-level floorplan

source $::env(TOP_PLACES)

# Read the design
source $::env(TOP_FLOW_DIR)/setup.tcl
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source $::env(TOP_FLOW_DIR)/tracks.tcl

# Place the partitions in a row, all R0, so that each west pin faces its east partner
foreach {name x y} $partition_places {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
if {[llength $partitions] != [expr {[llength $partition_places] / 3}]} {
  error "floorplan: [llength $partitions] partition instances in the netlist, [expr {[llength $partition_places] / 3}] places"
}

# Keep the top's cells out of the partitions and their halos
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round($partition_halo * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Leave the channels to repeaters and the clock trunk
# Soft blockages keep the placer's logic out and let later buffers in. Loosely tied
# register pairs of the west region otherwise spread along them, with millimetres of wire.
foreach box $channel_boxes {
  create_blockage -region $box -soft
}

# Place the pins level with their partners
foreach {name layer x y} $pin_places {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: $unplaced"
}

# Build the power grid
source $::env(TOP_FLOW_DIR)/pdn.tcl

# Save the floorplan
write_db $::env(TOP_RESULTS)/floorplan.odb
write_def $::env(TOP_RESULTS)/floorplan.def
