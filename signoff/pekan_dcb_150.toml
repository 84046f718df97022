include = "signoff/pekan_dcb_150.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pekan_dcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pekan_dcb_shift.sdc"]

# The macro's own simulation model: the kit's sets A_DOUT at the access edge, so
# only this one shows a capture one edge early or two accesses in a row
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
model = ["sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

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

# The chains are stitched by location, so each partition's scan inputs come from
# the top's last flop to the west of it, or from another partition. They are
# part of the inserted chains and read nothing while scan_en is low.
[[inserted]]
hold = { scan_en = 0, "u_layer*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan, and the chains are stitched after placement from scan_in through the top's flops and the four partitions, west to east, to scan_out"

# The hardened partition, placed four times, with its routed views and its own run
[[macro]]
name = "dcb_layer"
lef = "build/layer/views/dcb_layer.lef"
gds = "build/layer/9_final.gds"
lib = { slow = "build/layer/views/dcb_layer_slow.lib", typical = "build/layer/views/dcb_layer_typ.lib", fast = "build/layer/views/dcb_layer_fast.lib" }
report = "build/layer/signoff/report.json"

[files]
synth = "build/synth/pekan_dcb/netlist.v"
def = "build/top/results/final.def"
gds = "build/top/results/pekan_dcb.gds"

# Each scan chain leaves the top through a lockup latch on the low clock phase
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at the end of each scan chain moves the scan output to the falling edge, which gives the next device's first flop half a period of hold"

# Crossings between the register ring and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_setup_engine.commit_ack", "u_status.parity_error", "u_status.ref_overrun", "u_west_node.clear_toggle", "u_west_node.commit_req"]
reason = "the commit handshake, the clear toggle and each sticky status bit cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_rst_n", "u_ring_reset.u_sync.meta", "u_ring_reset.u_sync.q"]
reason = "ring_rst_n is released through its own synchronizer and one register stage for each branch"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage_rst_n", "u_core_reset.u_sync.meta", "u_core_reset.u_sync.q"]
reason = "rst_n is released through its own synchronizer and one register stage for each branch"

[[crossing]]
scheme = "qualified"
from = ["u_west_node.clear_mask"]
to = ["u_status.parity_error", "u_status.ref_overrun"]
reason = "the clear mask is held for a whole ring frame and read in clk only when the synchronized clear toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_west_node.shadow_*", "u_west_node.gen_layer[*].gen_word[*].word"]
to = ["u_setup_engine.operand_x", "u_setup_engine.operand_y", "u_setup_engine.active_*", "u_setup_engine.gen_coef[*].coef"]
reason = "the shadow registers refuse writes while a commit is pending, and clk copies them only after the synchronized commit request"

# A video writer that drops an early field start, which run lines must catch
[[fault]]
patch = "tests/faults/writer_lost_field_start.patch"
fails = "bench"

# An output valid flop without its reset, which run reset_test must catch
# when rst_n is pulsed in test mode in the middle of a line
[[fault]]
patch = "tests/faults/reset_test_lost_valid_reset.patch"
fails = "bench"

# A merge that takes a layer only where it is strictly nearer, as release 1.1
# did, which runs equal_depth and matte must catch
[[fault]]
patch = "tests/faults/strict_compare.patch"
fails = "bench"

# A chain source flag without its reset, which the four-state reset check must catch
[[fault]]
name = "lost_reset"
patch = "tests/faults/xprop_lost_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

# Release 2.0: energy per pixel no higher than release 1.4's (117.77 mW at
# 100 MHz), so at most 1.5 times its power at 150 MHz
[[goal]]
figure = "power_mw"
max = 176.7
