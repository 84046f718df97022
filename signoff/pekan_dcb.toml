include = "signoff/pekan_dcb.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pekan_dcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pekan_dcb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

# The layout uses the kit's own technology LEF, whose via rules the grid needs
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["layer*", "ref_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Scan ports, 16 ns in and out of the 40 ns shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan and the chains are stitched after placement"

# The hardened partition, placed four times
[[macro]]
name = "dcb_layer"
lef = "build/layer/views/dcb_layer.lef"
