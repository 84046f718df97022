# Reference model tests

import random
import re
import sys
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
PACKAGE = MODEL_DIR.parent / "rtl" / "dcb_pkg.sv"

sys.path.insert(0, str(MODEL_DIR))

import dcb_model as m


def full_layer(z, enable=True):
    # zero edges give E = 0 everywhere, which counts as covered
    return m.LayerSet(enable=enable, zc=z << 15)


def flat_set(length, matte=(64, 512, 512, 0)):
    y, cb, cr, k = matte
    return m.ActiveSet(line_length=length, line_count=4, matte_y=y, matte_cb=cb, matte_cr=cr, matte_k=k)


def pixel_word(y, c, k):
    return (k << 20) | (c << 10) | y


def unshape(value, key, offset):
    return offset + (value - offset) * 1024 / m.kk(key)


def test_key_scale():
    assert [m.kk(k) for k in (0, 1, 511, 512, 1023)] == [0, 1, 511, 513, 1024]
    assert m.inv(1023) == 0
    assert m.inv(0) == 1024


def test_shape_rounding():
    # (940 - 64) * 513 + 512 = 449900, floor(449900 / 1024) = 439
    assert m.shape(940, 512, 64) == 503

    # -64 * 513 + 512 = -32320 floors to -32, not -31
    assert m.shape(0, 512, 64) == 32

    # 88 * 513 + 512 = 45656, floor(45656 / 1024) = 44
    assert m.shape(600, 512, 512) == 556

    for value in range(1024):
        assert m.shape(value, 1023, 64) == value
        assert m.shape(value, 1023, 512) == value
        assert m.shape(value, 0, 64) == 64


def test_clamp():
    assert m.clamp10(-3) == 0
    assert m.clamp10(1024) == 1023
    assert m.clamp10(700) == 700


def test_opaque_layer():
    active = flat_set(4, matte=(200, 400, 600, 1023))
    active.layers[0] = full_layer(1000)
    video = [(700, 300, 1023), (700, 800, 1023)] * 2
    result = m.expected_line(active, 1, 0, [video, [], [], []], [True, False, False, False])
    words = [beat[0] for beat in result.beats]
    assert words == [pixel_word(700, 300, 1023), pixel_word(700, 800, 1023)] * 2
    assert result.status == [0, 0, 0, 0]


def test_transparent_layer():
    # K = 0 is never selected, even when nearer than the matte
    active = flat_set(4, matte=(200, 400, 600, 1023))
    active.layers[0] = full_layer(1)
    video = [(900, 100, 0)] * 4
    result = m.expected_line(active, 1, 0, [video, [], [], []], [True, False, False, False])
    assert [beat[0] for beat in result.beats] == [pixel_word(200, 400, 1023), pixel_word(200, 600, 1023)] * 2


def test_translucent_over_transparent_matte():
    active = flat_set(2, matte=(16, 700, 300, 0))

    # full cover gives the shaped layer: Y 503, C 556, K 512 + (0 * 511 + 512 >> 10) = 512
    active.layers[0] = full_layer(500)
    video = [(940, 600, 512), (940, 600, 512)]
    result = m.expected_line(active, 2, 0, [video, [], [], []], [True, False, False, False])
    assert result.beats[0][0] == pixel_word(503, 556, 512)

    # left half of pixel 0 at S = 4: E = 4 - x8 covers dx = 2, not dx = 6
    active.layers[0].a[0] = -1
    active.layers[0].c[0] = 4
    result = m.expected_line(active, 2, 0, [video, [], [], []], [True, False, False, False],
                             subsamples=4)
    y, c, k = m.split_pixel(result.beats[0][0])

    # Y (503 + 64 + 503 + 64 + 2) / 4, C (556 + 512 + 556 + 512 + 2) / 4, K (1024 + 2) / 4
    assert (y, c, k) == (284, 534, 256)
    assert unshape(y, k, 64) >= 936
    assert result.beats[1][0] == pixel_word(64, 512, 0)

    # same edge at S = 3 covers dx = 1 and dx = 3, not dx = 5
    result = m.expected_line(active, 2, 0, [video, [], [], []], [True, False, False, False],
                             subsamples=3)
    y, c, k = m.split_pixel(result.beats[0][0])

    # Y (503 + 64 + 503 + 1) / 3, C (556 + 512 + 556 + 1) / 3, K (512 + 0 + 512 + 1) / 3
    assert (y, c, k) == (357, 541, 341)
    assert unshape(y, k, 64) >= 936
    assert result.beats[1][0] == pixel_word(64, 512, 0)


