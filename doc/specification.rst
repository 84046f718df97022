Pekan-DCB design specification
==============================

Pekan-DCB is the subsample depth combiner of a broadcast video effects
processor. It merges four warped video layers into one output raster at one
pixel per clock. Each layer has its own partition, which reads the layer one
line ahead, computes coverage and depth for every subsample, and merges the
layer into a sample chain that runs west to east through all four partitions.
The resolve at the east end averages the subsamples of each pixel into a
30-bit output pixel.

The design is built in IHP SG13G2 at 100 MHz as a two-level hierarchy. The
partition ``dcb_layer`` is hardened once and placed four times (``u_layer0``
to ``u_layer3``, west to east) in the top ``pekan_dcb``. Each partition holds
four SRAMs, so the design holds 16. Release 2.0 is a speed grade of the
same design at 150 MHz (section 150 MHz speed grade).

The executable form of this specification is the reference model in
``model/dcb_model.py``. Where the two disagree, treat it as a fault in one of
them and correct it. The ports, registers and protocols are specified in the
Pekan-DCB interface specification.

Parameters
----------

The package ``dcb_pkg`` holds the parameters that both levels share.

=============== ======= ===================================================
Parameter       Value   Meaning
=============== ======= ===================================================
``SUBSAMPLES``  3       subsamples per pixel (S), accepted from 2 to 6
``SUB_W``       46      bits per subsample
``CHAIN_W``     138     chain width, ``SUB_W * SUBSAMPLES``
``SCAN_CHAINS`` 11      scan chains (M) at each level, 2 on ``ring_clk``
                        (``SCAN_RING_CHAINS``) and 9 on ``clk``
                        (``SCAN_CORE_CHAINS``), 10 with 8 on ``clk``
                        before release 2.0
=============== ======= ===================================================

S sets the size of the partition and was chosen after the first synthesis
(see section Partition outline). Widths that follow S are given in this
document as a formula with their value for S = 3. The subsample offsets
inside a pixel are given in eighths of a pixel, in row-major order of the
subsample index s. The design uses the row for S = 3.

=== =================================================
S   Offsets (dx, dy) for s = 0, 1, ...
=== =================================================
2   (2,2) (6,6)
3   (1,2) (5,1) (3,6)
4   (2,2) (6,2) (2,6) (6,6)
5   (2,2) (6,2) (4,4) (2,6) (6,6)
6   (1,2) (4,1) (7,2) (1,6) (4,7) (7,6)
=== =================================================

Sample chain
------------

A chain sample is one pixel, and the chain carries one sample in each valid
cycle. It never stalls, because neither a partition nor the output can hold
it back. Subsample s occupies bits ``[46*s +: 46]`` of the chain data,
so the chain is 46S bits wide (138 bits, ``[137:0]``, for S = 3).

===== ======= ===================================================
Field Bits    Meaning
===== ======= ===================================================
Y     [9:0]   luma, shaped by the key about black (64)
C     [19:10] chroma, shaped by the key about 512, Cb at even x, Cr at odd x
K     [29:20] key, 0 is transparent and 1023 opaque
Z     [45:30] depth, smaller is nearer, 65535 is the background
===== ======= ===================================================

Four control bits travel with the data. ``valid`` marks a sample, ``sol``
the first pixel of every line, ``eol`` the last pixel of every line, and
``sof`` the first pixel of line 0 of a field.

The chain holds shaped (premultiplied) values, and so does the output pixel.
A layer arrives straight, as fill and key, and its partition shapes it once
per pixel. Because the chain is shaped, the blend needs one multiplier per
channel and subsample, and the box average of the resolve is exact.

Arithmetic
----------

All values are integers and every division below is a floor, as an
arithmetic right shift by 10 gives. The RTL and the reference model must
agree bit for bit.

Key scale::

    kk(K)  = K + (K >> 9)          0 .. 1024, so 1023 gives exactly 1024
    inv(K) = 1024 - kk(K)

Shaping about an offset O (64 for Y, 512 for C)::

    S(V, K, O) = O + floor(((V - O) * kk(K) + 512) / 1024)

A layer pixel (Y, C, K) is shaped to Ys = S(Y, K, 64) and Cs = S(C, K, 512),
and its key stays K.

A subsample s of the incoming chain sample (inY, inC, inK, inZ) is selected
when the layer covers it (coverage bit 1), the layer key K is not 0, and the
layer depth Zl is less than or equal to inZ (Zl <= inZ). A selected subsample
becomes::

    outY = clamp(Ys + floor(((inY - 64)  * inv(K) + 512) / 1024), 0, 1023)
    outC = clamp(Cs + floor(((inC - 512) * inv(K) + 512) / 1024), 0, 1023)
    outK = clamp(K  + floor(( inK        * inv(K) + 512) / 1024), 0, 1023)
    outZ = Zl

For every 10-bit input the sums already lie between 0 and 1023, so the
clamps never act. They stay as a guard, and a coverage point or a mutant on
them cannot be told apart from the unclamped form.

Other subsamples pass unchanged. Of two layers at the same depth the later
engine's is in front, and a layer at the far plane (Zl = 65535) shows over
the matte. A layer pixel with K = 0 is never selected, so it cannot hide a
layer behind it or at its own depth. Because a selected subsample takes the
layer's depth, a translucent layer that lies behind an earlier partition's
sample is lost. Results for keys between 0 and 1023 therefore depend on the
order of the engines, which is the order of the partitions.

Release 1.1 selected a subsample only where Zl was strictly less than inZ
(see section Release 1.2).

The chain source fills every subsample of pixel x with the background matte::

    Y = S(matte_y, matte_k, 64)
    C = S(x even ? matte_cb : matte_cr, matte_k, 512)
    K = matte_k
    Z = 65535

The resolve computes each channel V of Y, C and K as
``floor((sum of V over s + floor(S/2)) / S)``, which rounds to the nearest
value, and half up when S is even. For S = 3 this is
``floor((sum + 1) / 3)``, so a remainder of 1 rounds down and a remainder of
2 rounds up. For example, a layer at Y = 940 and K = 512 that covers
subsamples 0 and 2 of a pixel over a matte at K = 0 gives the subsample
values Y = 503, 64, 503 and K = 512, 0, 512. The sums 1070 and 1024 resolve
to Y = floor(1071 / 3) = 357 and K = floor(1025 / 3) = 341. The output word
is ``pix_tdata = {K, C, Y}``.

Edges and depth
---------------

Each layer has four edges e = 0 to 3 with signed 32-bit coefficients a, b and
c, and three signed 32-bit depth coefficients zc, zx and zy in a 16.15
format. All edge and depth arithmetic wraps modulo 2^32.

Field line l maps to frame line ``yf = l`` in progressive mode, and to
``yf = 2*l + parity`` in interlaced mode, where parity is 0 for the top
field. For pixel x and subsample s, with ``x8 = 8*x + dx_s`` and
``y8 = 8*yf + dy_s``::

    E(e, s, x) = a_e * x8 + b_e * y8 + c_e         (mod 2^32)
    zacc(x)    = zc + zy * yf + zx * x             (mod 2^32)
    Zl(x)      = zacc[31] ? 0 : zacc[30:15]

Subsample s is covered when bit 31 of E is 0 for all four edges. A layer
whose enable bit is 0 is transparent everywhere.

The edge setup engine in the top turns these coefficients into words per
line and layer, and the edge walker in each partition accumulates them one
pixel per clock::

    I(e, s) = a_e * dx_s + b_e * y8(s) + c_e       intercept at x = 0
    step(e) = 8 * a_e
    zline   = zc + zy * yf
    E(e, s, x + 1) = E(e, s, x) + step(e)
    zacc(x + 1)    = zacc(x) + zx

Because every term wraps modulo 2^32, the accumulation gives exactly the
direct formula at every pixel. The word indices and the header format are
listed in the interface specification, section Setup bus.

Raster and line sequencing
--------------------------

The raster reference comes from outside as three inputs. ``ref_sol`` is a
pulse of one cycle at the start of each line. ``ref_sof`` is sampled only
with ``ref_sol`` and marks line 0 of a field. ``ref_field`` is sampled with
``ref_sof`` and gives the field (0 top, 1 bottom).

The chain source starts a line at each registered ``ref_sol`` while it is
idle, and emits ``line_length`` pixels, one per cycle, from the next cycle
on. At a ``ref_sof`` its line counter becomes 0 and it loads its part of the
active set (line length and matte). At any other line start the counter
increments. A line length of 0 emits no pixel, but the line start still
counts and still triggers a preparation.

The write side follows the chain and has no line counter of its own. At each
chain line start with line number L, the setup engine prepares line P, which
is L + 1, or 0 when L + 1 is ``line_count`` or more. Until the first
``ref_sof`` after a reset, L counts as ``line_count - 1``, so P is 0. A
``ref_sof`` is early when the line start before it did not prepare line 0,
because the field ended before ``line_count`` lines. With a commit pending,
the early line start takes the set (section Register ring and commit), and L
again counts as ``line_count - 1`` up to the next ``ref_sof``.

============================ =======================================
Prepared line                Parity in the header
============================ =======================================
P = 0, interlaced            inverse of ``field_now``
P = 0, progressive           0
P > 0, either mode           ``field_now``
============================ =======================================

``field_now`` is ``ref_field`` as sampled at the last ``ref_sof``, and 0
after a reset. In progressive mode yf does not use the parity, so the bit
that lines after line 0 carry there has no effect. At each ``ref_sof`` in
interlaced mode, ``ref_field`` is compared with the parity of the most
recent line-0 preparation, and a difference sets the sticky
``parity_error``. The next field realigns by itself, since each preparation
derives its parity from the sampled field.

Two effects of a ``clk`` reset follow from these rules. Because
``field_now`` starts at 0, the first interlaced field after the reset
prepares line 0 with parity 1, and a raster that starts on the top field
sets ``parity_error`` once. And until the first ``ref_sof``, every line start
prepares line 0 again. Each new header of line 0 clears the write bank, so a
line 0 that a source has already delivered is lost, and the first field
after the reset can have transparent lines.

