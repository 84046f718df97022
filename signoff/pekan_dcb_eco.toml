include = "signoff/pekan_dcb.limits.toml"
design = "build/eco/src/design.json"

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

# Each chain enters u_layer0 from the last flop of the top's west region, so the
# first partition's scan inputs are part of the inserted chain and read nothing
# while scan_en is low.
[[inserted]]
hold = { scan_en = 0, "u_layer0/scan_in[0]" = 0, "u_layer0/scan_in[1]" = 0, "u_layer0/scan_in[2]" = 0, "u_layer0/scan_in[3]" = 0, "u_layer0/scan_in[4]" = 0, "u_layer0/scan_in[5]" = 0, "u_layer0/scan_in[6]" = 0, "u_layer0/scan_in[7]" = 0, "u_layer0/scan_in[8]" = 0, "u_layer0/scan_in[9]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan, and the chains are stitched after placement from scan_in through the west region's flops, the four partitions and the east region's flops to scan_out"

# The hardened partition after the ECO, placed four times, with its views and its own run
# The ECO's LEF is checked equal to release 1.3's, which the top's layout was built on.
[[macro]]
name = "dcb_layer"
lef = "build/eco/layer/views/dcb_layer.lef"
gds = "build/eco/layer/10_eco.gds"
lib = { slow = "build/eco/layer/views/dcb_layer_slow.lib", typical = "build/eco/layer/views/dcb_layer_typ.lib", fast = "build/eco/layer/views/dcb_layer_fast.lib" }
report = "build/eco/layer/signoff/report.json"

# The top's own layout is release 1.3's; only its GDS takes the ECO partition
[files]
synth = "build/synth/pekan_dcb/netlist.v"
def = "build/top/results/final.def"
gds = "build/eco/top/pekan_dcb.gds"

# The top's database and DEF are release 1.3's byte for byte (make eco-top checks
# their SHA-256). The frozen check refuses a DEF start that equals the final layout,
# so it starts from release 1.3's final netlist, written from that database, and
# holds ports, netlist, clock tree and logic; the checksum holds placement, pins,
# outline and every layer.
[frozen]
start = "build/top/results/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.4 changes only the partition, by a metal-only ECO; the top takes its new views and GDS"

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

# The bench runs on the patched copy under build/eco/src, so each fault, planted
# in the project's sources, makes that copy again.
# A video writer that drops an early field start, which run lines must catch
[[fault]]
patch = "tests/faults/writer_lost_field_start.patch"
build = "make eco-source"
fails = "bench"

# An output valid flop without its reset, which run reset_test must catch
# when rst_n is pulsed in test mode in the middle of a line
[[fault]]
patch = "tests/faults/reset_test_lost_valid_reset.patch"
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

# A chain source flag without its reset, which the four-state reset check must catch
[[fault]]
name = "lost_reset"
patch = "tests/faults/xprop_lost_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

# Die at RTL freeze
[[goal]]
figure = "die_width_um"
max = 5852.64

[[goal]]
figure = "die_height_um"
max = 2033.64

# Release 1.4 keeps release 1.3's goals: neither level's power on the workload rises above release 1.2's
# (run 030), measured in the same window
[[goal]]
figure = "power_mw"
max = 130.88

[[goal]]
figure = "workload_ns"
min = 172471
max = 172471

# Bounds of the ECO at the top, set before it was run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