def test_keyed_hole():
    active = flat_set(4)
    active.layers[0] = full_layer(100)
    active.layers[1] = full_layer(200)
    near = [(300, 500, 1023), (300, 500, 0), (300, 500, 1023), (300, 500, 1023)]
    far = [(800, 520, 1023)] * 4
    result = m.expected_line(active, 1, 0, [near, far, [], []], [True, True, False, False])
    assert [beat[0] for beat in result.beats] == [
        pixel_word(300, 500, 1023),
        pixel_word(800, 520, 1023),
        pixel_word(300, 500, 1023),
        pixel_word(300, 500, 1023),
    ]


def test_depth_order():
    active = flat_set(2)

    # nearer later layer wins
    active.layers[0] = full_layer(100)
    active.layers[2] = full_layer(50)
    first = [(300, 500, 1023)] * 2
    second = [(800, 520, 1023)] * 2
    result = m.expected_line(active, 1, 0, [first, [], second, []], [True, False, True, False])
    assert result.beats[0][0] == pixel_word(800, 520, 1023)

    # equal depth gives the later layer
    active.layers[2] = full_layer(100)
    result = m.expected_line(active, 1, 0, [first, [], second, []], [True, False, True, False])
    assert result.beats[0][0] == pixel_word(800, 520, 1023)

    # a later layer behind the earlier one stays hidden
    active.layers[2] = full_layer(101)
    result = m.expected_line(active, 1, 0, [first, [], second, []], [True, False, True, False])
    assert result.beats[0][0] == pixel_word(300, 500, 1023)


def test_equal_depth():
    far = m.Z_BACKGROUND
    matte = (300, 600, 1023, far)

    # a layer at the far plane shows over the matte, and not under the strict rule
    assert m.merge_pixel([matte] * 3, (700, 400, 1023), 0b111, far) == [(700, 400, 1023, far)] * 3
    assert m.merge_pixel([matte] * 3, (700, 400, 1023), 0b111, far, strict=True) == [matte] * 3

    # a key of 0 at equal depth is never selected
    assert m.merge_pixel([matte] * 3, (700, 400, 0), 0b111, far) == [matte] * 3

    # a later far layer over a sample that an earlier one took at 65535
    taken = m.merge_pixel([matte] * 3, (700, 400, 512), 0b011, far)
    later = m.merge_pixel(taken, (100, 900, 1023), 0b110, far)
    assert later[0] == taken[0]
    assert later[1:] == [(100, 900, 1023, far)] * 2
    assert taken[1] != matte

    # equal in subsample 0, nearer in 1, behind in 2: only 2 keeps its sample
    samples = [(500, 500, 1023, 4000), (500, 500, 1023, 4001), (200, 700, 1023, 3999)]
    merged = m.merge_pixel(samples, (900, 100, 1023), 0b111, 4000)
    assert merged == [(900, 100, 1023, 4000)] * 2 + [samples[2]]
    strict = m.merge_pixel(samples, (900, 100, 1023), 0b111, 4000, strict=True)
    assert strict == [samples[0], (900, 100, 1023, 4000), samples[2]]

    # a translucent layer at equal depth blends over the earlier one: Y 503 + (700 - 64) * 511 / 1024
    blended = m.merge_pixel([(700, 512, 1023, 100)], (940, 512, 512), 0b1, 100)
    assert blended == [(503 + ((636 * 511 + 512) >> 10), 512, 512 + ((1023 * 511 + 512) >> 10), 100)]


