# Top-level power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block TopMetal1 over the partitions, so that no top strap or signal crosses their grid
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Lay rails and straps in the top's own areas
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
set core_x [lindex $core_area 0]
set core_y [lindex $core_area 1]
set tm1_width $::env(TOP_TM1_WIDTH)
set tm1_spacing $::env(TOP_TM1_SPACING)
foreach x $strap_columns {
  set offset [expr {$x - $core_x - $tm1_width - $tm1_spacing / 2.0}]
  add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch [expr {4 * ($tm1_width + $tm1_spacing)}] -offset $offset -number_of_straps 1 -starts_with POWER
}

# Run TopMetal2 straps over the whole die, the first pair over the south channel
# Their ends on the west and east edges become the supply pins, where the block is fed.
set tm2_width $::env(TOP_TM2_WIDTH)
set tm2_pitch $::env(TOP_TM2_PITCH)
set south_middle [expr {([lindex $south_channel 0] + [lindex $south_channel 1]) / 2.0}]
set tm2_offset [expr {$south_middle - $core_y - $tm2_pitch / 4.0 - $tm2_width / 2.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -spacing [expr {$tm2_pitch / 2.0 - $tm2_width}] -offset $tm2_offset -extend_to_boundary -starts_with POWER
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the TopMetal2 straps to the partitions' TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells $::env(PARTITION) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
pdngen
