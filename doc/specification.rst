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
four SRAMs, so the design holds 16.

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
``SCAN_CHAINS`` 2       scan chains (M) at each level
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
layer depth Zl is strictly less than inZ. A selected subsample becomes::

    outY = clamp(Ys + floor(((inY - 64)  * inv(K) + 512) / 1024), 0, 1023)
    outC = clamp(Cs + floor(((inC - 512) * inv(K) + 512) / 1024), 0, 1023)
    outK = clamp(K  + floor(( inK        * inv(K) + 512) / 1024), 0, 1023)
    outZ = Zl

For every 10-bit input the sums already lie between 0 and 1023, so the
clamps never act. They stay as a guard, and a coverage point or a mutant on
them cannot be told apart from the unclamped form.

Other subsamples pass unchanged. A layer pixel with K = 0 is never selected,
so it cannot hide a layer behind it. Because a selected subsample takes the
layer's depth, a translucent layer that lies behind an earlier partition's
sample is lost. Results for keys between 0 and 1023 therefore depend on the
order of the engines, which is the order of the partitions.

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
is L + 1, or 0 when L + 1 reaches ``line_count``. Until the first
``ref_sof`` after a reset, L counts as ``line_count - 1``, so P is 0.

============================ =======================================
Prepared line                Parity in the header
============================ =======================================
P = 0, interlaced            inverse of ``field_now``
P = 0, progressive           0
P > 0                        ``field_now``
============================ =======================================

``field_now`` is ``ref_field`` as sampled at the last ``ref_sof``, and 0
after a reset. At each ``ref_sof`` in interlaced mode, ``ref_field`` is
compared with the parity of the most recent line-0 preparation, and a
difference sets the sticky ``parity_error``. The next field realigns by
itself, since each preparation derives its parity from the sampled field.

A ``ref_sol`` that arrives while the chain source still emits a line is
ignored together with the ``ref_sof`` and ``ref_field`` that come with it,
and sets the sticky ``ref_overrun``. The line period, from ``ref_sol`` to
``ref_sol``, must be at least ``line_length + 256`` cycles, because the setup
engine needs up to 200 cycles after each line start. A 1080-line raster at
74.25 MHz has 2200 pixel clocks per line, which is 2963 core cycles, well
above the 2176 that a 1920-pixel line needs.

Partition units
---------------

================== ==========================================================
Unit               Function
================== ==========================================================
Video stations     four input slots and three output slots, each a two-entry
                   skid buffer with a registered ``tready``
Video writer       writes the slot 0 stream into the video write bank, one
                   64-bit beat per word, and checks TUSER, TLAST and length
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
length), a video word count and flags for complete video and complete
depth. When the header word of a line arrives, it becomes the write bank's
header, and the walker starts to walk that line. Depth is complete after
``length/2`` words. The writer's rules for each beat are given in the
interface specification, section Video input.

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
Input stations      one skid buffer per layer bus at the west edge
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
and the header last, which is 4S + 7 words, or 19 at S = 3. A word for
layer n leaves the top with hop count n.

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
inputs need up to 1.05 ns of hold at the slow corner.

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
preparation of line 0, the setup engine copies the whole shadow set, the
chain source's part included, into the active set and raises
``commit_ack``. The acknowledge crosses back through ``dcb_sync``, the ring
side then clears ``commit_req``, and the ``clk`` side drops
``commit_ack`` when it sees the request low. The commit is pending while
``commit_req`` or the synchronized acknowledge is 1. Shadow and COMMIT
writes are refused while a commit is pending, so the shadows are stable
while they are copied and the copy is a qualified crossing.

The line-0 preparation starts at the chain line start of the last line of a
field, so the new set prepares line 0, and the chain source loads its part
at the ``ref_sof`` that follows. Every line of a field therefore uses one
set. The sticky status bits cross to the ring side bit by bit through
``dcb_sync``. A status clear crosses as a held mask with a toggle through
``dcb_sync``.

Clocks, resets and modes
------------------------

======== ============ ============ ==================================
Clock    Mode func    Mode shift   Relation
======== ============ ============ ==================================
clk      10 ns        40 ns
ring_clk 40 ns        40 ns        asynchronous to clk in mode func
======== ============ ============ ==================================

The setup uncertainty is 0.3 ns and the hold uncertainty 0.05 ns in both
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
chain. Chain 0 holds the ``ring_clk`` flops and chain 1 the ``clk`` flops.
Each chain crosses the partitions west to east, from ``scan_in[m]`` to
``scan_out[m]``, and ends in a lockup latch at each partition's
``scan_out``. The top therefore has two chains. In the RTL ``scan_out`` is
tied to 0.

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

The latency is 20 cycles, which leaves 4 cycles of the 24. A partition has
exactly four stages, C0 at its west pins, C1 for the merge in one cycle, C2
for the blend and C3 at its east pins. Its stage count may not grow, because
four partitions multiply each added stage.

Throughput is one pixel per clock over each line, because the chain never
stalls and each partition reads its layer from a bank that was filled during
the previous line.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

One SRAM measures 784.48 x 336.46 um, or 0.264 mm2, so the four take
1.056 mm2. The partition's cells take about 0.35 mm2 for the estimate of
16,000 cells. At 52 % start utilization, counted as cells and SRAMs over the
outline, the partition needs (0.35 + 1.056) / 0.52 = 2.70 mm2. At a height
of 1.5 times the width this gives 1342 x 2014 um, so the outline is
1340 x 2010 um (2.693 mm2, 52.2 %).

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

