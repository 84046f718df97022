# Top-level layout settings

# Floorplan
export TOP_WEST_MIN_UM = 200
export TOP_EAST_MIN_UM = 100
export TOP_REGION_DENSITY = 0.60
# The channel is rounded down to whole sites, so it stays within its 40 um limit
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

# Clock tree
# The tree's own skew stays well inside the 100 ps allowed between the partitions'
# registers and the top's, which the balance report holds at every corner.
export TOP_CTS_CORNERS = slow fast
export TOP_CTS_SKEW = 0.06
# A clock gate gets a copy for each 150 um tile of its registers that holds eight
# or more, one leaf's worth; a smaller group joins a larger one in a tile beside it.
export TOP_CTS_GATE_SPAN_UM = 150
export TOP_CTS_GATE_MIN_REGISTERS = 8
export TOP_CTS_BALANCE_PS = 100
# Repair margins cover the mean and three deviations of the amount by which the wire
# estimate reads slack above sign-off's (make correlate).
export TOP_CTS_SETUP_MARGIN = 0.365
export TOP_CTS_HOLD_MARGIN = 0.09

# Global and detailed route
# The west region is crowded, and its vertical wires need most of Metal2 and Metal4.
export TOP_ROUTE_DIODE = sg13g2_antennanp
export TOP_ROUTE_ADJUST_METAL2 = 0.3
export TOP_ROUTE_ADJUST_METAL3 = 0.3
export TOP_ROUTE_ADJUST_UPPER = 0.1
# Their hold margin covers the global-route estimate and the extraction both.
export TOP_ROUTE_SETUP_MARGIN = 0.44
export TOP_ROUTE_HOLD_MARGIN = 0.095
export TOP_ROUTE_SETUP_LIMIT = -0.2
export TOP_ROUTE_ANTENNA_MARGIN = 10
export TOP_ROUTE_SECONDS = 2400

# Clock trim on the routed wires
# Buffers with their delay at the slow corner, from the kit's tables at 0.1 ns input
# slew: intrinsic delay (ns) and slope (ns/pF).
export TOP_ROUTE_TRIM_CELLS = sg13g2_buf_16 0.118 0.31 sg13g2_buf_8 0.118 0.61 sg13g2_buf_4 0.145 1.27 \
	sg13g2_buf_2 0.118 2.35 sg13g2_buf_1 0.105 4.4

# Clock balance ECO on the routed wires
# A 70 ps window leaves 30 ps of the 100 ps for the partitions' insertion, which
# follows their pin slew. A leaf under an early branch may already have the
# smallest buffer of two drives, so single-drive buffers slow such a leaf further.
export TOP_ECO_ROUNDS = 8
# Resize-only rounds after the last repairs, whose route moves some groups again
export TOP_ECO_LATE_ROUNDS = 3

# The clock check allows 150 ps of slew at the typical corner, which is about 230 ps
# at the slow corner that the ECO times. Smaller drivers stop at 0.2 ns, since the
# layout tool reads clock wires some 7 % heavier than sign-off does.
export TOP_ECO_CLOCK_SLEW = 0.2
export TOP_ECO_WINDOW = 0.07
# The last setup repair aims a little above zero, to cover the few picoseconds by
# which the layout tool's timing and sign-off's differ.
export TOP_ECO_SETUP_MARGIN = 0.03
# Trade of hold for setup at the west inputs
# On the extracted wires the flow's hold at these inputs came within 3 ps of
# sign-off's, so the trade keeps 50 ps of the route's 95 ps hold margin. The
# cells run from the longest delay to the shortest.
export TOP_ECO_INPUT_HOLD_MARGIN = 0.05
export TOP_ECO_INPUT_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2
export TOP_ECO_CELLS = sg13g2_buf_16 0.118 0.31 sg13g2_buf_8 0.118 0.61 sg13g2_buf_4 0.145 1.27 \
	sg13g2_buf_2 0.118 2.35 sg13g2_buf_1 0.105 4.4

# Fill
# Decap cells go in before detailed routing. Placed with the fill, after it, they
# break the kit's Metal1 spacing rule beside some neighbours.
export TOP_FINISH_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Spare cells
# The narrow channels and the south strip need a cluster every tile too, so the
# pitch is wider than the partition's to keep the count near 1.7 % of the cells.
export TOP_SPARE_PITCH_UM = 450
export TOP_SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
	sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1

# Decoupling
# The target is the specification's, in pF, as are the cells' capacitances at 1.2 V.
export TOP_ROUTE_DECAP_TARGET_PF = 760
export TOP_ROUTE_DECAP_CELLS = sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792
# Sites kept free of decap on each side of a clock buffer, about a buf_16's width
export TOP_ROUTE_CLOCK_ROOM = 8
