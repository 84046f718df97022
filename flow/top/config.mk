# Top-level layout settings

# Floorplan
export TOP_WEST_MIN_UM = 200
export TOP_EAST_MIN_UM = 100
export TOP_REGION_DENSITY = 0.60
export TOP_CHANNEL_UM = 40
export TOP_SOUTH_UM = 40
export TOP_MARGIN_UM = 8
export TOP_HALO_UM = 4
export TOP_RESET_ROWS = 8

# Power grid
export TOP_TM1_WIDTH = 4
export TOP_TM1_SPACING = 4
export TOP_STRAP_PITCH_UM = 40
export TOP_SOUTH_STRAP_PITCH_UM = 100
export TOP_STRAP_EDGE_UM = 8
export TOP_TM2_WIDTH = 10
export TOP_TM2_PITCH = 50

# Placement
export TOP_RESET_UNITS = u_core_reset u_ring_reset
export TOP_PLACE_DENSITY = 0.75
export TOP_MIN_LAYER = Metal2
export TOP_MAX_LAYER = TopMetal1
export TOP_SUPPLY_LAYER = TopMetal2