S was set to 3, the nearest. Because its count lies below the estimate, the
outline derived above stands.

The SRAMs are rotated by 90 degrees into the four corners, so each stands
336.46 um wide and 784.48 um tall with its pin edge facing a central spine.
The video pair is in the north, the mask/depth pair in the south.

=============== =================================== ==========
Region          Derivation                          Size
=============== =================================== ==========
Spine           1340 - 2 x 336.46                   667 um wide, about 650 um inside the keep-outs
Middle band     2010 - 2 x 784.48                   441 um tall, about 400 um inside the keep-outs
=============== =================================== ==========

The middle band runs from the west edge to the east edge and carries the
chain, the feedthrough slots, the setup bus and the ring. All west and east
pins lie in it, each west pin level with its east partner, so the wires
across a channel are straight. The merge and blend are placed where the band
crosses the spine. ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
``scan_en`` and ``test_mode`` enter on the south edge.

================ ======================================= ================
Edge             Pins                                    Count
================ ======================================= ================
West             chain 46S + 4 = 142, video 272,         46S + 328 = 466
                 setup 41, ring 9, scan 2
East             chain 46S + 4 = 142, video 204,         46S + 260 = 398
                 setup 41, ring 9, scan 2
================ ======================================= ================

The horizontal layers Metal3 and Metal5 have a track pitch of 0.48 um, so
each offers about 833 tracks across the 400 um band. The 466 west pins take
less than a third of the 1666 tracks of the two layers.

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, and
the supply pins are on TopMetal1. The SRAMs' Metal4 supply pins run east to
west once rotated, so TopMetal1 straps cross them with stacked vias. An
SRAM's ``VDD!`` stripes cover only the 38.8 um next to its pin edge, so the
macro grid places at least two straps of each supply across each SRAM's
supply shapes, found by a query of the placed pins rather than by a regular
pitch. If that grid cannot reach the SRAMs, the fallback is unrotated SRAMs
in facing pairs.

Die
~~~

============================= ============================================= ========
Direction                     Derivation                                    Size
============================= ============================================= ========
West to east                  200 west region + 4 x 1340 partitions +       5950 um
                              5 x 40 channels + 100 east region +
                              2 x 45 edge margin
South to north                40 south channel + 2010 + 2 x 30 margin       2110 um
============================= ============================================= ========

The west region holds the setup engine, the chain source, the input stations
and the west ring node. The east region holds the resolve and the east ring
node. A channel of 40 um separates each partition from its neighbours and
from the two regions. The south channel carries the clock trunks, the resets
and ``scan_en`` to each partition's south pins. Every partition is placed in
orientation R0.

The top routes signals up to TopMetal1. TopMetal2 carries the top's supply
east to west over the whole die and joins the partitions' TopMetal1 pins. In
the top's own areas (regions, channels and the south channel) vertical Metal4
or TopMetal1 straps join the Metal1 rails to TopMetal2, because the rails and
TopMetal2 both run east to west. The block is fed at the TopMetal2 strap ends
on the west and east die edges.

Clocking
~~~~~~~~

The top clock tree starts at ``clk`` on the south edge and runs along the
south channel. It balances the partitions' registers, not their clock pins,
using the insertion delay that each partition's timing views carry. The
registers of any two partitions, and the top's boundary registers, are
clocked within 100 ps of each other at every corner. Inside a partition the
SRAM clock pins are fed from an earlier point of the tree than the
surrounding registers, by about 0.5 ns. This helps both the read path and
the hold at the SRAM inputs.

Budgets
-------

============================== ============================================================
Item                           Budget and derivation
============================== ============================================================
Partition ports, late edge     6.0 ns outside, 4.0 ns inside. A path between partitions has
                               4.0 ns in each and 2.0 ns for the channel, the 0.1 ns skew
                               between partitions and the 0.3 ns uncertainty (10 - 4.0 = 6.0)
Partition ports, hold          minimum outside delay of the neighbour's fast clock-to-output
                               less 0.1 ns skew, so each partition pads its own inputs
SRAM read path, slow corner    10 - 7.5 data - 0.4 derate - 0.3 uncertainty = 1.8 ns, about
                               1.5 ns after the capture register's setup time
Skew between partitions        100 ps between registers at every corner
Static IR drop                 3 % per rail in all. The drops of the two levels add, so
                               the partition and the top hold 1.5 % each
Cells                          16,000 per partition and 12,000 in the top (estimates).
                               The first synthesis gave 15,336 per partition at S = 3
============================== ============================================================

The top's own port budgets are listed in the interface specification,
section Top ports.

Bus plan
--------

Every bus is registered at both edges of each partition, so no path crosses
more than one channel. The slack of each station is measured on the routed
design, and this table will carry it then. No slack has been measured yet.

============== =================================================== ===========================
Bus            Stations                                            Slack
============== =================================================== ===========================
Chain          chain source register (top), C0 and C3 of each      planned, from the routed design
               partition, R0 at the east end
Video layer n  top skid buffer, then input and output skid buffer  planned, from the routed design
               of each partition it crosses, slot n down to slot 0
Setup bus      setup engine register, setup station in and out     planned, from the routed design
               of each partition
Ring           node 0, nodes 1 to 4 in the partitions, node 5      planned, from the routed design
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