def test_coplanar_layers():
    active = flat_set(4, matte=(200, 400, 600, 1023))
    active.layers[0] = full_layer(3000)
    active.layers[1] = full_layer(3000)
    first = [(300, 500, 1023)] * 4
    second = [(800, 520, 1023), (800, 520, 0), (800, 520, 1023), (800, 520, 0)]
    ready = [True, True, False, False]

    # the later engine is in front where its key is not 0
    result = m.expected_line(active, 1, 0, [first, second, [], []], ready)
    assert [beat[0] for beat in result.beats] == [pixel_word(800, 520, 1023), pixel_word(300, 500, 1023)] * 2

    # both at the far plane, over the matte
    active.layers[0] = full_layer(m.Z_BACKGROUND)
    active.layers[1] = full_layer(m.Z_BACKGROUND)
    result = m.expected_line(active, 1, 0, [first, second, [], []], ready)
    assert [beat[0] for beat in result.beats] == [pixel_word(800, 520, 1023), pixel_word(300, 500, 1023)] * 2


def test_coverage_and_depth_by_hand():
    layer = m.LayerSet(enable=True, zc=100 << 15, zx=1 << 15)
    layer.a[0] = -1
    layer.c[0] = 16

    # at S = 4, x8 = 10 and 14 give E = 6 and 2, x8 = 18 and 22 go negative
    assert [m.coverage(layer, x, 0, 4) for x in range(3)] == [0b1111, 0b1111, 0]

    # at S = 3, x8 = 9, 13 and 11 give E = 7, 3 and 5, x8 = 17 to 21 go negative
    assert [m.coverage(layer, x, 0, 3) for x in range(3)] == [0b111, 0b111, 0]
    assert [m.depth(layer, x, 0) for x in range(3)] == [100, 101, 102]

    # negative accumulator clamps to 0, bit 30 down gives 65535
    assert m.depth_from_acc(-1) == 0
    assert m.depth_from_acc(0x7FFFFFFF) == 0xFFFF


def test_coverage_three_subsamples():
    layer = m.LayerSet(enable=True)
    assert m.SUB_OFFSETS[3] == ((1, 2), (5, 1), (3, 6))

    # E = 3 - x8 at dx = 1, 5, 3 gives 2, -2 and 0, and 0 counts as covered
    layer.a[0], layer.c[0] = -1, 3
    assert m.coverage(layer, 0, 0, 3) == 0b101

    # E = 2 - y8 at dy = 2, 1, 6 gives 0, 1 and -4
    layer.a[0], layer.b[0], layer.c[0] = 0, -1, 2
    assert m.coverage(layer, 0, 0, 3) == 0b011

    # E = y8 - 3 gives -1, -2 and 3 on frame line 0, all positive on line 1
    layer.b[0], layer.c[0] = 1, -3
    assert m.coverage(layer, 0, 0, 3) == 0b100
    assert m.coverage(layer, 0, 1, 3) == 0b111

    # one pixel to the right, E = 12 - x8 at x8 = 9, 13, 11 gives 3, -1 and 1
    layer.b[0] = 0
    layer.a[0], layer.c[0] = -1, 12
    assert [m.coverage(layer, x, 0, 3) for x in range(3)] == [0b111, 0b101, 0]


