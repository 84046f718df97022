# Pekan-DCB reference model

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
SUBSAMPLES = 3
SUB_W = 46
NODES = 6
EDGES = 4
LAYERS = 4
Z_BACKGROUND = 65535
PIPELINE_LATENCY = 20

# subsample offsets in eighths of a pixel, row-major
SUB_OFFSETS = {
    2: ((2, 2), (6, 6)),
    3: ((1, 2), (5, 1), (3, 6)),
    4: ((2, 2), (6, 2), (2, 6), (6, 6)),
    5: ((2, 2), (6, 2), (4, 4), (2, 6), (6, 6)),
    6: ((1, 2), (4, 1), (7, 2), (1, 6), (4, 7), (7, 6)),
}

# setup word indices
SETUP_INTERCEPT = 0x00
SETUP_STEP = 0x20
SETUP_ZLINE = 0x24
SETUP_ZX = 0x25
SETUP_HEADER = 0x26

# node 0 registers
REG_ID = 0x00
REG_COMMIT = 0x01
REG_STATUS = 0x02
REG_STATUS_CLEAR = 0x03
REG_RASTER = 0x04
REG_MATTE_YK = 0x05
REG_MATTE_C = 0x06
REG_SCRATCH = 0x07
REG_LAYER_BASE = 0x10

# identification values
ID_TOP_WEST = 0x0DCB0000
ID_LAYER = 0x0DCB2000
ID_TOP_EAST = 0x0DCB5000

# node 0 status bits
STATUS_COMMIT_PENDING = 1 << 0
STATUS_PARITY_ERROR = 1 << 1
STATUS_REF_OVERRUN = 1 << 2
STATUS_REFUSED_LSB = 8

# partition sticky status bits
LATE_LINE = 1 << 0
SHORT_LINE = 1 << 1
LONG_LINE = 1 << 2
TUSER_MISPLACED = 1 << 3
RESYNC_DISCARD = 1 << 4


def u32(value):
    return value & MASK32


def s32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def clamp10(value):
    return 0 if value < 0 else 1023 if value > 1023 else value


def check_subsamples(subsamples):
    if subsamples not in SUB_OFFSETS:
        raise ValueError(f"subsamples must be 2..6, got {subsamples}")
    return SUB_OFFSETS[subsamples]


# Key arithmetic

def kk(key):
    return key + (key >> 9)


def inv(key):
    return 1024 - kk(key)


def shape(value, key, offset):
    """Shape value by key about offset; Python >> floors like an arithmetic shift."""
    return offset + (((value - offset) * kk(key) + 512) >> 10)


def shape_pixel(y, c, k):
    return shape(y, k, 64), shape(c, k, 512), k


def blend(layer, sample, depth):
    """Blend straight layer pixel (Y, C, K) over a shaped chain subsample (Y, C, K, Z)."""
    y, c, k = layer
    in_y, in_c, in_k, _ = sample
    ys, cs, _ = shape_pixel(y, c, k)
    weight = inv(k)
    out_y = clamp10(ys + (((in_y - 64) * weight + 512) >> 10))
    out_c = clamp10(cs + (((in_c - 512) * weight + 512) >> 10))
    out_k = clamp10(k + ((in_k * weight + 512) >> 10))
    return out_y, out_c, out_k, depth


def selected(covered, key, depth, in_depth, strict=False):
    """A covered subsample under a key is selected when the layer is nearer or at the same depth.

    strict gives the rule of release 1.1, nearer only, which the cases use to
    find the pixels that the change decides.
    """
    nearer = depth < in_depth if strict else depth <= in_depth
    return bool(covered) and key != 0 and nearer


def merge_pixel(samples, layer, mask, depth, strict=False):
    """Merge one layer pixel into one chain pixel (list of S subsamples)."""
    result = []
    for s, sample in enumerate(samples):
        if selected((mask >> s) & 1, layer[2], depth, sample[3], strict):
            result.append(blend(layer, sample, depth))
        else:
            result.append(tuple(sample))
    return result


def resolve_pixel(samples):
    """Box average of S subsamples into the 30-bit pix_tdata word."""
    count = len(samples)
    half = count // 2
    y = (sum(sample[0] for sample in samples) + half) // count
    c = (sum(sample[1] for sample in samples) + half) // count
    k = (sum(sample[2] for sample in samples) + half) // count
    return (k << 20) | (c << 10) | y


