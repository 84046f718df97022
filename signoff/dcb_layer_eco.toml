include = "signoff/dcb_layer.limits.toml"
design = "build/eco/src/designs/dcb_layer.json"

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

# The patched RTL's synthesis is the reference of the ECO netlist's equivalence
[files]
synth = "build/eco/synth/dcb_layer/netlist.v"
def = "build/eco/layer/10_eco.def"
gds = "build/eco/layer/10_eco.gds"

# Release 1.3's routed partition, rebuilt and checked against its SHA-256
# The ECO reconnects existing cells and two spare cells and routes their nets on
# Metal1 to Metal3, so every cell, the clock tree, the pins and the upper masks stay.
[frozen]
start = "build/layer/9_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.4 changes the partition's function by a metal-only ECO of release 1.3's routed partition, on Metal1 to Metal3 and Via1 to Via2"

# Each scan chain ends in a lockup latch on the falling clock phase
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains keep half a clock period of hold into the next partition's chain"

# Bits 63 to 60 of every video beat carry nothing
[[allow]]
what = "constant_output"
names = [
  "vid_out_tdata[60]", "vid_out_tdata[61]", "vid_out_tdata[62]", "vid_out_tdata[63]",
  "vid_out_tdata[124]", "vid_out_tdata[125]", "vid_out_tdata[126]", "vid_out_tdata[127]",
  "vid_out_tdata[188]", "vid_out_tdata[189]", "vid_out_tdata[190]", "vid_out_tdata[191]",
]
reason = "bits 63 to 60 of a beat are ignored by every receiver, so the partition drives them low"

[[allow]]
what = "unread_input"
names = [
  "test_mode", "vid_in_tdata[60]", "vid_in_tdata[61]", "vid_in_tdata[62]",
  "vid_in_tdata[63]", "vid_in_tdata[124]", "vid_in_tdata[125]", "vid_in_tdata[126]",
  "vid_in_tdata[127]", "vid_in_tdata[188]", "vid_in_tdata[189]", "vid_in_tdata[190]",
  "vid_in_tdata[191]", "vid_in_tdata[252]", "vid_in_tdata[253]", "vid_in_tdata[254]",
  "vid_in_tdata[255]",
]
reason = "bits 63 to 60 of a beat are ignored; test_mode selects the raw resets at the top, ahead of the partition"

# Crossings of the register ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.clear_toggle", "u_ring.sticky"]
reason = "the clear toggle enters clk and each sticky status bit enters ring_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.clear_mask"]
to = ["u_ring.sticky"]
reason = "the clear mask is held for a whole ring frame and read in clk only when the synchronized clear toggle changes"

# The bench runs on the patched copy under build/eco/src, so each fault, planted
# in the project's sources, makes that copy again.
# A video writer that drops an early field start, which run lines must catch
[[fault]]
patch = "tests/faults/writer_lost_field_start.patch"
build = "make eco-source"
fails = "bench"

# A merge that takes a layer only where it is strictly nearer, as release 1.1
# did, which runs equal_depth and matte must catch
[[fault]]
patch = "tests/faults/strict_compare.patch"
build = "make eco-source"
fails = "bench"

# The patch of release 1.4 with the writer's count of release 1.3, which run
# pauses must catch
[[fault]]
patch = "tests/faults/eco_count_without_beat.patch"
build = "make eco-source"
fails = "bench"

# Outline derived at RTL freeze, which the top's floorplan is built around
[[goal]]
figure = "die_width_um"
max = 1317.12

[[goal]]
figure = "die_height_um"
max = 1969.38

# Release 1.4 keeps release 1.3's goals: neither level's power on the workload rises above release 1.2's
# (run 030), measured in the same window
[[goal]]
figure = "power_mw"
max = 30.09

[[goal]]
figure = "workload_ns"
min = 172471
max = 172471

# Bounds of the ECO, set before it was run
# Nets rerouted: the three nets that the patch adds (eco_count_select,
# eco_read_id1_capture and eco_read_id1), the five nets whose pins change (_08028_,
# _00499_, _00678_, _00691_ and net14282) and the three tie nets whose spare inputs
# it frees (spare8_low_1, spare7_low_1 and spare7_low_2).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11