def test_setup_words_by_hand():
    layer = m.LayerSet(enable=True, zc=7, zx=9, zy=11)
    layer.a[0], layer.b[0], layer.c[0] = 3, 5, 7
    words = dict(m.setup_words(layer, 2, 0, False, 1920, 4))
    assert len(words) == 4 * 4 + 4 + 3

    # a * dx + b * (8 * yf + dy) + c at yf = 2
    assert words[0x00] == 3 * 2 + 5 * 18 + 7
    assert words[0x03] == 3 * 6 + 5 * 22 + 7
    assert words[0x20] == 24
    assert words[0x24] == 7 + 11 * 2
    assert words[0x25] == 9
    assert words[0x26] == (1 << 31) | (2 << 16) | 1920

    # interlaced line 2 of the bottom field is frame line 5
    words = dict(m.setup_words(layer, 2, 1, True, 1920, 4))
    assert words[0x00] == 3 * 2 + 5 * 42 + 7
    assert words[0x24] == 7 + 11 * 5
    assert m.decode_header(words[0x26]) == {"enable": True, "parity": 1, "tag": 0, "line": 2, "length": 1920}
    assert m.decode_header(m.header_word(True, 0, 5, 38, 7)) == \
        {"enable": True, "parity": 0, "tag": 3, "line": 5, "length": 38}

    # three intercepts per edge at S = 3, offsets (1,2) (5,1) (3,6)
    words = dict(m.setup_words(layer, 2, 0, False, 1920, 3))
    assert len(words) == 4 * 3 + 4 + 3
    assert words[0x00] == 3 * 1 + 5 * 18 + 7
    assert words[0x01] == 3 * 5 + 5 * 17 + 7
    assert words[0x02] == 3 * 3 + 5 * 22 + 7
    assert 0x03 not in words and 0x0B not in words

    # the design sends 4S + 7 words per layer and line
    assert len(m.setup_words(layer, 0, 0, False, 64)) == 4 * m.SUBSAMPLES + 7

    # bus order ends with the header
    assert m.setup_words(layer, 0, 0, False, 64)[-1][0] == m.SETUP_HEADER


def test_walker_matches_direct():
    generator = random.Random(7)
    for trial in range(60):
        subsamples = 2 + trial % 5
        interlace = bool(trial % 2)
        layer = m.LayerSet(enable=True)
        for e in range(m.EDGES):
            layer.a[e] = m.s32(generator.getrandbits(32))
            layer.b[e] = m.s32(generator.getrandbits(32))
            layer.c[e] = m.s32(generator.getrandbits(32))
        layer.zc = m.s32(generator.getrandbits(32))
        layer.zx = m.s32(generator.getrandbits(32))
        layer.zy = m.s32(generator.getrandbits(32))

        # small slopes as well, so that masks are mixed
        if trial % 3 == 0:
            for e in range(m.EDGES):
                layer.a[e] = generator.randint(-64, 64)
                layer.b[e] = generator.randint(-64, 64)
        line = generator.randrange(2048)
        parity = generator.randrange(2)
        length = 2 * generator.randint(1, 48)
        words = m.setup_words(layer, line, parity, interlace, length, subsamples)
        masks, depths = m.walk_line(words, subsamples)
        yf = m.frame_line(line, parity, interlace)
        assert masks == [m.coverage(layer, x, yf, subsamples) for x in range(length)]
        assert depths == [m.depth(layer, x, yf) for x in range(length)]


def test_walker_full_line():
    layer = m.LayerSet(enable=True, zc=-5000, zx=4099, zy=-3)
    layer.a = [1, -1, 0, 0]
    layer.b = [0, 0, 1, -1]
    layer.c = [-8 * 300, 8 * 1700, -8 * 100, 8 * 900]
    words = m.setup_words(layer, 539, 1, True, 2048)
    masks, depths = m.walk_line(words)
    assert len(masks) == 2048
    yf = m.frame_line(539, 1, True)
    assert masks == [m.coverage(layer, x, yf) for x in range(2048)]
    assert depths == [m.depth(layer, x, yf) for x in range(2048)]


def test_resolve_rounding():
    def luma(values):
        return m.resolve_pixel([(v, 0, 0, 0) for v in values]) & 0x3FF

    # half rounds up, anything less rounds down
    assert luma([0, 0, 1, 1]) == 1
    assert luma([0, 0, 0, 1]) == 0
    assert luma([0, 0, 1]) == 0
    assert luma([0, 1, 1]) == 1
    assert luma([0, 1]) == 1
    assert luma([1, 1, 1, 0, 0]) == 1
    assert luma([1, 1, 0, 0, 0]) == 0
    assert luma([1023] * 6) == 1023
    assert m.resolve_pixel([(1, 2, 3, 0), (2, 3, 4, 0)]) == pixel_word(2, 3, 4)

    # S = 3 adds 1 before the divide: a remainder of 1 rounds down, 2 rounds up
    assert luma([100, 100, 101]) == 100
    assert luma([100, 101, 101]) == 101
    assert luma([1023, 1023, 1022]) == 1023

    # Y (503 + 64 + 503 + 1) / 3 = 357, C (556 + 512 + 556 + 1) / 3 = 541,
    # K (512 + 0 + 512 + 1) / 3 = 341
    samples = [(503, 556, 512, 9), (64, 512, 0, 65535), (503, 556, 512, 9)]
    assert m.resolve_pixel(samples) == pixel_word(357, 541, 341)