def split_pixel(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF


# Coefficient sets

@dataclass
class LayerSet:
    enable: bool = False
    a: list = field(default_factory=lambda: [0] * EDGES)
    b: list = field(default_factory=lambda: [0] * EDGES)
    c: list = field(default_factory=lambda: [0] * EDGES)
    zc: int = 0
    zx: int = 0
    zy: int = 0


@dataclass
class ActiveSet:
    """Raster, matte and the four layers' coefficients; the reset value is all zero."""
    line_length: int = 0
    line_count: int = 0
    interlace: bool = False
    matte_y: int = 0
    matte_cb: int = 0
    matte_cr: int = 0
    matte_k: int = 0
    layers: list = field(default_factory=lambda: [LayerSet() for _ in range(LAYERS)])

    def register_writes(self):
        """Ring writes (address, data) to node 0 that load this set into the shadows."""
        writes = [
            (REG_RASTER, raster_word(self.line_length, self.line_count, self.interlace)),
            (REG_MATTE_YK, (self.matte_k << 16) | self.matte_y),
            (REG_MATTE_C, (self.matte_cr << 16) | self.matte_cb),
        ]
        for n, layer in enumerate(self.layers):
            writes.append((layer_reg(n, 0), int(layer.enable)))
            for e in range(EDGES):
                writes.append((layer_reg(n, 1 + 3 * e), u32(layer.a[e])))
                writes.append((layer_reg(n, 2 + 3 * e), u32(layer.b[e])))
                writes.append((layer_reg(n, 3 + 3 * e), u32(layer.c[e])))
            writes.append((layer_reg(n, 13), u32(layer.zc)))
            writes.append((layer_reg(n, 14), u32(layer.zx)))
            writes.append((layer_reg(n, 15), u32(layer.zy)))
        return writes

    @classmethod
    def from_registers(cls, registers):
        """Build a set from a node 0 register image {address: value}; missing ones read 0."""
        def get(address):
            return registers.get(address, 0) & MASK32

        raster = get(REG_RASTER)
        result = cls(
            line_length=raster & 0xFFE,
            line_count=(raster >> 16) & 0x7FF,
            interlace=bool(raster >> 31),
            matte_y=get(REG_MATTE_YK) & 0x3FF,
            matte_k=(get(REG_MATTE_YK) >> 16) & 0x3FF,
            matte_cb=get(REG_MATTE_C) & 0x3FF,
            matte_cr=(get(REG_MATTE_C) >> 16) & 0x3FF,
        )
        for n, layer in enumerate(result.layers):
            layer.enable = bool(get(layer_reg(n, 0)) & 1)
            for e in range(EDGES):
                layer.a[e] = s32(get(layer_reg(n, 1 + 3 * e)))
                layer.b[e] = s32(get(layer_reg(n, 2 + 3 * e)))
                layer.c[e] = s32(get(layer_reg(n, 3 + 3 * e)))
            layer.zc = s32(get(layer_reg(n, 13)))
            layer.zx = s32(get(layer_reg(n, 14)))
            layer.zy = s32(get(layer_reg(n, 15)))
        return result


# Edges and depth

def frame_line(line, parity, interlace):
    return 2 * line + parity if interlace else line


def edge_value(layer, e, x8, y8):
    return u32(layer.a[e] * x8 + layer.b[e] * y8 + layer.c[e])


def coverage(layer, x, yf, subsamples=SUBSAMPLES):
    """Coverage mask (bit s for subsample s) of pixel x on frame line yf."""
    mask = 0
    for s, (dx, dy) in enumerate(check_subsamples(subsamples)):
        x8 = 8 * x + dx
        y8 = 8 * yf + dy
        if all(not (edge_value(layer, e, x8, y8) >> 31) for e in range(EDGES)):
            mask |= 1 << s
    return mask


def depth_from_acc(zacc):
    zacc = u32(zacc)
    return 0 if zacc >> 31 else (zacc >> 15) & 0xFFFF


def depth(layer, x, yf):
    return depth_from_acc(layer.zc + layer.zy * yf + layer.zx * x)


# Setup engine words

# The line starts that prepare line 0, counted modulo LINE_TAGS, tag the
# headers and the video beats (the line-start tag).
LINE_TAGS = 4


def header_word(enable, parity, line, length, tag=0):
    return (int(enable) << 31) | (int(parity) << 30) | ((tag % LINE_TAGS) << 28) | ((line & 0x7FF) << 16) | \
        (length & 0xFFF)


def decode_header(word):
    return {
        "enable": bool((word >> 31) & 1),
        "parity": (word >> 30) & 1,
        "tag": (word >> 28) & (LINE_TAGS - 1),
        "line": (word >> 16) & 0x7FF,
        "length": word & 0xFFF,
    }


def setup_words(layer, line, parity, interlace, length, subsamples=SUBSAMPLES):
    """Words (index, data) of one layer's line in bus order, header last."""
    offsets = check_subsamples(subsamples)
    yf = frame_line(line, parity, interlace)
    words = []
    for e in range(EDGES):
        for s, (dx, dy) in enumerate(offsets):
            words.append((SETUP_INTERCEPT + 8 * e + s, edge_value(layer, e, dx, 8 * yf + dy)))
    for e in range(EDGES):
        words.append((SETUP_STEP + e, u32(8 * layer.a[e])))
    words.append((SETUP_ZLINE, u32(layer.zc + layer.zy * yf)))
    words.append((SETUP_ZX, u32(layer.zx)))
    words.append((SETUP_HEADER, header_word(layer.enable, parity, line, length)))
    return words


def walk_line(words, subsamples=SUBSAMPLES):
    """Masks and depths of a line by accumulation from its setup words, as the walker does."""
    table = dict(words)
    header = decode_header(table[SETUP_HEADER])
    edges = [[table[SETUP_INTERCEPT + 8 * e + s] for s in range(subsamples)] for e in range(EDGES)]
    steps = [table[SETUP_STEP + e] for e in range(EDGES)]
    zacc = table[SETUP_ZLINE]
    zx = table[SETUP_ZX]
    masks = []
    depths = []
    for _ in range(header["length"]):
        mask = 0
        for s in range(subsamples):
            if all(not (edges[e][s] >> 31) for e in range(EDGES)):
                mask |= 1 << s
        masks.append(mask)
        depths.append(depth_from_acc(zacc))

        # advance one pixel
        edges = [[u32(value + steps[e]) for value in edges[e]] for e in range(EDGES)]
        zacc = u32(zacc + zx)
    return masks, depths


# Line sequencing

def prep_line(chain_line, line_count):
    """Line that the setup engine prepares at the chain start of chain_line (None before any ref_sof)."""
    if chain_line is None:
        return 0
    return 0 if chain_line + 1 >= line_count else chain_line + 1


class LineSequencer:
    """The setup engine's choice of line to prepare and of the line start that takes a commit.

    A field start at which the last line start prepared another line than
    line 0 is early. A request seen there is taken, and every line start up
    to the next ref_sof then prepares line 0, as after a reset. counted is
    the line number that the count follows, None while it does not. tag is
    the line-start tag: the count of line starts that prepared line 0,
    modulo LINE_TAGS, which a header carries and a beat taken from the edge
    that samples the next line start's ref_sol on carries too.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.counted = None
        self.zero_prepared = True
        self.tag = 0

    def early(self, sof):
        """The coming line start is an early field start."""
        return sof and not self.zero_prepared

    def may_take(self, sof, line_count):
        """The coming line start takes a request if it sees one."""
        if self.early(sof):
            return True
        counted = 0 if sof else None if self.counted is None else self.counted + 1
        return prep_line(counted, line_count) == 0

    def start(self, sof, line_count, request=False):
        """Prepared line and take at a chain line start, with line_count of the set before the take."""
        restart = self.early(sof) and request
        if restart:
            self.counted = None
        elif sof:
            self.counted = 0
        elif self.counted is not None:
            self.counted += 1
        prepared = prep_line(self.counted, line_count)
        self.zero_prepared = prepared == 0
        if self.zero_prepared:
            self.tag = (self.tag + 1) % LINE_TAGS
        return prepared, request and prepared == 0


def prep_parity(prepared_line, interlace, field_now):
    if prepared_line == 0:
        return int(not field_now) if interlace else 0
    return int(field_now)


# Video port timing, in clk edges

# A line merges if the writer of u_layer<n> takes its TLAST beat from slot 0 on
# an edge E and the line's sol is registered at C0 of u_layer<n> on edge
# E + PORT_DEADLINE or later.
PORT_DEADLINE = 9
CHAIN_START = 2
STAGES_PER_LAYER = 4
WEST_STAGES = 2
WRITER_CYCLES = 2
HEADER_BOUND = 200

# The header word of layer n loads in u_layer<n> on edge R + HEADER_FIRST +
# HEADER_STEP * n, R being the edge that samples ref_sol, and 4 edges later
# at a line start that takes a set.
HEADER_FIRST = 28
HEADER_STEP = 21


@dataclass(frozen=True)
class PortTiming:
    """Registers from a layer port to the first partition's slot, cycles per
    word at the writer and the port deadline."""
    west_stages: int = WEST_STAGES
    writer_cycles: int = WRITER_CYCLES
    deadline: int = PORT_DEADLINE


# release 1.4 at 100 MHz
PORT_TIMING_1_4 = PortTiming(west_stages=1, writer_cycles=1, deadline=6)


def video_latency(layer, timing=PortTiming()):
    """Edges from the port's take of a beat to the writer's, when no station holds it."""
    return timing.west_stages + 1 + 2 * layer


def chain_start(layer):
    """Edges from the edge that samples ref_sol to its sol at C0 of u_layer<n>."""
    return CHAIN_START + STAGES_PER_LAYER * layer


def header_edge(layer):
    """Edges from the edge that samples ref_sol to the earliest one that loads the header of layer n."""
    return HEADER_FIRST + HEADER_STEP * layer


def writer_last(first, beats, layer, timing=PortTiming()):
    """Edge on which the writer takes the last of `beats` beats whose first the port takes on edge `first`.

    The source must keep at least the writer's rate, which a faster source
    does through the beats queued in the stations, and the header must be
    in when the first beat reaches slot 0.
    """
    return first + video_latency(layer, timing) + timing.writer_cycles * (beats - 1)


def first_beat_deadline(layer, beats, timing=PortTiming()):
    """Latest edge, counted from the edge that samples the next ref_sol, on
    which the port may take the first of `beats` beats for the line to merge."""
    return chain_start(layer) - timing.deadline - video_latency(layer, timing) - timing.writer_cycles * (beats - 1)


def pause_bound(period, length, layer, first=HEADER_BOUND, timing=PortTiming()):
    """Cycles that a source may pause in a whole line whose first beat the port takes `first` edges after ref_sol."""
    beats = (length & 0xFFE) // 2
    return period + first_beat_deadline(layer, beats, timing) - first


def early_tuser(beat_tag, header_tag, waited=False):
    """A beat is early when its line-start tag is one above the write bank's
    header's: a line start that prepares line 0 came after the header's own,
    and its header has not arrived. A beat that has waited at slot 0 while a
    header came is never early."""
    return not waited and (beat_tag - header_tag) % LINE_TAGS == 1


def tuser_rule(header, fresh, early):
    """What the writer does with a TUSER beat at slot 0: "wait" for the next
    header, "discard" or "take".

    header is the write bank's header as decode_header gives it, or None
    before the first header after a reset. fresh says that the bank is open
    and holds no complete line.
    """
    if header is None or header["line"] != 0:
        return "wait"
    if not header["enable"]:
        return "discard"
    if not fresh or early:
        return "wait"
    return "take"


def writer_outcome(beats, length):
    """Word count and short/long status after a line of `beats` beats ends with TLAST."""
    words = (length & 0xFFE) // 2
    status = 0
    if beats < words:
        status |= SHORT_LINE
    if beats > words:
        status |= LONG_LINE
    return min(beats, words), status


# Line merge

@dataclass
class PreparedLine:
    """One layer's line as held in a bank: video, word count, header copy, masks and depths."""
    video: list
    word_count: int
    enable: bool
    line: int
    length: int
    masks: list
    depths: list


def prepare_line(layer, line, parity, interlace, length, video, word_count=None, subsamples=SUBSAMPLES):
    length &= 0xFFE
    yf = frame_line(line, parity, interlace)
    if word_count is None:
        word_count = min(len(video), length) // 2
    return PreparedLine(
        video=list(video),
        word_count=word_count,
        enable=layer.enable,
        line=line,
        length=length,
        masks=[coverage(layer, x, yf, subsamples) for x in range(length)],
        depths=[depth(layer, x, yf) for x in range(length)],
    )


def merge_line(chain, prepared, ready, due_line=None, strict=False):
    """Merge a prepared layer line into the chain pixels of one line.

    A line that is not ready, disabled, or prepared for another line than
    due_line passes unchanged, and so do pixels at or past the header length
    or in a word at or past the word count.
    """
    active = ready and prepared.enable
    if due_line is not None and prepared.line != due_line:
        active = False
    result = []
    for x, samples in enumerate(chain):
        if not active or x >= prepared.length or x // 2 >= prepared.word_count:
            result.append([tuple(sample) for sample in samples])
            continue
        if x >= len(prepared.video):
            raise ValueError(f"word count {prepared.word_count} exceeds the {len(prepared.video)} video pixels")
        result.append(merge_pixel(samples, prepared.video[x], prepared.masks[x], prepared.depths[x], strict))
    return result


def chain_source_line(active, subsamples=SUBSAMPLES):
    """Background matte pixels of one line, each a list of S (Y, C, K, Z) subsamples."""
    check_subsamples(subsamples)
    y = shape(active.matte_y, active.matte_k, 64)
    cb = shape(active.matte_cb, active.matte_k, 512)
    cr = shape(active.matte_cr, active.matte_k, 512)
    line = []
    for x in range(active.line_length & 0xFFE):
        sample = (y, cb if x % 2 == 0 else cr, active.matte_k, Z_BACKGROUND)
        line.append([sample] * subsamples)
    return line


@dataclass
class LineResult:
    """Expected pix_ beats (tdata, tuser, tlast) and each layer's new sticky bits."""
    beats: list
    status: list


def expected_line(active, line, parity, layer_video, ready, word_counts=None,
                  subsamples=SUBSAMPLES, chain_set=None):
    """Expected output of one field line.

    active is the set that prepared the line; chain_set, when given, is the
    chain source's set (line length and matte). layer_video holds each
    layer's straight pixels (Y, C, K) of the line, ready and word_counts one
    entry per layer (a word count of None means the whole line was written).
    """
    source = chain_set if chain_set is not None else active
    chain = chain_source_line(source, subsamples)
    status = []
    for n in range(LAYERS):
        count = None if word_counts is None else word_counts[n]
        layer = active.layers[n]
        prepared = prepare_line(layer, line, parity, active.interlace, active.line_length,
                                layer_video[n], count, subsamples)
        chain = merge_line(chain, prepared, ready[n])
        bits = 0
        if layer.enable and not ready[n]:
            bits |= LATE_LINE
        if layer.enable and ready[n] and prepared.word_count < prepared.length // 2:
            bits |= SHORT_LINE
        status.append(bits)
    last = len(chain) - 1
    beats = [(resolve_pixel(samples), int(line == 0 and x == 0), int(x == last))
             for x, samples in enumerate(chain)]
    return LineResult(beats=beats, status=status)


# Video beats

def encode_beat(pixel0, pixel1):
    """Two straight pixels (Y, C, K) into a 64-bit beat; pixel 0 carries Cb, pixel 1 Cr."""
    y0, c0, k0 = pixel0
    y1, c1, k1 = pixel1
    return (y0 | (c0 << 10) | (k0 << 20) | (y1 << 30) | (c1 << 40) | (k1 << 50))


def decode_beat(beat):
    return ((beat & 0x3FF, (beat >> 10) & 0x3FF, (beat >> 20) & 0x3FF),
            ((beat >> 30) & 0x3FF, (beat >> 40) & 0x3FF, (beat >> 50) & 0x3FF))


def line_beats(pixels, line):
    """Beats (tdata, tuser, tlast) of a whole line of pixels; TUSER on line 0's first beat."""
    if len(pixels) % 2:
        raise ValueError("a line carries an even number of pixels")
    count = len(pixels) // 2
    return [(encode_beat(pixels[2 * k], pixels[2 * k + 1]), int(line == 0 and k == 0), int(k == count - 1))
            for k in range(count)]


# Chain samples

def encode_chain(samples):
    word = 0
    for s, (y, c, k, z) in enumerate(samples):
        word |= (y | (c << 10) | (k << 20) | (z << 30)) << (SUB_W * s)
    return word


def decode_chain(word, subsamples=SUBSAMPLES):
    samples = []
    for s in range(subsamples):
        part = word >> (SUB_W * s)
        samples.append((part & 0x3FF, (part >> 10) & 0x3FF, (part >> 20) & 0x3FF, (part >> 30) & 0xFFFF))
    return samples


# Mask and depth SRAM words

def encode_md_word(mask0, depth0, mask1, depth1, subsamples=SUBSAMPLES):
    low = mask0 | (depth0 << subsamples)
    high = mask1 | (depth1 << subsamples)
    return low | (high << 32)


def decode_md_word(word, subsamples=SUBSAMPLES):
    low = word & MASK32
    high = word >> 32
    select = (1 << subsamples) - 1
    return (low & select, (low >> subsamples) & 0xFFFF, high & select, (high >> subsamples) & 0xFFFF)


# Register ring

def layer_reg(layer, index):
    return REG_LAYER_BASE + 16 * layer + index


def is_shadow(address):
    return REG_RASTER <= address <= REG_MATTE_C or layer_reg(0, 0) <= address <= layer_reg(3, 15)


def raster_word(line_length, line_count, interlace):
    return (int(interlace) << 31) | ((line_count & 0x7FF) << 16) | (line_length & 0xFFF)


def ring_frame(write, hop, address, data=0, done=False):
    return [(int(write) << 7) | (int(done) << 6) | (hop & 7), address & 0xFF] + \
        [(data >> (8 * i)) & 0xFF for i in range(4)]


def ring_read_frame(hop, address):
    return ring_frame(False, hop, address)


def ring_write_frame(hop, address, data):
    return ring_frame(True, hop, address, data)


def decode_ring_frame(frame):
    if len(frame) != 6:
        raise ValueError(f"a ring frame is 6 bytes, got {len(frame)}")
    return {
        "write": bool(frame[0] >> 7),
        "done": bool((frame[0] >> 6) & 1),
        "hop": frame[0] & 7,
        "address": frame[1],
        "data": frame[2] | (frame[3] << 8) | (frame[4] << 16) | (frame[5] << 24),
    }


def ring_output(frame, read_value=0):
    """Frame as it leaves ring_out_ after passing nodes 0 to 5.

    read_value is what the addressed node returns for a read.
    """
    fields = decode_ring_frame(frame)
    if fields["done"]:
        return list(frame)
    if fields["hop"] < NODES:
        data = fields["data"] if fields["write"] else read_value
        return ring_frame(fields["write"], 0, fields["address"], data, done=True)
    return ring_frame(fields["write"], fields["hop"] - NODES, fields["address"], fields["data"])


def node_id(node, subsamples=SUBSAMPLES):
    """ID register of ring node 0 to 5."""
    if node == 0:
        return ID_TOP_WEST + subsamples
    return ID_LAYER if node < NODES - 1 else ID_TOP_EAST


class TopRegisters:
    """Ring side of node 0; the caller says whether a commit is pending at each access."""

    def __init__(self, subsamples=SUBSAMPLES):
        self.subsamples = subsamples
        self.shadows = {}
        self.scratch = 0
        self.refused = 0

    def reset(self):
        # shadows have no reset
        self.scratch = 0
        self.refused = 0

    def write(self, address, data, pending):
        """Apply a write; return False when it is refused."""
        if pending and (is_shadow(address) or address == REG_COMMIT):
            self.refused = min(self.refused + 1, 255)
            return False
        if is_shadow(address):
            self.shadows[address] = data & MASK32
        elif address == REG_SCRATCH:
            self.scratch = data & MASK32
        elif address == REG_STATUS_CLEAR and data & (1 << 8):
            self.refused = 0
        return True

    def read(self, address, pending=False, sticky=0):
        """Read value; sticky holds the parity_error and ref_overrun bits."""
        if address == REG_ID:
            return node_id(0, self.subsamples)
        if address == REG_COMMIT:
            return int(pending)
        if address == REG_STATUS:
            return int(pending) | (sticky & (STATUS_PARITY_ERROR | STATUS_REF_OVERRUN)) | \
                (self.refused << STATUS_REFUSED_LSB)
        if address == REG_SCRATCH:
            return self.scratch
        if is_shadow(address):
            return self.shadows.get(address, 0)
        return 0

    def active_set(self):
        return ActiveSet.from_registers(self.shadows)
