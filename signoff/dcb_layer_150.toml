include = "signoff/dcb_layer_150.limits.toml"
design = "designs/dcb_layer.json"

[[mode]]
name = "func"
sdc = ["constraints/dcb_layer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcb_layer_shift.sdc"]

# The macro's own simulation model: the kit's sets A_DOUT at the access edge, so
# only this one shows a capture one edge early or two accesses in a row
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
model = ["sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

# The layout uses the kit's own technology LEF, whose via rules the grid needs
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Partition port budgets, one set for all four instances, as the partition's
# port constraints derive them for the 6.667 ns period
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan and the chains are stitched after placement"

[files]
synth = "build/synth/dcb_layer/netlist.v"
def = "build/layer/9_final.def"
gds = "build/layer/9_final.gds"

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

# A video writer that drops an early field start, which run lines must catch
[[fault]]
patch = "tests/faults/writer_lost_field_start.patch"
fails = "bench"

# The video writer of releases 1.0 to 1.3, which counts a word toward closing its
# bank in a cycle without a beat, which run pauses must catch
[[fault]]
patch = "tests/faults/writer_count_without_beat.patch"
fails = "bench"

# A merge that takes a layer only where it is strictly nearer, as release 1.1
# did, which runs equal_depth and matte must catch
[[fault]]
patch = "tests/faults/strict_compare.patch"
fails = "bench"

# A capture of the read word one edge early, and a prefetch that reads a macro
# on two edges running: the macro model's wrong words must fail the bench
[[fault]]
patch = "tests/faults/sram_capture_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_back_to_back.patch"
fails = "bench"

# Release 2.0: energy per pixel no higher than release 1.4's (26.80 mW at
# 100 MHz), so at most 1.5 times its power at 150 MHz
[[goal]]
figure = "power_mw"
max = 40.2