def test_line_rules():
    active = flat_set(8)
    active.layers[0] = full_layer(100)
    video = [(700, 300, 1023)] * 8
    opaque = pixel_word(700, 300, 1023)
    matte = pixel_word(64, 512, 0)

    # not ready: transparent and late
    result = m.expected_line(active, 0, 0, [video, [], [], []], [False] * 4)
    assert [beat[0] for beat in result.beats] == [matte] * 8
    assert result.status[0] == m.LATE_LINE

    # two words written: pixels from word 2 on are transparent
    result = m.expected_line(active, 0, 0, [video, [], [], []], [True] * 4, word_counts=[2, 0, 0, 0])
    assert [beat[0] for beat in result.beats] == [opaque] * 4 + [matte] * 4
    assert result.status == [m.SHORT_LINE, 0, 0, 0]

    # flags on line 0
    assert [beat[1:] for beat in result.beats] == [(1, 0)] + [(0, 0)] * 6 + [(0, 1)]

    # a disabled layer is transparent and never late
    active.layers[0].enable = False
    result = m.expected_line(active, 3, 0, [video, [], [], []], [False] * 4)
    assert [beat[0] for beat in result.beats] == [matte] * 8
    assert result.status == [0, 0, 0, 0]
    assert result.beats[0][1] == 0


def test_merge_limits():
    layer = full_layer(100)
    chain = m.chain_source_line(flat_set(8))
    video = [(700, 300, 1023)] * 8
    prepared = m.prepare_line(layer, 5, 0, False, 4, video)

    # pixels at or past the header length pass
    merged = m.merge_line(chain, prepared, True)
    assert [pixel[0][0] for pixel in merged] == [700] * 4 + [64] * 4

    # header for another line than the due one
    merged = m.merge_line(chain, prepared, True, due_line=6)
    assert merged == chain

    # a word count past the pixels given is a caller error
    prepared = m.prepare_line(layer, 5, 0, False, 8, video[:4], word_count=4)
    try:
        m.merge_line(chain, prepared, True)
    except ValueError:
        pass
    else:
        raise AssertionError("word count past the video was accepted")


def test_chain_source():
    assert m.chain_source_line(flat_set(0)) == []
    active = flat_set(7, matte=(940, 600, 300, 512))
    line = m.chain_source_line(active)
    assert len(line) == 6
    assert line[0] == [(503, 556, 512, 65535)] * m.SUBSAMPLES
    assert line[1][0][1] == m.shape(300, 512, 512)


def test_writer_outcome():
    assert m.writer_outcome(960, 1920) == (960, 0)
    assert m.writer_outcome(700, 1920) == (700, m.SHORT_LINE)
    assert m.writer_outcome(1000, 1920) == (960, m.LONG_LINE)


def test_tuser_rule():
    line0 = m.decode_header(m.header_word(True, 0, 0, 38, 2))
    # a beat after the next line-0 preparation is early, also across the wrap
    assert m.early_tuser(3, 2)
    assert m.early_tuser(0, 3)
    assert not m.early_tuser(2, 2)
    assert not m.early_tuser(1, 2)
    assert not m.early_tuser(0, 2)
    # one that waited through a header never is
    assert not m.early_tuser(3, 2, waited=True)
    # rules 2, 3, 4 and 4a
    assert m.tuser_rule(None, True, False) == "wait"
    assert m.tuser_rule(m.decode_header(m.header_word(True, 0, 3, 38)), True, False) == "wait"
    assert m.tuser_rule(m.decode_header(m.header_word(False, 0, 0, 38)), True, True) == "discard"
    assert m.tuser_rule(line0, False, False) == "wait"
    assert m.tuser_rule(line0, True, True) == "wait"
    assert m.tuser_rule(line0, True, False) == "take"