A ``ref_sol`` that arrives while the chain source still emits a line is
ignored together with the ``ref_sof`` and ``ref_field`` that come with it,
and sets the sticky ``ref_overrun``. The line period, from ``ref_sol`` to
``ref_sol``, must be at least ``line_length + 256`` cycles, because the setup
engine needs up to 200 cycles after each line start. A 1080-line raster at
74.25 MHz has 2200 pixel clocks per line, which is 2963 core cycles, well
above the 2176 that a 1920-pixel line needs. A 1080p60 line is 2222 cycles of
the 150 MHz clock, and section 150 MHz speed grade gives its budget.

Partition units
---------------

================== ==========================================================
Unit               Function
================== ==========================================================
Video stations     four input slots and three output slots, each a two-entry
                   skid buffer with a registered ``tready`` that holds a beat's
                   60 data bits, TUSER, TLAST and line-start tag
Video writer       writes the slot 0 stream into the video write bank, one
                   64-bit beat per word, checks TUSER, TLAST and length, and
                   holds a TUSER beat that follows a line-0 preparation whose
                   header has not arrived
Edge walker        takes its line's words from the setup bus and writes masks
                   and depths, two pixels per word, into the mask/depth bank
Line reader        swaps the banks at the line start and prefetches the first
                   two words of each bank as soon as the bank is complete
Merge (C1)         depth compare, mask merge and subsample select
Blend (C2)         key blend, one multiplier per channel and subsample
Setup station      registers the setup bus and passes it east
Ring node          the partition's registers and their clock crossings
================== ==========================================================

Each partition counts the chain's lines at its C0 stage. A sample with
``sof`` sets the due line to 0, and every other ``sol`` increments it.

The write bank W and the read bank R each consist of one video SRAM and one
mask/depth SRAM. Each bank keeps a copy of its header (enable, line number,
length, line-start tag), a video word count and flags for complete video and
complete depth. When the header word of a line arrives, it becomes the write bank's
header, and the walker starts to walk that line. Depth is complete after
``length/2`` words. Video is complete when the writer accepts the line's
TLAST or has written ``length/2`` words. The word count advances only in a
cycle in which a beat is written, so a cycle without a beat at slot 0 never
completes a bank (from release 1.4, see section Release 1.4). The writer's
rules for each beat are given in the interface specification, section Video
input.

When bank W is complete, the line reader reads its first two video words and
its first two mask/depth words into prefetch registers. At the chain ``sol``
of due line n, the reader samples once whether the line is ready. It is
ready when W is complete, the prefetch is done, the header is enabled and
the header line is n. A ready line swaps the banks and is merged from the
new read bank. A line that is not ready is merged as transparent, the banks
do not swap, and ``late_line`` is set if the header is enabled. Pixels at x
of at least the header length, or in a word at or past the video word count,
are merged as transparent.

The shaping multiply and the prefetch run ahead of the chain, so the layer's
shaped pixel, mask and depth wait in registers when the chain pixel enters
C1.

Top units
---------

=================== =========================================================
Unit                Function
=================== =========================================================
Reference register  registers ``ref_sol``, ``ref_sof`` and ``ref_field``
Input stations      one skid buffer per layer bus at the west edge, which tags
                    each beat with the line-start tag
Edge setup engine   prepares each line for all four layers with one shared
                    multiply-add unit and sends the words east on the setup bus
Chain source        raster counters and background matte, chain register next
                    to the west side of ``u_layer0``
Resolve             chain input station, subsample sum, divide and round
Ring nodes          a west node with the shadow and status registers, and an
                    east node before ``ring_out_``
Reset synchronizers one per clock domain, feeding every level
=================== =========================================================

The setup engine sends, for each layer, 4S intercepts, four steps, zline, zx
and the header last, which is 4S + 7 words, or 19 at S = 3. A word for layer
n leaves the top with hop count n. The setup engine counts the line starts
that prepare line 0, modulo 4. In the cycle in which the chain source starts
a line, one cycle before the preparation begins, it decides which line the
line start prepares, and registers that for the preparation. An early
``ref_sof`` prepares line 0 if the request shows in that cycle, and takes
the set. Any other line start that prepares line 0 takes a pending set if
the request shows in the first cycle of the preparation, so a set that was
pending through a ``clk`` reset is taken at the first line start after it,
even where that ``ref_sol`` comes on the first edge after the reset ends.
The header carries the count as it stands after its line start, and each
input station tags a beat with the count that includes a line start sampled
on the edge that takes the beat, so the writer can tell a TUSER beat that
belongs to a line-0 header still on its way (interface specification,
section Writer rules).

Memories
--------

