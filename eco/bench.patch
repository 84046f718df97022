diff --git a/model/dcb_model.py b/model/dcb_model.py
--- a/model/dcb_model.py
+++ b/model/dcb_model.py
@@ -40,7 +40,7 @@ REG_LAYER_BASE = 0x10
 
 # identification values
 ID_TOP_WEST = 0x0DCB0000
-ID_LAYER = 0x0DCB1000
+ID_LAYER = 0x0DCB1001
 ID_TOP_EAST = 0x0DCB5000
 
 # node 0 status bits
@@ -107,15 +107,21 @@ def blend(layer, sample, depth):
     return out_y, out_c, out_k, depth
 
 
-def selected(covered, key, depth, in_depth):
-    return bool(covered) and key != 0 and depth < in_depth
+def selected(covered, key, depth, in_depth, strict=False):
+    """A covered subsample under a key is selected when the layer is nearer or at the same depth.
+
+    strict gives the rule of release 1.1, nearer only, which the cases use to
+    find the pixels that the change decides.
+    """
+    nearer = depth < in_depth if strict else depth <= in_depth
+    return bool(covered) and key != 0 and nearer
 
 
-def merge_pixel(samples, layer, mask, depth):
+def merge_pixel(samples, layer, mask, depth, strict=False):
     """Merge one layer pixel into one chain pixel (list of S subsamples)."""
     result = []
     for s, sample in enumerate(samples):
-        if selected((mask >> s) & 1, layer[2], depth, sample[3]):
+        if selected((mask >> s) & 1, layer[2], depth, sample[3], strict):
             result.append(blend(layer, sample, depth))
         else:
             result.append(tuple(sample))
@@ -348,7 +354,7 @@ def prepare_line(layer, line, parity, interlace, length, video, word_count=None,
     )
 
 