def test_port_deadline_release_1_4():
    # the interface's table for release 1.4: TLAST at the port 6, 4, 2 and 0 cycles before R
    timing = m.PORT_TIMING_1_4
    assert [m.first_beat_deadline(n, 1, timing) for n in range(m.LAYERS)] == [-6, -4, -2, 0]
    assert [m.video_latency(n, timing) for n in range(m.LAYERS)] == [2, 4, 6, 8]
    assert m.writer_last(100, 64, 0, timing) == 100 + 2 + 63


def test_writer_rate():
    # one beat every two cycles at the writer, three edges from the port to the writer of u_layer0
    assert [m.video_latency(n) for n in range(m.LAYERS)] == [3, 5, 7, 9]
    assert [m.chain_start(n) for n in range(m.LAYERS)] == [2, 6, 10, 14]
    assert m.writer_last(1000, 1, 0) == 1003
    assert m.writer_last(1000, 960, 0) == 1003 + 2 * 959
    assert m.writer_last(1000, 960, 3) == m.writer_last(1000, 960, 0) + 6

    # a line merges if the writer takes TLAST D edges before C0
    for n in range(m.LAYERS):
        first = m.first_beat_deadline(n, 64)
        assert m.writer_last(first, 64, n) + m.PORT_DEADLINE == m.chain_start(n)
        assert m.writer_last(first + 1, 64, n) + m.PORT_DEADLINE == m.chain_start(n) + 1


def test_pause_bound():
    # 1920 pixels from edge 200: 2 + 4n - 9 - (3 + 2n) - 1918 - 200 = 2n - 2128 cycles against the period
    assert [m.pause_bound(2176, 1920, n) for n in range(m.LAYERS)] == [48, 50, 52, 54]
    assert [m.pause_bound(2222, 1920, n) for n in range(m.LAYERS)] == [94, 96, 98, 100]
    assert m.pause_bound(2222, 1920, 0, first=150) == 144
    assert m.pause_bound(2176, 1921, 0) == m.pause_bound(2176, 1920, 0)

    # at release 1.4's rate the same line left about 1,000 cycles
    assert m.pause_bound(2176, 1920, 0, first=m.HEADER_BOUND, timing=m.PORT_TIMING_1_4) == 1011


def test_sequencing():
    assert m.prep_line(None, 540) == 0
    assert m.prep_line(538, 540) == 539
    assert m.prep_line(539, 540) == 0
    assert m.prep_line(0, 1) == 0
    assert m.prep_parity(0, True, 0) == 1
    assert m.prep_parity(0, True, 1) == 0
    assert m.prep_parity(0, False, 1) == 0
    assert m.prep_parity(7, True, 1) == 1


def test_commit_rule():
    # until the first ref_sof every line start prepares line 0 and takes
    seq = m.LineSequencer()
    assert seq.start(False, 4, request=True) == (0, True)
    assert not seq.early(True)

    # a field of line_count lines takes at its last line start only
    assert seq.start(True, 4, request=True) == (1, False)
    assert seq.start(False, 4, request=True) == (2, False)
    assert seq.start(False, 4) == (3, False)
    assert seq.start(False, 4, request=True) == (0, True)

    # a longer field prepares line 0 again at every line start past the count
    assert seq.start(False, 4, request=True) == (0, True)
    assert not seq.early(True)

    # an early field start without a request counts on
    seq = m.LineSequencer()
    seq.start(False, 6)
    assert [seq.start(line == 0, 6)[0] for line in range(3)] == [1, 2, 3]
    assert seq.early(True)
    assert [seq.start(line == 0, 6)[0] for line in range(3)] == [1, 2, 3]

    # with a request it takes, then prepares line 0 up to the next ref_sof
    assert seq.start(True, 6, request=True) == (0, True)
    assert seq.counted is None
    assert seq.start(False, 3) == (0, False)
    assert seq.start(False, 3, request=True) == (0, True)
    assert not seq.early(True)
    assert [seq.start(line == 0, 3)[0] for line in range(3)] == [1, 2, 0]

    # a request that misses the last line start of a field waits for the next one
    assert seq.start(True, 3, request=True) == (1, False)
    assert seq.start(False, 3, request=True) == (2, False)
    assert seq.start(False, 3, request=True) == (0, True)