Each SRAM is an ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` behind the wrapper
``dcb_sram_1024x64``, which ties the BIST pins off and selects the long read
delay (``A_DLY`` = 1).

================== ========= ===================================================
Bank               Instances Content
================== ========= ===================================================
``vbuf0/1``        2         video ping-pong, 1024 words of two pixels
``mdbuf0/1``       2         masks and depths ping-pong, 1024 words of two pixels
================== ========= ===================================================

A bank holds one whole line of up to 2048 pixels. A mask/depth word holds
the even pixel in its low half and the odd pixel in its high half.

============================ ============== ========================
Bits                         S = 3          Content
============================ ============== ========================
``[S-1:0]``                  ``[2:0]``      mask of the even pixel
``[S+15:S]``                 ``[18:3]``     depth of the even pixel
``[32+S-1:32]``              ``[34:32]``    mask of the odd pixel
``[32+S+15:32+S]``           ``[50:35]``    depth of the odd pixel
============================ ============== ========================

The other bits are written as 0 and ignored on read.

Read data are valid after the clock edge that reads them and hold until the
next read. At the slow corner they arrive 7.3 to 7.5 ns after the clock, so
``A_DOUT`` feeds a register next to the pins with no logic between. The
inputs need up to 1.05 ns of hold at the slow corner. At 150 MHz each SRAM is
accessed at most every other cycle and its read data are taken one cycle
later (section 150 MHz speed grade).

Register ring and commit
------------------------

Six ring nodes run on ``ring_clk``, west to east: node 0 in the top's west
region, nodes 1 to 4 in ``u_layer0`` to ``u_layer3``, node 5 in the east
region. Each node registers the ring byte and frame bit, so a byte takes one
``ring_clk`` cycle per node. The frame format and the register map are in
the interface specification, sections Register ring and Register map.

The raster, matte and layer coefficients are written into shadow registers
on the ring side. The host then writes COMMIT, which sets ``commit_req``.
The request crosses into ``clk`` through ``dcb_sync``. At the next
preparation of line 0 or early ``ref_sof``, the setup engine copies the
whole shadow set, the chain source's part included, into the active set and
raises ``commit_ack``. The acknowledge crosses back through ``dcb_sync``,
the ring side then clears ``commit_req``, and the ``clk`` side drops
``commit_ack`` when it sees the request low. The commit is pending while
``commit_req`` or the synchronized acknowledge is 1. Shadow and COMMIT
writes are refused while a commit is pending, so the shadows are stable
while they are copied and the copy is a qualified crossing.

The line-0 preparation starts at the chain line start of the last line of a
field, so the new set prepares line 0, and the chain source loads its part
at the ``ref_sof`` that follows. A field shorter than ``line_count`` has no
line-0 preparation, and the early ``ref_sof`` that ends it takes the set
instead. The chain source has already loaded the old set at that
``ref_sof``, so every line start of the new field prepares line 0 of the new
set, the field shows the old set's matte with every enabled layer
transparent and ``late_line`` set, and the new set runs from the next
``ref_sof``. Every line of a field therefore uses one set, and a request is
taken at the latest at the second ``ref_sof`` after it reaches ``clk``. The
sticky status bits cross to the ring side bit by bit through ``dcb_sync``. A
status clear crosses as a held mask with a toggle through ``dcb_sync``.

Clocks, resets and modes
------------------------

======== ============ ============ ==================================
Clock    Mode func    Mode shift   Relation
======== ============ ============ ==================================
clk      10 ns        40 ns
ring_clk 40 ns        40 ns        asynchronous to clk in mode func
======== ============ ============ ==================================

Release 2.0 runs ``clk`` at 6.667 ns in mode func (section 150 MHz speed
grade). The setup uncertainty is 0.3 ns and the hold uncertainty 0.05 ns in both
modes, with 5 % early and late derates. In mode ``shift`` both ``scan_en``
and ``test_mode`` are 1.

Each reset is asserted asynchronously and released through one
``dcb_sync`` synchronizer per domain in the top. One register stage per
partition follows it, so every partition leaves reset in the same cycle, and
a ``test_mode`` multiplexer is the last element before the flops of each
partition and of the top. With ``test_mode`` at 1 the raw port drives the
reset, so a shift never toggles a reset.

================ ================================================== ============================================
Reset            Clears                                             Keeps
================ ================================================== ============================================
``rst_n``        pipeline, chain source, active set (layers         ring nodes, shadows, a pending commit (taken
                 disabled, line length, line count and matte 0),    at the next line-0 preparation)
                 writer, walker and reader state, sticky bits,
                 every ``tready``
``ring_rst_n``   ring node pipelines, ``commit_req``, refused       shadows (they have no reset), active set, so
                 count, SCRATCH, ring-side status copies            the field keeps running
================ ================================================== ============================================

No port accepts a transfer while the logic behind it is in reset.

Scan
----

Every flop becomes a scan flop after the floorplan, and the chains are
stitched by location after a first global placement, one clock domain per
chain. Chains 0 and 1 hold the ``ring_clk`` flops and chains 2 to 10 the
``clk`` flops. Each clock's flops are cut into strips of equal count from
south to north, one strip to a chain, in each level and in each of the top's
own regions. Each chain crosses the partitions west to east, from
``scan_in[m]`` to ``scan_out[m]``, and ends in a lockup latch at each
partition's ``scan_out`` and at the top's. Each latch is clocked from the
clock net of its chain's last flop, or the nearest net above it in the tree
with room under the fanout limit, so that it opens half a cycle after that
flop. No chain holds more than 2,000
flops, and the chains of one clock differ by less than 10 %, so one load
takes at most 2,000 shift cycles (80 us at 25 MHz). In the RTL ``scan_out``
is tied to 0.

In mode func the scan ports of the ``clk`` chains carry no functional data, so their
paths keep only their hold checks there. This rests on the netlist's
structure, which ``make checks-scan-paths`` checks on the routed levels: each
``scan_in`` bit, and each partition's ``scan_out`` bit at the top, reaches
only the ``SCD`` pin of one scan flop or the ``scan_in`` pin of the next
partition, through buffers, and every scan flop takes ``SCE`` from
``scan_en`` without inversion. With ``scan_en`` at 0 every ``SCD`` pin is
deselected. The block's own ``scan_out`` pins must likewise be sampled only
in shift.

The clock gates are ``sg13g2_slgcp_1`` behind ``dcb_clock_gate``, with
``scan_en`` as the test enable. They gate the register groups with rare
enables: each shadow register, the active set copy, the walker's
coefficient and header registers, and the bank headers.

Pipeline and latency
--------------------

Latency is counted from the clock edge that samples ``ref_sol`` (edge 0) to
the edge that presents that line's first pixel on ``pix_``. The requirement
is at most 24 core cycles.

========= =================== ================================================
Edge      Register            Work before it
========= =================== ================================================
0         reference register  samples ``ref_sol``, ``ref_sof``, ``ref_field``
1         chain source        first pixel of the line, background matte
2 to 5    ``u_layer0`` C0..C3 input station, merge, blend, output station
6 to 9    ``u_layer1`` C0..C3 the same
10 to 13  ``u_layer2`` C0..C3 the same
14 to 17  ``u_layer3`` C0..C3 the same
18        R0                  resolve input station at the east edge
19        R1                  subsample sum
20        R2                  divide and round into the ``pix_`` register
========= =================== ================================================

The latency is 20 cycles, which leaves 4 cycles of the 24. The testbench
measures it on every line of its workload run, and the sign-off run's bench
check records it as ``bench_chain_latency_cycles`` = 20. A partition has
exactly four stages, C0 at its west pins, C1 for the merge in one cycle, C2
for the blend and C3 at its east pins. Its stage count may not grow, because
four partitions multiply each added stage. Release 2.0 may add one stage
where a path demands it (section 150 MHz speed grade).

Throughput is one pixel per clock over each line, because the chain never
stalls and each partition reads its layer from a bank that was filled during
the previous line. The same bench check records
``bench_pixels_per_kcycle`` = 1000, which is 1000 output pixels per 1000
cycles from the first to the last pixel of each line.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

One SRAM measures 784.48 x 336.46 um, or 0.264 mm2, so the four take
1.056 mm2. The outline was first estimated from 0.35 mm2 of cells for the
16,000-cell estimate, which gave 1340 x 2010 um. At RTL freeze it is derived
again from the frozen netlist, whose 15,001 cells take 0.258 mm2 at the
floorplan. At 52 % start utilization, counted as cells and SRAMs over the
core, the core needs (0.258 + 1.056) / 0.52 = 2.527 mm2. At a height of 1.5
times the width, on whole sites (0.48 um) and rows (3.78 um), the core is
2704 sites by 515 rows, 1297.92 x 1946.70 um (52.0 %). The core is inset by
9.6 um at the west and east edges and by 11.34 um at the south and north
edges, so that rows and tracks start on the die grid, and the outline is
1317.12 x 1969.38 um (2.594 mm2). From release 1.3 the floorplan stage
(``flow/layer/floorplan.py``) takes this outline as fixed, so that the top's
floorplan stays as it is, and only reports the start utilization; the
floorplan check holds it to 52 +- 0.5 %. The revision's netlist of 13,964
cells (0.250 mm2) gives 51.7 %, the baseline's 52.2 % (runs 034 and 036).

The cell count grows with S, because the chain, the merge, the blend and the
mask/depth word all scale with it. S is therefore set after the first
synthesis of the partition to the value whose count comes nearest the
16,000-cell estimate. The first synthesis, at the slow corner, gave these
counts:

===== =============== ======================
S     Partition cells Difference to 16,000
===== =============== ======================
3     15,336          -664 (-4.2 %)
4     17,965          +1,965 (+12.3 %)
5     20,935          +4,935 (+30.8 %)
===== =============== ======================

S was set to 3, the nearest.

The outline before RTL freeze, 1340.16 x 2010.96 um, started at 50.0 %
with the frozen cells and fails the floorplan check's 52 +- 1 % window.

The SRAMs are rotated by 90 degrees into the four corners of the core, so
each stands 336.46 um wide and 784.48 um tall with its pin edge facing a
central spine. The video pair is in the north, the mask/depth pair in the
south. A keep-out of 20 um lines each SRAM's pin edge and one of 10 um its
edge at the band.

=============== ========================================== ==================================
Region          Derivation                                 Size
=============== ========================================== ==================================
Spine           1317.12 - 2 x 9.6 inset - 2 x 336.46       625.0 um wide, 585.0 um inside the
                                                           keep-outs
Middle band     1946.70 core - 2 x 784.48, less 1.76 to    376.0 um tall, 356.0 um inside the
                put the north SRAMs on a row               keep-outs
=============== ========================================== ==================================

The middle band runs from the west edge to the east edge and carries the
chain, the feedthrough slots, the setup bus and the ring. All west and east
pins lie in it, each west pin level with its east partner, so the wires
across a channel are straight. The merge and blend are placed where the band
crosses the spine. ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
``scan_en`` and ``test_mode`` enter on the south edge below the spine, on
Metal2 at a 4.8 um pitch.

================ ======================================= ================
Edge             Pins                                    Count
================ ======================================= ================
West             chain 46S + 4 = 142, video 280,         46S + 345 = 483
                 setup 41, ring 9, scan 11
East             chain 46S + 4 = 142, video 210,         46S + 275 = 413
                 setup 41, ring 9, scan 11
South            clocks, resets and test controls        6
================ ======================================= ================

The horizontal layers Metal3 and Metal5 have a track pitch of 0.42 um, so
each offers about 847 tracks across the 356.0 um of the band inside the
keep-outs. The edge pins alternate between the two layers, two pins to a slot
of three tracks (1.26 um), so the 483 west pins take 304 um of the band, with
their centres from y = 837.06 um to 1140.72 um. Video slot 0 lies at the north
end of the group, nearest the video SRAMs.

Signals route on Metal2 to Metal5. The power grid consists of Metal1 rails,
Metal5 straps over the SRAMs and TopMetal1 straps, and the TopMetal1 straps
are the supply pins. The SRAMs are turned by a quarter, so their Metal4 supply
pins run east to west, parallel to Metal5. Each SRAM's macro grid lays a
2.2 um Metal5 strap on every row of its ``VDD!``, ``VDDARRAY!`` and ``VSS!``
shapes, 136 straps to an SRAM. Each strap joins its pins with vias along its
whole length and the TopMetal1 straps with vias where they cross it. This
lowered the worst drop at the SRAM pins from 0.048 to 0.029 mV (run 022).

Over the band and the spine, Metal5 carries no straps. It runs parallel to
the Metal1 rails, and any grid shape on Metal5 blocks the stacked vias from
the rails beneath it to TopMetal1. Straps over the other net's rails stopped
the grid stage with PDN-0179. Straps laid only over rails of their own net,
8 to 32 rows apart, stopped it too, with 11 to 47 channels left on Metal1 in
the spine's rows (run 017). The rails under those straps kept no via up, and
the grid tool repairs a channel only with straps on the lowest layer that it
joins above the rails. That layer is Metal5, which is parallel to the rails,
so no repair is possible. Straps between the rails, joined to TopMetal1
alone, were accepted up to 1.2 um wide (1.6 um left 35 channels) but did not
lower the drop, which lies on the rails of the band between TopMetal1 straps
(0.40 mV on each net, run 022). Metal5 over the core is therefore left to
the signals.

TopMetal1 strap pairs, 2.2 um wide, run over the spine at a 50.4 um pitch.
An SRAM's ``VDD!`` stripes cover only the 38.8 um next to its pin edge, so
a regular pitch can miss them. The grid stage therefore finds the supply
shapes by a query of each SRAM's placed pins and centres two strap pairs
over the ``VDD!`` shapes and four over the ``VDDARRAY!`` shapes. The straps
join the SRAMs' Metal5 straps, and through them every Metal4 supply pin.
The stage fails unless every ``VDD!``, ``VDDARRAY!`` and ``VSS!`` shape of
every SRAM has at least two straps of its net joined to it. In the built grid (``make layer-pdn``) all 16 supply shapes, four per
SRAM, have two straps or more, and VDD and VSS are fully connected. The rotated placement therefore
stays, and the fallback of unrotated SRAMs in facing pairs is not needed.

Die
~~~

============================= ============================================= ==========
Direction                     Derivation                                    Size
============================= ============================================= ==========
West to east                  8.16 margin + 348.00 west region +            5852.64 um
                              4 x 1317.12 partitions + 3 x 39.84 channels +
                              100.32 east region + 8.16 margin
South to north                11.34 margin + 41.58 south channel +          2033.64 um
                              1969.38 + 11.34 margin
============================= ============================================= ==========

The west region holds the setup engine, the chain source, the input
stations, the west ring node and the reset synchronizers. Its width is
derived from the top's own cells in the synthesized netlist, with every flop
counted as a scan flop. The cells outside the resolve and the east node take
0.411 mm2, which at 60 % density over the partition height needs 347.8 um.
With the 4 um keep-out to ``u_layer0`` and whole sites, the region is
348.0 um wide. The east region holds the resolve and the east ring node.
Their cells need only 15 um, so the east region takes its minimum of 100 um.
A channel of 39.84 um (83 sites, the 40 um limit rounded down to whole sites)
separates neighbouring partitions, and the two regions reach to the 4 um
keep-out of the outer partitions. The south channel, 41.58 um or 11 rows,
carries the clock trunks, the resets and ``scan_en`` to each partition's
south pins. The partitions stand at x = 356.16 + 1356.96k um and
y = 52.92 um, all in orientation R0.

The top routes signals on Metal2 to TopMetal1, and it blocks TopMetal1 over
the partitions, so that no top strap or wire crosses their grid. TopMetal2
carries the supply in straps 10 um wide at a 50 um pitch, one VDD and one
VSS strap per pitch, east to west over the whole die. They join the
partitions' TopMetal1 straps, and their ends on the west and east die edges
are the block's supply pins. In the top's own areas, vertical TopMetal1
strap pairs (4 um wide, 4 um apart) join the Metal1 rails to TopMetal2,
because the rails and TopMetal2 both run east to west. There is a pair about
every 40 um in the end regions, one in each channel, and one about every
100 um in the south channel under the partitions.

Clocking
~~~~~~~~

The top clock tree starts at ``clk`` on the south edge below the middle
channel and runs along the south channel. It balances the partitions'
registers, not their clock pins, using the insertion delay that each
partition's timing views carry. The registers of any two partitions, and the
top's boundary registers, must be clocked within 100 ps of each other at
every corner.

The tree builder alone leaves the top's boundary registers and the
partitions' pins spread by about 130 ps at the slow corner, because gated
and free branches are balanced only coarsely. Two steps close the gap on the
routed wires. The route stage puts a trim buffer ahead of each group that
runs early by a buffer's delay or more, and an ECO stage (``make top-eco``)
then times every early or late group with each buffer size on its last two
drivers, keeps the size that brings it nearest the window holding most
groups, and takes out trim buffers that overshoot. Where a group's branch
runs late or early whatever its own drivers are, each shared buffer above it
whose groups all lie outside the window on the same side tries each size,
from the buffers with the most groups down, and keeps the one that brings
the farthest of its groups nearest the window. A group that has no buffer of
its own to resize (behind a clock gate copy), or that stays early at its
slowest drivers, gets a trim buffer in the ECO's first rounds, of the size
whose timed latency comes nearest the window. No choice may leave a group's
clock pins over 0.2 ns of slew at the slow corner, which is about 130 ps at
the typical corner where the clock check allows 150 ps, and a group over
that bound is resized even inside the window. The spread of the group
latencies that the balance report gives (``make top-balance``) is then as
follows (run 049).

======== ========== ========== ==========
Clock    Slow       Typical    Fast
======== ========== ========== ==========
clk      88 ps      80 ps      90 ps
ring_clk 66 ps      37 ps      29 ps
======== ========== ========== ==========

Flat timing of both levels (``make checks-skew``, run 049) gives at most 28 ps
between the mean register arrivals of any two partitions or the top at the
slow corner, and 30 ps at the fast corner.

Inside a partition the SRAM clock pins hang on a buffer of their own at the
clock root, apart from the register tree. On the routed partition at the slow
corner the SRAM ``A_CLK`` pins see 0.43 ns of clock latency and the registers
1.18 ns on average (at most 1.26 ns), so the SRAMs are clocked about 0.75 ns
early (run 007). The early clock gives that time to the read path and adds it
to the hold margin at the SRAM inputs, whose setup loses the same amount.

Departures from the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan was first estimated before synthesis and layout. The built
layout departs from that estimate as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - Item
     - Estimated
     - Built
     - Reason
   * - Partition outline
     - 1340 x 2010 um
     - 1317.12 x 1969.38 um
     - derived again from the frozen netlist's 0.258 mm2 of cells, against the 0.35 mm2 estimated
   * - Start utilization
     - 52 % of the outline
     - 52.0 % of the core
     - counted over the core, as the floorplan check does
   * - Spine and band
     - about 650 and 400 um inside the keep-outs
     - 585.0 and 356.0 um
     - smaller outline, core inset, 20 um keep-outs at the SRAM pin edges
   * - Partition grid
     - Metal5 and TopMetal1 straps
     - Metal5 straps over the SRAMs only, TopMetal1 straps
     - Metal5 straps over the core blocked the stacked vias from the rails, and the grid tool cannot repair the channels left in the spine from Metal5, which is parallel to the rails (PDN-0179, runs 017 and 022)
   * - SRAM clock lead
     - about 0.5 ns
     - about 0.75 ns
     - the SRAMs take their clock from their own buffer at the root
   * - West region
     - 200 um
     - 348.0 um
     - sized from the top's own cells as scan flops at 60 % density
   * - Channels
     - 5 x 40 um
     - 3 x 39.84 um
     - the regions reach to the partitions' keep-outs
   * - Edge margins
     - 45 um west and east, 30 um south and north
     - 8.16 um and 11.34 um
     - the grid has no ring, and the supply enters at the TopMetal2 strap ends
   * - Top straps in its own areas
     - Metal4 or TopMetal1
     - TopMetal1
     - the strap layer of the partitions' grid
   * - Die
     - 5950 x 2110 um
     - 5852.64 x 2033.64 um
     - the items above

Budgets
-------

============================== ============================================================
Item                           Budget and derivation
============================== ============================================================
Partition ports, late edge     6.0 ns outside, 4.0 ns inside. A path between partitions has
                               4.0 ns in each and 2.0 ns for the channel, the 0.1 ns skew
                               between partitions and the 0.3 ns uncertainty (10 - 4.0 = 6.0)
Partition ports, hold          0.0 ns minimum outside delay. The fastest clock-to-output of an
                               ``sg13g2_dfrbpq_1`` at the fast corner is 0.106 ns, or 0.100 ns
                               after the 5 % early derate, less 0.100 ns for the skew between
                               partitions. Each partition therefore pads its own inputs
SRAM read path, slow corner    10 - 7.5 data - 0.4 derate - 0.3 uncertainty = 1.8 ns, about
                               1.5 ns after the capture register's setup time
Skew between partitions        100 ps between registers at every corner
Static IR drop                 3 % per rail in all. The drops of the two levels add, so
                               the partition and the top hold 1.5 % each
Cells                          16,000 per partition (estimate). The first synthesis gave
                               15,336 at S = 3, and the frozen RTL with ten scan chains
                               gives 15,001 (run 018). The top plans 14,417 cells of its own,
                               its measured size at synthesis (run 018), in place of the
                               12,000 first estimated. The setup engine's shadow and active
                               register sets (2,296 flops) and the west node's shadow words
                               of every layer (2,124 flops) hold most of its 5,357 flops
============================== ============================================================

The top's own port budgets are listed in the interface specification,
section Top ports. The partition's budgets and the SRAM read path of release
2.0 are derived in section 150 MHz speed grade.

Wire parasitics and repair margins
----------------------------------

The layout flow times its repairs on estimated wires (placement and global
routes) and its reports on extracted ones. Sign-off extracts the routed
wires with the same extraction rules and the kit's cut resistance, and scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow
takes the same values, so that its extraction reads what sign-off reads:

================ ===================================================================
Item             Value in the flow
================ ===================================================================
Metal resistance The extraction rules' figure, 0.69 ohm/um on Metal1 and 0.44 ohm/um
                 on Metal2 to Metal5, for estimates and extraction
Cut resistance   The kit's, 20 ohm for Via1 to Via4, 4 ohm for TopVia1, 2.2 ohm for
                 TopVia2
Capacitance      The platform's per-layer and per-length estimates, and the rules'
                 extraction, each scaled by 1.12 at slow, 1.0 at typical and 0.88 at
                 fast
================ ===================================================================

Each repair margin covers the flow's optimism at its stage. On the worst 300
setup and the worst 300 hold endpoints, as sign-off's parasitics give them,
the stage's wire model is compared with sign-off's parasitics on the same
routed layout, netlist and constraints. The margin is the largest, over the
slow and fast corners, of the mean plus three standard deviations of flow
slack minus sign-off slack, rounded up to 5 ps (none where the flow reads
less slack than sign-off). You can rerun the comparison on the current
layouts and sign-off runs with ``make correlate``. The settings were derived
again on release 1.3's baseline layouts (run 034), which the flow times with
sign-off's Liberty; release 1.0's figures (run 023) stand beside them:

=============================== ===================== ========== ========== ==========
Setting                         Wire model            Need (ns)  Set (ns)   Run 023
=============================== ===================== ========== ========== ==========
``LAYER_CTS_SETUP_MARGIN``      placement             0.675      0.68       0.545
``LAYER_CTS_HOLD_MARGIN``       placement             0.125      0.125      0.12
``LAYER_GROUTE_SETUP_MARGIN``   global routes         0.311      0.315      0.28
``LAYER_GROUTE_HOLD_MARGIN``    global routes         0.087      0.09       0.075
``TOP_CTS_SETUP_MARGIN``        placement             0.361      0.365      0.84
``TOP_CTS_HOLD_MARGIN``         placement             0.090      0.09       0.09
``TOP_ROUTE_SETUP_MARGIN``      global routes         0.437      0.44       0.56
``TOP_ROUTE_HOLD_MARGIN``       global routes,        0.094      0.095      0.07
                                extracted wires
=============================== ===================== ========== ========== ==========

The setup margins are large because the placement and global-route estimates
spread widely on long data paths (a standard deviation of 0.13 to 0.27 ns at
the slow corner). They cost little, because both levels meet setup by more
than 1.1 ns at sign-off. On the extracted wires the flow reads clock arrivals
within 9 ps of sign-off's on average, and hold slack within 2 ps. Its
extraction gives data nets about 4 % and clock nets 7 to 9 % more capacitance
than sign-off's. With the same Liberty on both sides (run 034), the flow's
extracted setup slack at the slow corner reads 22 ps below sign-off's on
average at the partition and 24 ps at the top, and hold within 3 ps.

Decoupling
----------

Each level holds decap cells in its own rows, placed before detailed routing
where the static grid analysis finds the largest drop. In the partition that
is the spine, the SRAMs' pin edges and the band. In the top it is mostly the
south strip below the partitions, which carries the clock trunk on a sparser
grid, then the channels and the west and east regions. The box that holds
the reset synchronizers by their pins gets none, so that the clock and hold
buffers that the route stage puts ahead of their registers, and that join
the box, find free sites there. Before each later legalization at the top, a
cell that stands off the rows or over another cell, such as a clock driver
resized in place, moves to the nearest place within three rows whose sites
hold only decap or nothing, and the decaps under it are taken out, since the
legalizer shifts no other cell and would carry it to the nearest free site.
The amount follows from the charge that one clock cycle draws and the supply
droop that timing allows.

Timing is signed off at the slow corner, whose 1.08 V lies 10 % below the
nominal 1.2 V. The static drop takes 3 % of that (section Budgets), which
leaves a dynamic droop of at most 7 % (84 mV). The charge of a cycle is taken
to come at once from the capacitance on the die, with the grid and package
giving nothing back within the cycle. A switched capacitance C_sw then shares
its charge with the decap C_d and the intrinsic capacitance C_i, and the
droop is::

   dV / V = C_sw / (C_sw + C_d + C_i)

so each level needs::

   C_d >= C_sw (V / dV - 1) - C_i = 13.29 C_sw - C_i

The switched capacitance is C_sw = P / (V^2 f), from the sign-off power of
run 018 at the typical corner (1.2 V, 25 C) with the leakage taken off, and
f = 100 MHz. The ring clock runs at a quarter of that rate, and its share is
already in the average power. The intrinsic capacitance is that of the nets
at rest, which hold their charge through an open transistor to a rail: the
extracted wires and input pins of every net, less what switches in a cycle.
The cells' inner nodes, their junctions and the n-wells are left out, which
errs on the safe side. The top's column covers its own logic, with the
partitions left out, since each partition brings its own decap.

=============================== ============= =============
Figure (run 018)                Partition     Top, own logic
=============================== ============= =============
Power                           29.96 mW      10.72 mW
Internal, switching, leakage    25.69, 4.27,  7.92, 2.80,
                                0.008 mW      0.007 mW
SRAMs, registers, clock tree,   12.11, 10.89, 0, 5.15, 5.06,
other logic                     5.07, 1.90 mW 0.51 mW
Switched capacitance C_sw       208 pF        74.4 pF
Charge per cycle                250 pC        89 pC
Extracted wires, input pins     195, 162 pF   293, 210 pF
Intrinsic capacitance C_i       327 pF        484 pF
Decap target C_d                2.44 nF       0.504 nF
Decap area, sg13g2_decap_8      0.872 mm2     0.181 mm2
Free row area before decap      1.042 mm2     0.718 mm2
=============================== ============= =============

Release 1.1 placed 5 % more than these targets (2.56 nF for each partition,
``LAYER_DECAP_TARGET_PF``, and 0.61 nF for the top,
``TOP_ROUTE_DECAP_TARGET_PF``), because the rebuild that brought the decap
also moved the power: run 024 measured 0.4 % more at the partition and 7.7 %
more in the top's own logic (11.55 mW), which by the same derivation needs
0.58 nF.

The average power of the workload understates the charge of a cycle that
carries pixels, since a third of the workload's cycles carry none. From
release 1.3 the switched capacitance comes from sign-off's power over the
pixels of one line alone (84,620 to 103,620 ns of the workload, 1,900 cycles
in which every partition carries a pixel), in configurations of their own
(``signoff/*_pixels.toml``) apart from the release runs, and the decap is
never set below release 1.2's target unless that charge falls.
``make decap-check`` derives the need from that run and compares it with the
decap that the route placed (run 038; run 036 gave 7.5 % for the
partition):

=============================== ============= ============= =============
Pixel window                    Release 1.2   Revision      Top, own
                                partition     partition     logic
=============================== ============= ============= =============
Power, leakage left out         38.99 mW      37.56 mW      11.40 mW
Switched capacitance C_sw       270.7 pF      260.8 pF      79.2 pF
Intrinsic capacitance C_i       327 pF        327 pF        484 pF
Decap needed C_d                3.27 nF       3.14 nF       0.57 nF
Decap placed                    2.56 nF       2.83 nF       0.61 nF
Droop at a pixel cycle          8.6 %         7.6 %         6.8 %
=============================== ============= ============= =============

Release 1.2's partition already drooped 8.6 % at a pixel cycle, over the
7 % allowed, although its decap met the average's derivation. The
revision's gates brought the need down to 3.08 nF in run 036, and the
target is set there (``LAYER_DECAP_TARGET_PF`` = 3,080). The partition's
rows hold only 2.83 nF (2.85 nF in run 036): the decap then takes nearly
all of the rows' free area (1.023 mm2), and the routing stays clean. The
droop of 7.6 % at a pixel cycle is a listed miss, smaller than release
1.2's. Release 1.4 keeps release 1.3's cells, so the miss carries over
unchanged (run 042). The intrinsic capacitances are run 018's, not measured
again. The top's target stays at 0.61 nF, above its need.

The kit has two decap cells. Their capacitance was measured in ngspice from
the kit's CDL netlist and MOS models at the typical corner (25 C), as the
small-signal capacitance at 1.2 V, by ``flow/common/decap_cap.py``, which
writes its deck and results into ``flow/common/decap``. Each cell is a pair
of MOS capacitors with 1 um gates, so it holds less charge below the
threshold voltage. Charging it from 0 V to 1.2 V gives about three quarters of
the figure below.

================ ============ ========== ========= ===========
Cell             Size (um)    C at 1.2 V fF/um2    Leakage
================ ============ ========== ========= ===========
sg13g2_decap_8   3.36 x 3.78  35.47 fF   2.793     0.669 nA
sg13g2_decap_4   1.92 x 3.78  17.92 fF   2.469     0.330 nA
================ ============ ========== ========= ===========

The decap cells of a partition leak 54 uW at the typical corner, 0.2 % of
its power (run 024).

Power
-----

Targets
~~~~~~~

Release 1.3 brings the block's power on the workload down by at least 10 %
and holds every other target of release 1.2. The block's power is the top's
own logic plus the four partitions, each measured in its own instance
(``u_layer0`` to ``u_layer3``), on the testbench's workload run at the
typical corner (1.2 V, 25 C) with extracted parasitics. It must be at most
90 % of release 1.2's figure measured the same way on a build of release
1.2's commit. Sign-off measures a partition only in ``u_layer0`` and counts
that figure for each copy at the top, which hides the instances'
differences, so its ``power_mw`` figures only have to stay at or below
release 1.2's (30.09 and 130.88 mW), and the measured window
(``workload_ns``, 172,471 ns) is held as a goal at both levels.

``make power-instances`` simulates the workload on the routed netlists of
both levels (each partition instance is the routed partition), writes the
switching activity as SAIF, and times five power runs (the top's own cells,
and each partition instance with its own activity) on sign-off's extracted
parasitics. A partition's outputs carry the port budget's 20 fF, not the
top's wires. ``make block-power`` adds the five runs and fails above 90 % of
release 1.2's block figure, which is committed in ``flow/power``. On
release 1.2 the method reads ``u_layer0`` at 30.070 mW and the top's own
logic at 10.540 mW, against sign-off's 30.09 and 10.53 mW (run 035).

The timer weighs an SRAM's clock energy by the duties of its enables as if
they were independent, though read enable is the inverse of write enable.
Weighed by the states that the run counts, the 16 SRAMs take about 57.1 mW
against the timer's 46.7 mW. Sign-off and ``make power-instances`` read the
same way, so the figures compare, but every power figure here is about 8 %
low on this account. The change of release 1.3 does not touch the SRAMs.

Analysis of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 on the workload (run 035), in mW:

========================== ====== ======== ======== ======== ======== =======
Group                      Top    u_layer0 u_layer1 u_layer2 u_layer3 Block
========================== ====== ======== ======== ======== ======== =======
SRAMs                      0      12.109   12.109   11.953   11.950   48.121
Registers                  5.103  10.867   10.974   10.979   11.001   48.924
Clock tree                 4.296  5.048    5.048    5.048    5.048    24.488
Clock gates                0.421  0.079    0.079    0.079    0.079    0.738
Hold and repair buffers    0.459  0.707    0.746    0.667    0.639    3.218
Other logic                0.248  1.202    1.281    1.290    1.148    5.169
Fill and decap cells       0.014  0.057    0.057    0.057    0.057    0.242
Total                      10.540 30.070   30.294   30.073   29.922   130.899
Leakage (in the above)     0.021  0.065    0.065    0.065    0.065    0.281
========================== ====== ======== ======== ======== ======== =======

The four instances differ by under 1.3 %. Instances 1 to 3 clock the skid
buffers of the video slots that they do not use as often as the others,
with no data moving, so those cost as much as busy ones. Of the
partitions' 120.4 mW, ``u_banks`` takes 60.0 (its SRAMs 48.1), the video
stations 20.2, the edge walker 14.6, the merge 7.7, the blend, C0 and C3
stations 3.6 to 3.9 each, the reader 2.9 and the setup station 1.9. In the
top, the setup engine takes 3.1 mW, the resolve 1.6, the west node 1.3 and
the four input stations 3.8.

Register groups of the four partitions together. Edges are the share of
the 17,247 workload cycles in which the group's clock rises; new values the
share of those edges on which an output bit changes. 11,520 cycles carry a
pixel.

============================ ======== ======= ======= =========== ================
Registers                    Bits     Power   Edges   New values  Row
============================ ======== ======= ======= =========== ================
Video stations, skid data    3,472    15.25   1.00    0.064       A1
and outputs
Chain C0, C1 (merge), C2     2,208    10.76   1.00    0.15 - 0.17 A2
(blend), C3 data
C1 bases, key, inverse       256      1.21    1.00    0.02 - 0.15 A2
SRAM read data               784      3.07    1.00    0.013-0.06  A3
SRAM address, write data     552      2.67    1.00    0.06 - 0.37 A3
Setup station words          304      1.43    1.00    0.009       A4
Edge walker values           1,536    5.3     0.78    0 - 0.25    none, gated
Top input stations           540      2.37    1.00    0.106       A5
Top setup engine shadows     2,296    1.33    0.13    0.006       A6
============================ ======== ======= ======= =========== ================

Each SRAM reads 0.25 words per output pixel and writes 0.25 (``mdbuf0``
0.333). A partition reads one video and one mask/depth word for every two
pixels of its line, from the bank that holds the line, which is the fewest
that the function needs; the writes are the line's words as they arrive.
The SRAMs are already enabled only on an access, so row A7 finds nothing to
save there.

The clock tree of each partition has about 840 buffers, 683 of them
leaves, which drive fewer than four sinks each on average under the tree
builder's 60 um cluster bound (row A8). Its power is 5.0 mW a partition. In
the top the tree takes 4.3 mW, and 812 copies of the shadow words' clock
gates stand scattered over the west region (row A6). The top's hold and
repair buffers take 0.46 mW. Its hold buffers were not traced to their
paths in this release; the clock balance, which delays some of the top's
branches to meet the partitions' arrival, is the likely cause, not measured
(row A9).

Measures
~~~~~~~~

Each measure names the row that asks for it. Savings are estimates before
layout; the measured ones follow below.

==== ======================================= ============ ================= ==========================
Row  Measure                                 Estimate     Cost              Decision
==== ======================================= ============ ================= ==========================
A1   Clock gate on each skid buffer's data   8 to 12 mW   14 gates a        taken (M1)
     and output register, open only on a     (instances   partition;
     beat; idle slots never open             1 to 3 most) enables from the
                                                          slot's ports
A2   Clock gate on the C0, C1, C2 and C3     3 to 4 mW    4 gates a         taken (M2)
     data registers, open on the stage's                  partition
     input valid
A4   Clock gates on the setup station's      1.2 mW       2 gates a         taken (M3)
     word and output registers                            partition
A8   Leaf clusters of up to 8 sinks over     2 to 3 mW    longer leaf       taken (M4)
     120 um instead of 60 um                              wires, skew
A3   Gate the SRAM read data, address and    about 4 mW   changes the SRAM  not taken: the proof of
     write data registers                                 pins' values      release 1.3 compares the
                                                          outside accesses  SRAMs at their pins
A5   Gate the top's input stations           about 2 mW   4 x 2 gates       not taken: tried, the top's
                                                                            boundary registers then
                                                                            spread 107 ps at the fast
                                                                            corner, over the 100 ps
                                                                            window (run 036)
A6   Shadow-word gates in groups beside      under 1 mW   placement groups  not taken: under 1 % of
     their registers                                      at the top        the block, at a risk to
                                                                            the top's closure
A7   SRAM enables only on a new word         none         none              nothing to do: already so
A9   Fewer top hold buffers by another       under 0.5 mW a new clock       not taken: under 0.4 % of
     clock balance                                        balance            the block
A10  Sizing recovery on paths with slack     under 1 mW   repair runs       not taken: the registers
                                                                            and the tree dominate
==== ======================================= ============ ================= ==========================

The gates of M1 to M3 are instances of the project's clock gate
(``dcb_clock_gate``, the kit's latch-based gate), with the test enable on
``scan_en``, so that shift clocks every flop. Each gated register is one
that a receiver reads only with its valid (interface specification,
section Data defined only with a valid): a skid buffer's output is read
while ``out_valid`` is high and its skid entry while ``skid_valid`` is
high; a chain stage's data while its valid is high; the setup words while
their valid is high. The video stations' TUSER and TLAST bits are the
exception: the video writer reads them at slot 0 also without a beat, so
they stay on the free clock. The equivalence of the gated RTL with release
1.2's is proved on that basis (section Equivalence of release 1.3).

Equivalence of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate must never change what a receiver may read. Release 1.3's RTL is
proved equal to release 1.2's (the fold commit, 8a1f09b) by ``make
equiv-release-layer`` for the partition and ``make equiv-release-top`` for
the whole top with the partitions inside. Both designs run side by side from
reset with ``scan_en`` held at 0, through a wrapper outside ``rtl/``
(``tests/equiv/release``) that shows each data output only while its valid is
high (interface specification, section Data defined only with a valid); every
other output is compared in every cycle. The SRAMs stay boxes whose pins are
compared, except that both sides drive zeros on ``A_DIN`` outside a write
cycle, which the kit's memory reads only with ``A_MEN`` and ``A_WEN`` high.
The multipliers are cut alike in both. The proof is a k-induction, helped by
relations between the releases' registers that it proves with the rest: each
gated register equals its partner while its valid is high
(``held_layer.txt``, ``held_top.txt``). It assumes nothing else, so no RTL
assertion stands for an assumption.

The equivalence checker was tried first. With registers free and mode reset
it found no relation between the releases' registers, since a gated data
register equals its partner only while its valid is high: it ended
undecided, or reported a difference from a pairing by names with no trace.
The proof therefore runs in Yosys with the open model checker, as the
checker's notes allow where it fails.

On release 1.3 as first laid out (runs 036 and 037), the partition's proof
found a difference: the video writer's ``count_after`` follows ``write``,
which reads the head beat's TUSER and TLAST also in cycles without a valid
beat, and sets ``video_done`` from it. Release 1.2's station loaded those
bits on every free slot, release 1.3's gated station held the last beat, so
the two could close a bank at different cycles and write the SRAM
differently. The gate changed what a receiver reads, so the gate was
narrowed: each video station now clocks its TUSER and TLAST bits of the
output register on the free clock, as in release 1.2 (``FREE_MSBS`` of the
skid buffer), and only the 60 data bits behind the gate. In the top, slot 0
of a partition is fed by output slot 0 of the one before, so every station
of the partition keeps the two bits free. The miter meets such a register,
whole in release 1.2 and in two parts in release 1.3, part by part: the data
part equals its partner while ``out_valid`` is high, the TUSER and TLAST
part always. On that RTL the partition's proof against release 1.2's RTL,
unchanged, passes (run 038). The whole top's proof is not decided within
its time: the induction reaches its 1,800 s limit, and the bounded search
finds no difference through step 18 of 20 (run 039). In both releases the
writer's count also advanced in cycles without a beat: on a line whose bank
lacks one word, a cycle without a beat closes the bank, and the line's last
beat is then dropped. The proof shows only that both releases do the same.
Release 1.4 fixes the count (section Release 1.4).

``make equiv-release-fault`` plants a gate that opens a cycle late at a
line's start (C0's gate on ``out_valid`` instead of ``in_valid``) in release
1.3, after the partition's proof has passed, and requires the proof to find
the difference; it does (run 038). ``make equiv-release-open-gates`` holds each gate open in turn (run 038).
The chain, merge, blend and setup gates held open stay equivalent, so
mutants that only keep them open cannot be caught by any bench. The skid
buffer's two gates held open are found different, since a stalled output or
a full skid entry is then overwritten. Where the induction fails, a bounded
search from reset looks for a trace up to step 20; it runs on ABC's
``bmc3``, since the SMT engine stopped at step 9 of the skid-entry case at
its 1,800 s limit, where ``bmc3`` found the difference at step 10 in 190 s.

Bus plan
--------

Every bus is registered at both edges of each partition, so no path crosses
more than one channel. The measured slack of every bus at every partition
edge is given in the bus plan document, section Measured slack. The column
below gives the worst of them, setup at the slow corner and hold at the fast
corner (run 026).

============== =================================================== ===========================
Bus            Stations                                            Worst slack (ns)
============== =================================================== ===========================
Chain          chain source register (top), C0 and C3 of each      +6.960 setup, +0.218 hold
               partition, R0 at the east end
Video layer n  top skid buffer, then input and output skid buffer  +3.045 setup, +0.293 hold
               of each partition it crosses, slot n down to slot 0
Setup bus      setup engine register, setup station in and out     +7.381 setup, +0.269 hold
               of each partition
Ring           node 0, nodes 1 to 4 in the partitions, node 5      +33.810 setup, +0.287 hold
============== =================================================== ===========================

Layer n enters ``u_layer0`` at input slot n and moves down one slot in each
partition, so the far layer crosses three partitions as a feedthrough.

========== ======== ======== ======== ======== ======== ======== ========
Instance   in 0     in 1     in 2     in 3     out 0    out 1    out 2
========== ======== ======== ======== ======== ======== ======== ========
u_layer0   layer 0  layer 1  layer 2  layer 3  layer 1  layer 2  layer 3
u_layer1   layer 1  layer 2  layer 3  idle     layer 2  layer 3  idle
u_layer2   layer 2  layer 3  idle     idle     layer 3  idle     idle
u_layer3   layer 3  idle     idle     idle     idle     idle     idle
========== ======== ======== ======== ======== ======== ======== ========

The top ties input slot 3 of ``u_layer1`` to ``u_layer3`` to idle (valid 0,
data 0) and ``vid_out_tready`` of ``u_layer3`` to 1.

RTL freeze
----------

The RTL is frozen at commit 9f422eb, the last change to ``rtl/``. Both levels
were routed from it, passed their sign-off runs in both modes (runs 007 and
008), and meet flat timing in all four placed contexts (run 009). The
testbench covers at least 90 % of its lines and branches, which CI checks.

From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and its commit message must name that
reason. Every such change reruns both levels' layout and sign-off.

One change followed, at commit f90382a: the package widens the scan ports
from two chains to ten (``SCAN_CHAINS``), because a review of the hand-off
found one scan load of the top 14,419 cycles long (design review, row R23).
No functional logic changed. Both levels were rebuilt and signed off again
(run 018), and the routed netlists are proved equal to the RTL (run 015's
proofs, run again on them).

Release 1.2
-----------

Release 1.2 changed two things in the partition and nothing in the top:

=========================== ================ ================
Function                    Release 1.1      Release 1.2
=========================== ================ ================
Subsample selected where    Zl < inZ         Zl <= inZ
ID of ring nodes 1 to 4     0x0DCB1000       0x0DCB1001
=========================== ================ ================

The strict compare had two faults. A layer whose depth reaches the far plane
(Zl = 65535) never showed over the matte, whose depth is also 65535. Of two
coplanar layers the earlier engine stayed in front, where the processor's
order of layers puts the later engine in front. With Zl <= inZ a layer is
selected over a sample at its own depth, whether the matte or an earlier
layer gave that depth, so the later of two coplanar layers is in front. The
rule that K = 0 is never selected stays, because the line reader clears the
layer's coverage mask where K = 0, so a transparent pixel of a coplanar layer
still hides nothing. The rest of the merge and the blend is unchanged.

The partition's ring node carries the new ID so that software can tell the
dies apart. Nodes 0 and 5 are in the top and keep their IDs (interface
specification, section Register map).

Release 1.2 itself was a metal-only ECO of release 1.1's routed partition,
made with its spare cells, while the sources stayed at release 1.1 and the
change was held in two patches. From release 1.3 on, the change is part of
the sources: the RTL, the bench, the reference model and the case
generator carry it, and the full-layer revision is laid out from them.
Release 1.2 is rebuilt from its own commit (README, section Status).

The testbench's run ``equal_depth`` came with this change. It has coplanar layers
with keyed holes, layers at the far plane over the matte and over each
other, and layers whose edges leave a pixel with some subsamples at the
later layer's depth and others nearer or behind. It reads the ID of every
node at its start and again during the output of a line. The case generator
marks each output pixel whose value differs under release 1.1's rule, and
the testbench counts the marked pixels that it sees right. Runs
``equal_depth`` and ``matte`` must reach at least one such pixel, and fail
when they reach none.

Release 1.4
-----------

Release 1.4 changes two things in the partition and nothing in the top:

=========================== ====================== ======================
Function                    Release 1.3            Release 1.4
=========================== ====================== ======================
A word counts toward the    in every cycle in      only in a cycle in
bank's length/2 words       which the line's bank  which a beat is
(``count_after``)           has room (``write``)   written (``write_valid``)
ID of ring nodes 1 to 4     0x0DCB1001             0x0DCB1002
=========================== ====================== ======================

The writer of every release up to 1.3 computed ``count_after`` from
``write``, which is true on the line being written whenever the bank has
room, with or without a beat at slot 0. When the bank lacked exactly one
word and slot 0's stream had no beat for a cycle, ``count_after`` reached
length/2, ``video_done`` was set and the bank closed one word short. The
line's last beat then found the bank complete and was discarded. No status
bit was set, because ``short_line`` is flagged only while the bank has room
and ``long_line`` only once length/2 words are written. The line reader
takes the word count as the line's length, so the layer was transparent at
the line's last two pixels, where the layers behind it or the matte showed.
AXI4-Stream lets a source pause before any beat, so a transform engine can
cause this on any line. With ``count_after`` on ``write_valid`` a cycle
without a beat leaves the count alone. Nothing else in the writer changes:
the hold and ready rules, the stream's line tracking and every status event
are release 1.3's.

The partition's ring node carries the new ID so that software can tell a
die that drops beats from one that does not. Every layer ID below
0x0DCB1002 carries the fault (releases 1.0 to 1.3). Nodes 0 and 5 are in
the top, whose layout does not change, and keep their IDs.

Release 1.4 is a metal-only ECO of release 1.3's routed partition (commit
d9541b3), because the base layers are already made. Only Metal1 to Metal3
and Via1 and Via2 change, and no cell is added, removed, moved or resized.
The patch lines are in ``eco/patch.txt``:

============================ ==================================================
Change                       Patch
============================ ==================================================
Count only with a beat       ``spare8_or2_1`` ORs ``_00499_``, which is low
                             only while slot 0 holds a beat, into the first
                             input of the count select's OR gate ``_19005_``,
                             so the select reads a cycle without a beat as no
                             write. The write strobe and the ``written``
                             register's path stay as they are
ID bit 0 falls               input C1 of ``_11655_`` moves from the address
                             0x00 decode to ``net14282``, a copy of the
                             capture's low-active strobe
ID bit 1 rises               ``spare7_or2_1`` ORs the address 0x00 decode into
                             the next ``read_hold[1]``, and ``spare7_mux2_1``
                             takes that value at a capture
============================ ==================================================

The patch touches only nets that release 1.3 routes on Metal1 to Metal3,
since the ECO routes them again there. Three cells of the spare clusters
nearest the writer (cluster 8) and the ring node (cluster 7) are used, and
the equivalence checker proves the patched netlist equal to the patched RTL
(run 041).

The top's own layout does not change, and its four instances take the new
partition (run 041). The decap cannot change in a metal-only ECO, so the
partition's decap miss of release 1.3 carries over (section Decoupling).

As for release 1.2, the sources stay at the previous release. The RTL, the
bench, the reference model and the case generator are release 1.3's, and
release 1.4's change is held in patches (``eco/rtl-writer.patch``,
``eco/rtl-id.patch`` and ``eco/bench.patch``), which ``make eco-source``
applies to a copy under ``build/eco/src``. Each patch must apply exactly.
Release 2.0 takes the change into the sources (section 150 MHz speed grade).

The testbench's run ``pauses`` came with this change. It pauses the stream
before a line's last beat while the bank lacks one word, before other beats
of a line, and around a field's start, and it keeps every TLAST clear of the
port deadline. It fails on release 1.3's RTL, where the line's last two
pixels are transparent, and passes on the patched copy (run 040).

A proof checks that the change is narrow. Release 1.3's partition RTL runs
beside a copy that carries only the writer patch, from reset with
``scan_en`` at 0, and every output and SRAM pin is compared in every cycle,
unmasked (``make eco-narrow``). The proof assumes one thing, on release
1.3's writer alone::

   !(write && !write_valid && bank_open && count_after == header_words)

which excludes the cycles in which release 1.3 would close the bank from a
count without a beat. One invariant of release 1.3's writer is asserted and
proved with it (while the bank is open and not complete, fewer than
length/2 words are written), since the induction otherwise starts from
states that no run reaches. Under the assumption the two are equivalent
(88 s, run 040). Without the assumption the proof
finds the dropped beat (``make eco-narrow-unassumed``), and a wrong fix that
closes the bank two words short at a pause is found different under it
(``make eco-narrow-wrong-fix``, run 040).

150 MHz speed grade (release 2.0)
---------------------------------

Release 2.0 runs ``clk`` at 150 MHz (6.667 ns), so that one pixel per clock
covers a raster at 148.5 MHz (1080p50 and 1080p60). It is a full-layer
revision of both levels and carries release 1.4's function. The rest of this
specification holds for release 2.0 as written, and where a section above
gives a figure at 100 MHz, that figure is release 1.4's. Release 1.4 stays
the current release until release 2.0 is signed off, and every release is
rebuilt from its own commit (``make release-1.4-check`` for release 1.4,
against the checksums of its clean build in run 042).

=============================== ====================== ======================
Item                            Release 1.4            Release 2.0
=============================== ====================== ======================
``clk`` in mode func            10 ns                  6.667 ns
``ring_clk``, scan shift        40 ns                  40 ns
Top port budgets                5.0 ns west, 4.0 ns    the same
                                east, 18 ns ring
Partition port budgets          6.0 ns outside,        4.0 ns outside,
                                4.0 ns inside          2.667 ns inside
Accesses of one SRAM            any cycle              at most one in any two
                                                       consecutive cycles
SRAM read data taken at         the edge after the     the second edge after
                                read                   the read
Beats written by the writer     up to one a cycle      up to one in two cycles
Line reader prefetch            two words a bank       three words a bank
Latency, ``ref_sol`` to pixel   20 cycles              20 cycles
ID of ring nodes 1 to 4         0x0DCB1002             0x0DCB2000
Sign-off configurations         ``dcb_layer``,         ``dcb_layer_150``,
                                ``pekan_dcb``          ``pekan_dcb_150``
=============================== ====================== ======================

The sources carry release 1.4's function. The video writer counts a word
toward the bank's length only in a cycle in which it writes a beat, and the
RTL, the testbench, the reference model and the case generator hold the
change that release 1.4 held in patches, which release 1.4's own commit keeps
for its rebuild.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The ring clock and the scan shift stay at 40 ns, with the uncertainties and
derates of section Clocks, resets and modes. The testbench makes
``ring_clk`` a whole number of core periods, 4 by default, and the runs at
6.667 ns pass ``+ring_ratio=6``, which gives 40.0 ns. The case generator
places its ring frames and clock holds by the same ratio.

The top's port budgets stay in nanoseconds, because they are the engines'
and the output processor's own delays and wires, which do not shrink with
this block's clock. Less of the period is then left inside the block:

========== ======== ==================== ====================================
Edge       Outside  Inside, after 0.3 ns What the top does
                    of uncertainty
========== ======== ==================== ====================================
West       5.0 ns   1.367 ns             takes every input into a register
                                         next to its pin, and drives each
                                         ``layer<n>_tready`` from a register
East       4.0 ns   2.367 ns             drives every ``pix_`` output from a
                                         register next to its pin
Ring       18 ns    21.7 ns              nothing new
========== ======== ==================== ====================================

The partition's budget comes from its own inside delays. In release 1.4 the
deepest input path took 2.47 ns (``rst_n``; 2.30 ns for the video inputs) and
the deepest output path 1.94 ns (``vid_in_tready``), uncertainty and setup
included. An outside delay of 4.0 ns at the late edge leaves 2.667 ns inside
each partition, so a path from a register of one partition into the next
keeps 6.667 - 2 x 2.667 = 1.333 ns for the top's channel, of which release
1.4's takes at most 0.97 ns. The hold budget of 0.0 ns does not depend on the
period and stays.

Memories at 150 MHz
~~~~~~~~~~~~~~~~~~~

The SRAM's datasheet gives a clock-to-data-out of 7.35 ns at the slow corner
(section Timing Characteristics) and no cycle time, and its Liberty gives up
to 7.58 ns. Both exceed the 6.667 ns period, so every SRAM keeps this rule:

- An SRAM is accessed (``A_MEN`` high) in at most one of any two consecutive
  cycles, for reads and writes alike.
- ``A_DOUT`` is taken only at the second edge after the edge that reads, by
  registers next to the pins with no logic between.
- The SDC gives exactly these paths, from each SRAM's ``A_DOUT`` pins to
  their capture registers, a multicycle of 2 for setup and 1 for hold, with
  the reason beside the exception.

The read path then has two periods, 13.334 - 7.58 data - 0.38 derate - 0.3
uncertainty = 5.07 ns, less the capture register's setup time. In one period
it would be 1.59 ns short. An SRAM clocked about 1.8 ns ahead of its capture
registers could time a one-cycle read, but it would then be clocked every
cycle against an access of 7.35 ns, which the datasheet does not allow. The
SRAM clock's lead over the partition's registers (about 0.75 ns in release
1.4, section Clocking) is therefore not needed for reads, and is kept only as
far as the SRAM inputs' hold needs it.

A word holds two pixels, so one read every two cycles in each bank still
gives one pixel per clock. The units that access the SRAMs keep to the rule
as follows.

=============== ==============================================================
Unit            Accesses in release 2.0
=============== ==============================================================
Line reader     one video and one mask/depth word every two cycles from the
                read bank, with three words of each bank prefetched to cover
                the two-cycle read
Video writer    one word every two cycles. It writes at most one beat from
                slot 0 every two cycles, and slot 0's station holds the next
                beat in between. A beat that it discards is taken in one
                cycle
Edge walker     one mask/depth word every two cycles
=============== ==============================================================

The kit's simulation model sets ``A_DOUT`` at the edge of the access itself.
Between reads it keeps the last word read, and a write leaves it unchanged,
since the wrapper holds ``A_REN`` low while it writes (with ``A_REN`` high the
model would pass the written word to ``A_DOUT``). With that model an early
capture or two accesses on consecutive edges still give the right pixels.
Every simulation of the RTL, the netlists and the mutants therefore uses the
project's own model of the SRAM, with the kit macro's name and pins. From
the edge of an access until the next edge it drives the inverse of the held
word on ``A_DOUT``, which stands in for an unknown value in the two-state
simulator, and it corrupts the read data when the SRAM is accessed on two
consecutive edges. An assertion in the RTL checks the rule in every RTL run,
and the model checker proves it on the RTL. The testbench must catch a
mutant that takes ``A_DOUT`` one edge early and one that accesses an SRAM on
two consecutive edges.

Line budget
~~~~~~~~~~~

The minimum line period stays ``line_length`` + 256 cycles, 2176 cycles for
1920 pixels. A 1080p60 line at 148.5 MHz is 2200 pixel clocks, which is 2222
cycles of the 150 MHz ``clk``, and a 1080p50 line of 2640 pixel clocks is
2667 cycles.

The write side of line n + 1 can begin only when its header arrives, at most
200 cycles after the line start of line n. The writer then writes one
word every two cycles, 1,920 cycles for the 960 words of 1920 pixels, and the
line's last word must be written the port deadline D before the line's
``sol`` reaches C0 (interface specification, section 150 MHz speed grade).
The write side therefore needs about 200 + 1,920 + D, or about 2130 cycles,
of each line period. What is left is all the time that a source may lose to
pauses in a line:

============================== ======== ===============================
Line period                    Cycles   Pauses per line, about
============================== ======== ===============================
Minimum for 1920 pixels        2176     45 cycles
1080p60                        2222     90 cycles
1080p50                        2667     535 cycles
1080i at 100 MHz (release 1.4) 2963     1,800 cycles
============================== ======== ===============================

These figures are approximate. The exact bound follows from the case
generator's timing of the header and the deadline, and the interface
specification gives it (section 150 MHz speed grade). The write side fits
within one line period, so the two banks swap at each line start as in
release 1.4, and no other order of the banks is used.

Chain, latency and scan paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain keeps C0 to C3 in each partition and its five stages in the top,
and C1 stays one cycle for the depth compare, mask merge and sample select. A
fifth stage in the partition costs four cycles, one in each instance, and
brings the latency to the limit of 24 cycles. It is added only where a path
demands it, and the run record that adds it names the path. The register
next to the ``ref_sol`` pin is the reference register, and the ``pix_``
registers are R2, so the latency is 20 cycles on every line (table at the
head of this section). The sign-off configurations hold it to 24 cycles as
the goal ``bench_chain_latency_cycles``.

The scan chain's half-cycle path from one partition's lockup latch to the
next partition's first scan flop was release 1.4's worst flat path in mode
func (+1.553 ns, with 3.15 ns of delay). At 6.667 ns half a cycle is
3.333 ns, and the slack into ``u_layer1`` to ``u_layer3`` falls to about
-0.11 ns. The path carries data only in mode shift. In mode func it is
therefore a false path for setup through the partitions' ``clk`` chain scan
outputs, with the reason in the SDC, and it stays timed for hold in mode
func and in full in mode shift. The top's chains are stitched by location,
so the path from a lockup latch may end at a top flop between two
partitions as well as at the next partition's first scan flop, and the
exception names the latch's side. The equivalence proofs of both levels hold
``scan_en`` at 0 and show that the scan inputs change nothing in mode func.

Release 2.0 has 11 scan chains at each level, 2 on ``ring_clk`` and 9 on
``clk``. The top's pin registers, station entries and multiply-add stages
gave its eight ``clk`` chains of release 1.4 up to 2,035 flops each, over
the limit of 2,000, and nine hold at most about 1,810.

Timing closure
~~~~~~~~~~~~~~

Before any change to the RTL, release 1.4's routed netlists of both levels
are timed flat at 6.667 ns at the slow corner, and the failing paths are
sorted by class (run 043). The SRAM read is expected to lead, since it is
the worst register path at 100 MHz. Each class is fixed at its cause, in the
RTL, the constraints or the floorplan.

The flow's timing before routing reads more slack than sign-off, by up to
the setup margins of section Wire parasitics and repair margins. A trial
layout before RTL freeze therefore passes when its placed worst setup slack,
less the setup margin of its stage, is within 5 % of the period (-0.333 ns)
at both levels. The RTL is frozen when the first full pass gives routed setup
at sign-off within 5 % of the period at both levels and flat. The area goals
of both levels follow at RTL freeze from the frozen netlist.

Release 2.0's RTL was frozen after its first full pass (run 044). Its last
change is commit 6f067bf, in the top alone, with routed setup at sign-off
of +0.817 ns in the partition, +0.030 ns in the top and +0.537 ns flat
between registers (run 049). Its netlist gives a partition of 15,268 cells
(272,604 um2 of standard cells) with an outline of 1324.32 x 1980.72 um at
52 % start utilization, and a top of 16,290 cells (404,941 um2) on a die of
5931.84 x 2044.98 um.

Floorplan, decoupling and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's outline is derived as in section Partition outline, at 52 %
start utilization and 1.5 times as tall as wide, from each synthesis of
release 2.0's netlist. The die follows the
partitions, with channels of at most 40 um. The floorplan keeps release
1.4's data flow, with the SRAMs in the corners, the band and the spine.

At 52 % start utilization a partition's free rows hold about 2.85 nF of
decap (release 1.4 fills 99 % of them with 2.83 nF). The rule of section
Decoupling, C_d >= 13.29 C_sw - C_i with C_i = 327 pF, then allows a switched
capacitance of at most::

   C_sw <= (2.85 nF + 0.327 nF) / 13.29 = 239 pF

per cycle in the partition's pixel window, against 260.8 pF in release 1.4.
The cycle's length does not change the need, but the charge per cycle does,
so the partition must switch about 8 % less charge per pixel than release 1.4
while it runs faster. At 150 MHz and 1.2 V, 239 pF is 51.6 mW in the pixel
window with leakage left out, where release 1.4's charge would give
56.3 mW. The outline gives no more room, so the savings come from the
partition's logic. Each SRAM access costs about 100 pJ whatever is done. The
levers are:

- the half-rate memory side, whose address, write data and capture registers
  load every other cycle behind clock gates,
- clock gates on idle stations and feedthrough slots,
- fewer repair and hold buffers.

Power is held by goals in the sign-off configurations at release 1.4's
energy per pixel, 1.5 times its figures, set before the first layout:

================================================ ============= =============
Figure                                           Release 1.4   Goal at
                                                               150 MHz
================================================ ============= =============
Sign-off ``power_mw`` of the partition           26.80 mW      40.2 mW
Sign-off ``power_mw`` of the top                 117.77 mW     176.7 mW
Block power, each partition in its own instance  114.06 mW     171.1 mW
================================================ ============= =============

Each goal is a maximum.

The top's own logic has room for more decap than it needs. In run 044's
first pass it switched 90.6 pF in the pixel window at 6.667 ns (19.58 mW),
so it needs 13.29 x 90.6 - 484 = 720 pF, more than the 610 pF of release
1.4. Its target (``TOP_ROUTE_DECAP_TARGET_PF``) is 760 pF, about 5 % above
the need, as release 1.1's targets were.

The power and decap runs give their windows in cycles of ``clk``, not in
nanoseconds, so that they measure the same cycles of the workload at either
period. If the partition's decap still falls short after three well-founded
attempts, the miss stays listed with its best figure and what limits it.

IDs
~~~

Ring nodes 1 to 4 read 0x0DCB2000, which no earlier release reads. Node 0
keeps 0x0DCB0000 + S, from which software reads S, and node 5 keeps
0x0DCB5000, as in every release. Software tells the speed grade by nodes 1
to 4 (interface specification, section Register map).

Targets at 150 MHz
~~~~~~~~~~~~~~~~~~

Every target of this specification holds for release 2.0, with these figures
at 150 MHz:

=============================== ============================================
Target                          At 150 MHz
=============================== ============================================
Setup                           6.667 ns at the slow corner (1.08 V, 125 C)
                                with OCV, at both levels and flat
Hold                            slow and fast corners, at both levels and
                                flat
Mode shift                      setup and hold at 40 ns
Throughput                      ``bench_pixels_per_kcycle`` = 1000
Latency                         at most 24 cycles from ``ref_sol`` to the
                                first pixel
Decap                           at most 7 % droop at a pixel cycle of
                                6.667 ns, at both levels
Power                           the goals of section Floorplan, decoupling
                                and power
Skew                            at most 100 ps between the registers of any
                                two partitions
Scan chains                     at most 2,000 flops
Spare cells                     1 % to 2 % of each level's other cells
=============================== ============================================
