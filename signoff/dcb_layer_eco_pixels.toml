# The partition's power over one line's pixels, for the decap's derivation
# (specification, section Decoupling). The window runs from 20 cycles after the
# workload's fourth ref_sol (cycle 8442) to the end of that line's 1920 pixels,
# so every partition carries a pixel in each of its 1900 cycles. It is kept
# apart from the release runs, whose power covers the whole workload.
include = "signoff/dcb_layer_eco.toml"
name = "dcb_layer_eco_pixels"

[power]
from_ns = 84620
to_ns = 103620