def test_line_start_tag():
    # the tag counts only the line starts that prepare line 0
    seq = m.LineSequencer()
    assert seq.tag == 0
    seq.start(False, 3)
    assert seq.tag == 1
    tags = []
    for line in range(6):
        seq.start(line % 3 == 0, 3)
        tags.append(seq.tag)
    assert tags == [1, 1, 2, 2, 2, 3]

    # so a late line 0 taken at its own field start is not early against its
    # header, while in fields of one line every line start counts
    header = seq.tag
    seq.start(True, 3)
    assert not m.early_tuser(seq.tag, header)
    seq.start(False, 3)
    seq.start(False, 3)
    header = seq.tag
    seq.start(True, 1)
    assert m.early_tuser(seq.tag, header)
    tags = []
    for _ in range(3):
        seq.start(True, 1)
        tags.append(seq.tag)
    assert tags == [2, 3, 0]

    # a reset starts the count again
    seq.reset()
    assert seq.tag == 0


def test_encodings():
    beat = m.encode_beat((1, 2, 3), (4, 5, 6))
    assert beat == 1 | 2 << 10 | 3 << 20 | 4 << 30 | 5 << 40 | 6 << 50
    assert m.decode_beat(beat | 0xF << 60) == ((1, 2, 3), (4, 5, 6))

    beats = m.line_beats([(1, 2, 3)] * 6, 0)
    assert [(tuser, tlast) for _, tuser, tlast in beats] == [(1, 0), (0, 0), (0, 1)]
    assert m.line_beats([(1, 2, 3)] * 2, 1)[0][1:] == (0, 1)

    # four subsamples fill 184 bits
    samples = [(1, 2, 3, 65535), (1023, 0, 1023, 0), (5, 6, 7, 8), (9, 10, 11, 12)]
    word = m.encode_chain(samples)
    assert word >> 184 == 0
    assert (word >> 30) & 0xFFFF == 65535
    assert (word >> 46) & 0x3FF == 1023
    assert m.decode_chain(word, 4) == samples

    # three subsamples fill 138 bits, the last Z at [137:122]
    word = m.encode_chain(samples[:2] + [(0, 0, 0, 65535)])
    assert word.bit_length() == 138
    assert (word >> 122) == 65535
    assert m.decode_chain(word, 3) == samples[:2] + [(0, 0, 0, 65535)]

    # the design's chain word is 46 * S bits
    word = m.encode_chain([(1023, 1023, 1023, 65535)] * m.SUBSAMPLES)
    assert word == (1 << (46 * m.SUBSAMPLES)) - 1
    assert len(m.decode_chain(word)) == m.SUBSAMPLES

    # S = 4 mask and depth word
    md = m.encode_md_word(0b1010, 0x1234, 0b0101, 0xFFFF, 4)
    assert md == 0b1010 | 0x1234 << 4 | 0b0101 << 32 | 0xFFFF << 36
    assert m.decode_md_word(md, 4) == (0b1010, 0x1234, 0b0101, 0xFFFF)

    # S = 3 puts the depths at [18:3] and [50:35]
    md = m.encode_md_word(0b101, 0x1234, 0b011, 0xFFFF, 3)
    assert md == 0b101 | 0x1234 << 3 | 0b011 << 32 | 0xFFFF << 35
    assert md >> 51 == 0
    assert m.decode_md_word(md, 3) == (0b101, 0x1234, 0b011, 0xFFFF)

    # the design's mask is S bits wide
    full = (1 << m.SUBSAMPLES) - 1
    assert m.decode_md_word(m.encode_md_word(full, 0, 0, 0xFFFF)) == (full, 0, 0, 0xFFFF)
    assert m.decode_md_word(m.encode_md_word(0x3F, 7, 0x15, 9, 6), 6) == (0x3F, 7, 0x15, 9)

    assert m.raster_word(1920, 540, True) == 0x8000_0000 | 540 << 16 | 1920