-def merge_line(chain, prepared, ready, due_line=None):
+def merge_line(chain, prepared, ready, due_line=None, strict=False):
     """Merge a prepared layer line into the chain pixels of one line.
 
     A line that is not ready, disabled, or prepared for another line than
@@ -365,7 +371,7 @@ def merge_line(chain, prepared, ready, due_line=None):
             continue
         if x >= len(prepared.video):
             raise ValueError(f"word count {prepared.word_count} exceeds the {len(prepared.video)} video pixels")
-        result.append(merge_pixel(samples, prepared.video[x], prepared.masks[x], prepared.depths[x]))
+        result.append(merge_pixel(samples, prepared.video[x], prepared.masks[x], prepared.depths[x], strict))
     return result
 
 
@@ -527,6 +533,13 @@ def ring_output(frame, read_value=0):
     return ring_frame(fields["write"], fields["hop"] - NODES, fields["address"], fields["data"])
 
 
+def node_id(node, subsamples=SUBSAMPLES):
+    """ID register of ring node 0 to 5."""
+    if node == 0:
+        return ID_TOP_WEST + subsamples
+    return ID_LAYER if node < NODES - 1 else ID_TOP_EAST
+
+
 class TopRegisters:
     """Ring side of node 0; the caller says whether a commit is pending at each access."""
 
@@ -557,7 +570,7 @@ class TopRegisters:
     def read(self, address, pending=False, sticky=0):
         """Read value; sticky holds the parity_error and ref_overrun bits."""
         if address == REG_ID:
-            return ID_TOP_WEST + self.subsamples
+            return node_id(0, self.subsamples)
         if address == REG_COMMIT:
             return int(pending)
         if address == REG_STATUS:
diff --git a/model/test_dcb_model.py b/model/test_dcb_model.py
--- a/model/test_dcb_model.py
+++ b/model/test_dcb_model.py
@@ -136,12 +136,66 @@ def test_depth_order():
     result = m.expected_line(active, 1, 0, [first, [], second, []], [True, False, True, False])
     assert result.beats[0][0] == pixel_word(800, 520, 1023)
 
-    # equal depth keeps the earlier layer
+    # equal depth gives the later layer
     active.layers[2] = full_layer(100)
     result = m.expected_line(active, 1, 0, [first, [], second, []], [True, False, True, False])
+    assert result.beats[0][0] == pixel_word(800, 520, 1023)
+
+    # a later layer behind the earlier one stays hidden
+    active.layers[2] = full_layer(101)
+    result = m.expected_line(active, 1, 0, [first, [], second, []], [True, False, True, False])
     assert result.beats[0][0] == pixel_word(300, 500, 1023)
 
 
+def test_equal_depth():
+    far = m.Z_BACKGROUND
+    matte = (300, 600, 1023, far)
+
+    # a layer at the far plane shows over the matte, and not under the strict rule
+    assert m.merge_pixel([matte] * 3, (700, 400, 1023), 0b111, far) == [(700, 400, 1023, far)] * 3
+    assert m.merge_pixel([matte] * 3, (700, 400, 1023), 0b111, far, strict=True) == [matte] * 3
+
+    # a key of 0 at equal depth is never selected
+    assert m.merge_pixel([matte] * 3, (700, 400, 0), 0b111, far) == [matte] * 3
+
+    # a later far layer over a sample that an earlier one took at 65535
+    taken = m.merge_pixel([matte] * 3, (700, 400, 512), 0b011, far)
+    later = m.merge_pixel(taken, (100, 900, 1023), 0b110, far)
+    assert later[0] == taken[0]
+    assert later[1:] == [(100, 900, 1023, far)] * 2
+    assert taken[1] != matte
+
+    # equal in subsample 0, nearer in 1, behind in 2: only 2 keeps its sample
+    samples = [(500, 500, 1023, 4000), (500, 500, 1023, 4001), (200, 700, 1023, 3999)]
+    merged = m.merge_pixel(samples, (900, 100, 1023), 0b111, 4000)
+    assert merged == [(900, 100, 1023, 4000)] * 2 + [samples[2]]
+    strict = m.merge_pixel(samples, (900, 100, 1023), 0b111, 4000, strict=True)
+    assert strict == [samples[0], (900, 100, 1023, 4000), samples[2]]
+
+    # a translucent layer at equal depth blends over the earlier one: Y 503 + (700 - 64) * 511 / 1024
+    blended = m.merge_pixel([(700, 512, 1023, 100)], (940, 512, 512), 0b1, 100)
+    assert blended == [(503 + ((636 * 511 + 512) >> 10), 512, 512 + ((1023 * 511 + 512) >> 10), 100)]
+
+
+def test_coplanar_layers():
+    active = flat_set(4, matte=(200, 400, 600, 1023))
+    active.layers[0] = full_layer(3000)
+    active.layers[1] = full_layer(3000)
+    first = [(300, 500, 1023)] * 4
+    second = [(800, 520, 1023), (800, 520, 0), (800, 520, 1023), (800, 520, 0)]
+    ready = [True, True, False, False]
+
+    # the later engine is in front where its key is not 0
+    result = m.expected_line(active, 1, 0, [first, second, [], []], ready)
+    assert [beat[0] for beat in result.beats] == [pixel_word(800, 520, 1023), pixel_word(300, 500, 1023)] * 2
+
+    # both at the far plane, over the matte
+    active.layers[0] = full_layer(m.Z_BACKGROUND)
+    active.layers[1] = full_layer(m.Z_BACKGROUND)
+    result = m.expected_line(active, 1, 0, [first, second, [], []], ready)
+    assert [beat[0] for beat in result.beats] == [pixel_word(800, 520, 1023), pixel_word(300, 500, 1023)] * 2
+
+
 def test_coverage_and_depth_by_hand():
     layer = m.LayerSet(enable=True, zc=100 << 15, zx=1 << 15)
     layer.a[0] = -1
@@ -445,6 +499,12 @@ def test_register_map():
     assert m.ActiveSet.from_registers(registers) == active
 
 
+def test_node_ids():
+    assert [m.node_id(node) for node in range(m.NODES)] == \
+        [0x0DCB0003, 0x0DCB1001, 0x0DCB1001, 0x0DCB1001, 0x0DCB1001, 0x0DCB5000]
+    assert m.node_id(0, 4) == 0x0DCB0004
+
+
 def test_top_registers():
     assert m.TopRegisters(4).read(m.REG_ID) == 0x0DCB0004
     assert m.TopRegisters(3).read(m.REG_ID) == 0x0DCB0003
diff --git a/tb/pekan_dcb_tb.sv b/tb/pekan_dcb_tb.sv
--- a/tb/pekan_dcb_tb.sv
+++ b/tb/pekan_dcb_tb.sv
@@ -14,6 +14,7 @@ module pekan_dcb_tb;
   localparam int CYCLE_LIMIT = 2000000;
   localparam int PRESET_CYCLES = 6;
   localparam int FLAG_FIGURES = 0;
+  localparam int FLAG_EQUAL_DEPTH = 1;
 
   logic clk;
   logic ring_clk;
@@ -55,6 +56,8 @@ module pekan_dcb_tb;
   logic [31:0] engine_errors [LAYERS];
   logic [31:0] pixels_per_kcycle;
   logic [31:0] latency_max;
+  logic [31:0] equal_marked;
+  logic [31:0] equal_seen;
   int hold_errors;
   int holds_done;
 
@@ -403,7 +406,9 @@ module pekan_dcb_tb;
     .done              (pixels_done),
     .errors            (pixel_errors),
     .pixels_per_kcycle (pixels_per_kcycle),
-    .latency_max       (latency_max)
+    .latency_max       (latency_max),
+    .equal_marked      (equal_marked),
+    .equal_seen        (equal_seen)
   );
 
   // verdict at the run's last cycle; the cycle limit is the watchdog
@@ -461,6 +466,13 @@ module pekan_dcb_tb;
       reasons = {reasons, $sformatf(" %0d of %0d holds done;", holds_done, hold_count)};
     end
 
+    // A run that sets the flag must show layers selected at the sample's depth.
+    $display("tb: %0d of %0d pixels decided by a layer at the sample's depth were right",
+             equal_seen, equal_marked);
+    if (control[3][FLAG_EQUAL_DEPTH] && equal_seen == 0) begin
+      reasons = {reasons, " equal depth never seen;"};
+    end
+
     if (control[3][FLAG_FIGURES]) begin
       $display("FIGURE pixels_per_kcycle %0d", pixels_per_kcycle);
       $display("FIGURE chain_latency_cycles %0d", latency_max);
diff --git a/tb/tb_case_pkg.sv b/tb/tb_case_pkg.sv
--- a/tb/tb_case_pkg.sv
+++ b/tb/tb_case_pkg.sv
@@ -1,5 +1,11 @@
 // Testbench case files
 
+// Case folder, relative to the project root. A patched copy of the project
+// gives its own with a define.
+`ifndef DCB_CASES
+`define DCB_CASES "tests/cases"
+`endif
+
 package tb_case_pkg;
 
   // name of the run, from +test=NAME
@@ -12,7 +18,7 @@ package tb_case_pkg;
   endfunction
 
   function automatic string case_path(string file);
-    return {"tests/cases/", test_name(), "/", file};
+    return {`DCB_CASES, "/", test_name(), "/", file};
   endfunction
 
   // clock period in ns, from +period_ns=P
diff --git a/tb/tb_pixel_checker.sv b/tb/tb_pixel_checker.sv
--- a/tb/tb_pixel_checker.sv
+++ b/tb/tb_pixel_checker.sv
@@ -12,7 +12,9 @@ module tb_pixel_checker (
   output logic        done,
   output logic [31:0] errors,
   output logic [31:0] pixels_per_kcycle,
-  output logic [31:0] latency_max
+  output logic [31:0] latency_max,
+  output logic [31:0] equal_marked,
+  output logic [31:0] equal_seen
 );
 
   import tb_case_pkg::*;
@@ -27,8 +29,9 @@ module tb_pixel_checker (
   // [16] may be cut short by a core reset, [15:0] pixel count
   logic [63:0] lines [0:LINE_MAX + 1];
 
-  // pixel: [31] tuser, [30] tlast, [29:0] tdata
-  logic [31:0] pixels [0:PIXEL_MAX + 1];
+  // pixel: [32] a layer at the sample's depth decides it, [31] tuser,
+  // [30] tlast, [29:0] tdata
+  logic [32:0] pixels [0:PIXEL_MAX + 1];
 
   logic [31:0] ref_edges [1:REF_MAX];
   int ref_count;
@@ -63,12 +66,14 @@ module tb_pixel_checker (
     cycles_sum = 0;
     pixels_per_kcycle = 0;
     latency_max = 0;
+    equal_marked = 0;
+    equal_seen = 0;
     line_file = case_path("lines.hex");
     pixel_file = case_path("pixels.hex");
     $readmemh(line_file, lines);
     $readmemh(pixel_file, pixels);
     if (header_ok(line_file, lines[0][31:0], lines[1][31:0], LINE_MAX)
-        && header_ok(pixel_file, pixels[0], pixels[1], PIXEL_MAX)) begin
+        && header_ok(pixel_file, pixels[0][31:0], pixels[1][31:0], PIXEL_MAX)) begin
       line_count = lines[1][31:0];
     end else begin
       errors = 1;
@@ -150,8 +155,14 @@ module tb_pixel_checker (
           end
         end
 
-        // compare the pixel
-        if ({pix_tuser, pix_tlast, pix_tdata} !== pixels[pixel_index]) begin
+        // compare the pixel, and count those that only the equal-depth rule gives
+        if (pixels[pixel_index][32]) begin
+          equal_marked = equal_marked + 1;
+        end
+        if ({pix_tuser, pix_tlast, pix_tdata} === pixels[pixel_index][31:0] && pixels[pixel_index][32]) begin
+          equal_seen = equal_seen + 1;
+        end
+        if ({pix_tuser, pix_tlast, pix_tdata} !== pixels[pixel_index][31:0]) begin
           if (details < DETAIL_MAX) begin
             $display("tb: cycle %0d: line %0d pixel %0d: expected Y %0d C %0d K %0d tuser %0d tlast %0d, seen Y %0d C %0d K %0d tuser %0d tlast %0d",
                      cycle, line_index - 2, in_line,
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -246,6 +246,7 @@ class Scenario:
         self.windows = []
         self.manual_events = []
         self.figures = False
+        self.equal_depth = False
         self.end_cycle = None
         self.engine_lines = [[] for _ in range(LAYERS)]
         self.engine_beats = [[] for _ in range(LAYERS)]
@@ -377,7 +378,7 @@ class Scenario:
         if folder.exists():
             shutil.rmtree(folder)
         folder.mkdir(parents=True)
-        write_hex(folder / "control.hex", [self.end_cycle, int(self.figures)], 16)
+        write_hex(folder / "control.hex", [self.end_cycle, int(self.figures) | int(self.equal_depth) << 1], 16)
         write_hex(folder / "resets.hex", [(cycle << 32) | level for cycle, level in self.clk_resets], 16)
         write_hex(folder / "windows.hex", [(last << 32) | first for first, last in self.windows], 16)
         write_hex(folder / "holds.hex", [(cycle << 32) | HOLD_CODES[which] for cycle, which in self.holds], 16)
@@ -389,7 +390,7 @@ class Scenario:
                       [(last << 65) | (user << 64) | data for data, user, last in self.engine_beats[n]], 17)
         write_hex(folder / "ring.hex", [ring_entry(index, op) for index, op in enumerate(self.ring)], 48)
         write_hex(folder / "lines.hex", self.lines, 16)
-        write_hex(folder / "pixels.hex", self.pixels, 8)
+        write_hex(folder / "pixels.hex", self.pixels, 9)
 
 
 def ring_entry(index, op):
@@ -583,7 +584,7 @@ class Simulation:
         node, address = op.node, op.address
         if node == 0:
             if address == model.REG_ID:
-                return model.ID_TOP_WEST + model.SUBSAMPLES
+                return model.node_id(0)
             if address == model.REG_COMMIT:
                 return int(self.pending(capture))
             if address == model.REG_STATUS:
@@ -596,7 +597,7 @@ class Simulation:
                 return self.shadows[address]
             return 0
         if address == model.REG_ID:
-            return model.ID_LAYER if node <= 4 else model.ID_TOP_EAST
+            return model.node_id(node)
         if address == model.REG_SCRATCH:
             return self.scratch[node]
         if address == model.REG_STATUS and node <= 4:
@@ -692,6 +693,9 @@ class Simulation:
 
     def emit_line(self, index, ref, edge, length):
         chain = model.chain_source_line(replace(self.chain_set, line_length=length))
+
+        # The strict rule's chain marks the pixels that a layer at the sample's depth decides.
+        strict = chain
         merged = []
         for n in range(LAYERS):
             self.due[n] = 0 if ref.sof else self.due[n] + 1
@@ -701,6 +705,7 @@ class Simulation:
                 prepared = model.prepare_line(bank.layer, bank.line, bank.parity, bank.interlace,
                                               bank.length, bank.pixels, bank.word_count)
                 chain = model.merge_line(chain, prepared, True)
+                strict = model.merge_line(strict, prepared, True, strict=True)
                 merged.append(n)
             elif bank.enable:
                 moment = edge + CHAIN_START + STAGES_PER_LAYER * n
@@ -710,7 +715,9 @@ class Simulation:
         last = len(chain) - 1
         for x, samples in enumerate(chain):
             user = int(ref.sof and x == 0)
-            self.sc.pixels.append((user << 31) | (int(x == last) << 30) | model.resolve_pixel(samples))
+            word = model.resolve_pixel(samples)
+            equal = int(word != model.resolve_pixel(strict[x]))
+            self.sc.pixels.append((equal << 32) | (user << 31) | (int(x == last) << 30) | word)
         self.sc.lines.append(((index + 1) << 32) | length)
 
     def prepare(self, n, ref, edge, line, parity):
@@ -801,6 +808,8 @@ class Simulation:
         last_ring = ring_cycle(sc.ring[-1].edge) + FRAME_SPAN if sc.ring else 0
         last_ref = sc.refs[-1].cycle + sc.period if sc.refs else 0
         sc.end_cycle = max(last_ring, last_ref, self.chain_busy_until + OUTPUT_TAIL) + 100
+        if sc.equal_depth and not any(word >> 32 for word in sc.pixels):
+            raise CaseError(f"{sc.name}: no pixel is decided by a layer at the sample's depth")
 
 
 # Runs
@@ -849,7 +858,7 @@ def run_matte():
 
     # Layer 0 is translucent over a transparent matte, layer 1 has a keyed
     # hole over layer 2, and layer 3 lies at the background depth, so that
-    # it must never be selected.
+    # it shows only over the matte.
     layers = [
         quad([(10.4, -1), (60.7, -1), (58.1, 12), (12.9, 12)], 1000),
         quad([(50.5, 0.3), (110.25, -1), (110, 12), (50, 12)], 1500),
@@ -896,6 +905,7 @@ def run_matte():
     sc.field(4, deliveries={0: panes, 1: early, 2: panes, 3: panes})
     sc.field(4, deliveries={line: panes for line in range(3)} | {3: NONE})
     sc.check_status(sc.refs[-1].cycle + 400)
+    sc.equal_depth = True
     return sc
 
 
@@ -1310,6 +1320,99 @@ def run_reset_test():
     return sc
 
 
+FAR = 0x7FFFFFFF
+
+
+def keyed_pixels(rng, length):
+    """Straight pixels whose keys come in runs of 0, 1023, 512 and any other value."""
+    keys = []
+    while len(keys) < length:
+        key = rng.choice((0, 0, 1023, 1023, 512, rng.randint(1, 1022)))
+        keys.extend([key] * rng.randint(3, 12))
+    return [(rng.randint(64, 940), rng.randint(64, 960), key) for key in keys[:length]]
+
+
+def keyed_lines(rng, layers):
+    """Deliveries of keyed pixels for the given layers on each of 4 lines."""
+    return {line: {n: Delivery(pixels=keyed_pixels(rng, SMALL)) for n in layers} for line in range(4)}
+
+
+def far_plane(layer):
+    """The layer moved to depth 65535 at every pixel."""
+    return replace(layer, zc=FAR, zx=0, zy=0)
+
+
+def check_layer_ids(sc, cycle=None):
+    """Read the ID of every node, then SCRATCH and the addresses next to ID in each partition.
+
+    SCRATCH holds bit 0 at 1 in nodes 1 and 3 and at 0 in nodes 2 and 4.
+    """
+    sc.check_ids(cycle)
+    for node in range(1, 5):
+        sc.write(node, model.REG_SCRATCH, 0xFFFF_FFFE ^ node)
+        sc.read(node, model.REG_SCRATCH)
+        for address in neighbours([model.REG_ID]):
+            sc.read(node, address)
+        sc.read(node, model.REG_ID)
+
+
+def run_equal_depth():
+    sc = Scenario("equal_depth", 47, SMALL + 512)
+    matte = (300, 600, 400, 1023)
+
+    # Four layers on one sloped plane, each covering less than the one
+    # before. Where a later layer's key is not 0 it lies in front, and its
+    # keyed holes show the earlier layers.
+    plane = (3000, 2.5, 7)
+    coplanar = make_set(SMALL, 4, [
+        quad([(-8, -8), (200, -8), (200, 40), (-8, 40)], *plane),
+        quad([(10.3, -1), (100.6, 0.5), (96.2, 16), (14.9, 15)], *plane),
+        quad([(30.5, 1.25), (120.25, -1), (118, 14.5), (38, 16)], *plane),
+        quad([(50.2, -1), (80.7, -1), (90.1, 16), (44.9, 16)], *plane),
+    ], matte=matte)
+    solid = Delivery(pixels=[(500, 300, 1023)] * SMALL)
+    sc.line(start(sc, coplanar), deliveries={0: solid})
+    for _ in range(2):
+        lines = keyed_lines(sc.rng, (1, 2, 3))
+        sc.field(4, deliveries={line: lines[line] | {0: solid} for line in range(4)})
+
+    # Layers 0 and 2 at the far plane, which meet on a band, layer 1 nearer
+    # across the middle, and layer 3 at the far plane over the whole frame.
+    # Layer 3 shows over the matte and over the samples that layers 0 and
+    # 2 took at 65535, and never over layer 1.
+    far = make_set(SMALL, 4, [
+        far_plane(quad([(-8, -8), (70.4, -8), (60.8, 40), (-8, 40)], 0)),
+        quad([(40.5, 0.5), (90.25, -1), (85, 15), (45, 14)], 2000, 10),
+        far_plane(quad([(50.3, -8), (200, -8), (200, 40), (64.6, 40)], 0)),
+        far_plane(full_frame(0)),
+    ], matte=matte)
+    sc.program(far, sc.refs[-4].cycle + 100, coplanar)
+    sc.commit()
+    sc.field(4, deliveries=keyed_lines(sc.rng, range(LAYERS)))
+    check_layer_ids(sc, sc.refs[-3].cycle + 60)
+    sc.field(4, deliveries=keyed_lines(sc.rng, range(LAYERS)))
+
+    # Layer 0 at depth 4000 and layer 1 at 1500 with slanted edges, layer 2
+    # level with layer 0 over the whole frame. At the edges of layer 0 a
+    # pixel has subsamples at 4000 and at 65535, and at those of layer 1
+    # subsamples at 4000 and at 1500, so layer 2 is selected at equal depth
+    # in some subsamples of such a pixel and is nearer or behind in the others.
+    edges = make_set(SMALL, 4, [
+        quad([(20.3, -1), (90.6, 3.25), (70.2, 16), (5.9, 15)], 4000),
+        quad([(30.55, 2.4), (60.15, -1), (75.8, 12.6), (25.35, 15)], 1500),
+        full_frame(4000 << 15),
+        far_plane(full_frame(0)),
+    ], matte=matte)
+    sc.program(edges, sc.refs[-4].cycle + 100, far)
+    sc.commit()
+    sc.field(4, deliveries=keyed_lines(sc.rng, (2, 3)))
+    sc.field(4, deliveries=keyed_lines(sc.rng, (2, 3)))
+    check_layer_ids(sc, sc.refs[-2].cycle + 60)
+    sc.check_status(sc.refs[-1].cycle + 400)
+    sc.equal_depth = True
+    return sc
+
+
 RUNS = {
     "workload": run_workload,
     "reset_clk": run_reset_clk,
@@ -1319,6 +1422,7 @@ RUNS = {
     "lines": run_lines,
     "matte": run_matte,
     "reset_test": run_reset_test,
+    "equal_depth": run_equal_depth,
 }
 
 
