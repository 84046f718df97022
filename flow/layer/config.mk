# Layer partition layout settings

# Placement
# The cells fill a fifth of the rows, so a moderate target keeps them near the band
# and the spine without crowding the SRAM pins.
export LAYER_PLACE_DENSITY = 0.60