def test_ring_frames():
    assert m.ring_read_frame(2, 0x07) == [0x02, 0x07, 0, 0, 0, 0]
    assert m.ring_output(m.ring_read_frame(2, 0x07), 0x12345678) == [0x40, 0x07, 0x78, 0x56, 0x34, 0x12]

    frame = m.ring_write_frame(0, 0x04, 0x80400780)
    assert frame == [0x80, 0x04, 0x80, 0x07, 0x40, 0x80]
    assert m.ring_output(frame) == [0xC0, 0x04, 0x80, 0x07, 0x40, 0x80]

    # past node 5 a frame keeps travelling, done stays 0
    assert m.ring_output(m.ring_read_frame(7, 0x00)) == [0x01, 0x00, 0, 0, 0, 0]

    # a done frame passes unchanged
    done = [0x40, 0x02, 1, 2, 3, 4]
    assert m.ring_output(done, 99) == done
    assert m.decode_ring_frame(done)["data"] == 0x04030201


def test_register_map():
    assert m.layer_reg(0, 0) == 0x10
    assert m.layer_reg(1, 1 + 3 * 2 + 1) == 0x28
    assert m.layer_reg(3, 15) == 0x4F
    assert [a for a in range(0x60) if m.is_shadow(a)] == [4, 5, 6] + list(range(0x10, 0x50))

    active = flat_set(1920, matte=(16, 128, 896, 1023))
    active.interlace = True
    active.line_count = 540
    active.layers[2].enable = True
    active.layers[2].a = [-1, 2, -3, 4]
    active.layers[2].zy = -77
    registers = dict(active.register_writes())
    assert len(registers) == 3 + 4 * 16
    assert registers[m.layer_reg(2, 1)] == 0xFFFFFFFF
    assert m.ActiveSet.from_registers(registers) == active


def test_node_ids():
    assert [m.node_id(node) for node in range(m.NODES)] == \
        [0x0DCB0003, 0x0DCB2000, 0x0DCB2000, 0x0DCB2000, 0x0DCB2000, 0x0DCB5000]
    assert m.node_id(0, 4) == 0x0DCB0004


def test_top_registers():
    assert m.TopRegisters(4).read(m.REG_ID) == 0x0DCB0004
    assert m.TopRegisters(3).read(m.REG_ID) == 0x0DCB0003
    node = m.TopRegisters()
    assert node.read(m.REG_ID) == 0x0DCB0000 + m.SUBSAMPLES
    assert node.write(m.REG_RASTER, 0x1234, pending=False)
    assert not node.write(m.REG_RASTER, 0x5678, pending=True)
    assert not node.write(m.REG_COMMIT, 1, pending=True)
    assert node.write(m.REG_SCRATCH, 0xA5, pending=True)
    assert node.read(m.REG_RASTER) == 0x1234
    assert node.read(m.REG_STATUS, pending=True, sticky=m.STATUS_PARITY_ERROR) == 0x203

    # count saturates, clear and ring reset both zero it, shadows stay
    for _ in range(300):
        node.write(m.REG_MATTE_YK, 0, pending=True)
    assert node.read(m.REG_STATUS) >> 8 == 255
    node.write(m.REG_STATUS_CLEAR, 0x100, pending=False)
    assert node.read(m.REG_STATUS) == 0
    node.write(m.REG_MATTE_YK, 1, pending=True)
    node.reset()
    assert node.read(m.REG_STATUS) == 0
    assert node.read(m.REG_SCRATCH) == 0
    assert node.read(m.REG_RASTER) == 0x1234


def package_subsamples():
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+SUBSAMPLES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise AssertionError(f"no SUBSAMPLES in {PACKAGE}")
    return int(match.group(1))


def test_subsamples_match_package():
    assert m.SUBSAMPLES == package_subsamples(), \
        f"model has {m.SUBSAMPLES} subsamples, the RTL package {package_subsamples()}"
    m.check_subsamples(m.SUBSAMPLES)


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} model tests pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
