# Layer partition layout settings

# Placement
# The cells fill a fifth of the rows, so a moderate target keeps them near the band
# and the spine without crowding the SRAM pins.
export LAYER_PLACE_DENSITY = 0.60

# Clock tree
# A skew bound well inside the port window of the clock check
export LAYER_CTS_SKEW = 0.15
# Leaf clusters of up to 8 sinks (the kit's fanout limit) over this diameter.
# At 60 um the leaves held under four sinks on average. At 120 um the tree has
# 234 fewer leaf buffers and the partition 0.68 mW less power; at 200 um fewer
# buffers still, but longer leaf wires and 0.19 mW more than at 120 um.
export LAYER_CTS_CLUSTER_UM = 120

# Repair margins
# Each covers the mean and three deviations of the amount by which the stage's wire
# estimate reads slack above sign-off's, on the worst 300 endpoints at either corner
# (make correlate).
export LAYER_CTS_SETUP_MARGIN = 0.68
export LAYER_CTS_HOLD_MARGIN = 0.125
export LAYER_GROUTE_SETUP_MARGIN = 0.315
export LAYER_GROUTE_HOLD_MARGIN = 0.09

# Routing
# Global routes read setup some tenths of a nanosecond worse than extraction
# does, so a small miss there still goes on to detailed routing.
export LAYER_GROUTE_SETUP_LIMIT = -0.2
export LAYER_ROUTE_SECONDS = 3600

# Routing ECO
# Nets that sign-off's routing check marked on the routed partition (run 047). The
# ECO stage routes them again from Metal2 up, with every other wire kept.
export LAYER_ECO_NETS = net832

# Spare cells
# One cluster stands at the centre of each tile of at most 300 um square over the
# spine and the band, which puts about 1.1 % of the cells in spares. At 260 and
# 280 um the routed slack came out 0.6 to 0.8 ns lower, by placement noise.
export LAYER_SPARE_PITCH_UM = 300
export LAYER_SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
	sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1

# Decoupling
# The target is the specification's, in pF, as are the cells' capacitances at 1.2 V.
# It asks more than the rows hold, so the flow places what fits.
export LAYER_DECAP_TARGET_PF = 3080
export LAYER_DECAP_CELLS = sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792
