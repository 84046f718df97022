include = "signoff/dcb_layer.limits.toml"
design = "designs/dcb_layer.json"

[[mode]]
name = "func"
sdc = ["constraints/dcb_layer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcb_layer_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

# The layout uses the kit's own technology LEF, whose via rules the grid needs
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Partition port budgets, one set for all four instances
# 6.0 ns outside at the late edge keeps 4.0 ns inside on each side of a
# boundary; the early edge is the neighbour's fast clock-to-output less the
# skew allowed between partitions, which comes to 0.0 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan and the chains are stitched after placement"
