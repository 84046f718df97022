Pekan-DCB interface specification
=================================

This document gives what you can see at the ports and registers of the top
``pekan_dcb`` and of the partition ``dcb_layer``, fully enough to verify
from. Pixel values, coverage, depth and the resolve follow the Pekan-DCB
design specification, section Arithmetic, and the line sequencing follows
its section Raster and line sequencing. A width that follows
``SUBSAMPLES`` (S) is given as a formula with its value for the design's
S = 3. Every port is synchronous to ``clk`` unless the tables say otherwise.

Top ports
---------

======================== ===== ===== ====== ===========================================
Port                     Dir   Width Edge   Timing
======================== ===== ===== ====== ===========================================
``clk``                  in    1     south  10 ns in mode func (6.667 ns in release
                                                2.0), 40 ns in mode shift
``ring_clk``             in    1     south  40 ns, asynchronous to ``clk``
``rst_n``                in    1     south  asynchronous, active low, 20 ns to every flop
``ring_rst_n``           in    1     south  asynchronous, active low, 20 ns to every flop
``scan_en``              in    1     south  2.0 ns, 1 in mode shift
``test_mode``            in    1     south  2.0 ns, 1 in mode shift
``scan_in``              in    11    west   16 ns in mode shift (10 before
                                                release 2.0)
``scan_out``             out   11    east   16 ns in mode shift (10 before
                                                release 2.0)
``layer<n>_tdata``       in    64    west   5.0 ns, n = 0 to 3
``layer<n>_tvalid``      in    1     west   5.0 ns
``layer<n>_tuser``       in    1     west   5.0 ns
``layer<n>_tlast``       in    1     west   5.0 ns
``layer<n>_tready``      out   1     west   5.0 ns
``ref_sol``              in    1     west   5.0 ns
``ref_sof``              in    1     west   5.0 ns
``ref_field``            in    1     west   5.0 ns
``pix_tdata``            out   30    east   4.0 ns
``pix_tvalid``           out   1     east   4.0 ns
``pix_tuser``            out   1     east   4.0 ns
``pix_tlast``            out   1     east   4.0 ns
``ring_in_data``         in    8     west   18 ns on ``ring_clk``
``ring_in_frame``        in    1     west   18 ns on ``ring_clk``
``ring_out_data``        out   8     east   18 ns on ``ring_clk``
``ring_out_frame``       out   1     east   18 ns on ``ring_clk``
======================== ===== ===== ====== ===========================================

The timing column is the external input or output delay in mode func,
except for the scan ports. The reset bound applies in test mode, where the
raw port drives every flop's reset while the clocks run at 40 ns. Every port
is driven by an ``sg13g2_buf_2`` and loaded with 20 fF. Scan chains 0 and 1
hold the ``ring_clk`` flops, chains 2 to 10 the ``clk`` flops.

Partition ports
---------------

=========================== ===== ========== ====== ===========================================
Port                        Dir   Width      Edge   Use
=========================== ===== ========== ====== ===========================================
``clk``, ``ring_clk``       in    1          south  clocks
``rst_n``, ``ring_rst_n``   in    1          south  synchronized resets from the top
``scan_en``, ``test_mode``  in    1          south  test controls
``scan_in``                 in    11         west   scan chain inputs (10 before release 2.0)
``scan_out``                out   11         east   scan chain outputs, 0 in the RTL
``chain_in_data``           in    46S = 138  west   chain sample, ``[137:0]``
``chain_in_valid``          in    1          west   chain control
``chain_in_sof``            in    1          west   chain control
``chain_in_sol``            in    1          west   chain control
``chain_in_eol``            in    1          west   chain control
``chain_out_*``             out   as in      east   the same five ports, outgoing
``vid_in_tdata``            in    256        west   four input slots, slot j at ``[64*j +: 64]``
``vid_in_tvalid``           in    4          west   one bit per input slot
``vid_in_tuser``            in    4          west   one bit per input slot
``vid_in_tlast``            in    4          west   one bit per input slot
``vid_in_tag``              in    8          west   line-start tag, slot j at ``[2*j +: 2]``
``vid_in_tready``           out   4          west   one bit per input slot
``vid_out_tdata``           out   192        east   three output slots
``vid_out_tvalid``          out   3          east   one bit per output slot
``vid_out_tuser``           out   3          east   one bit per output slot
``vid_out_tlast``           out   3          east   one bit per output slot
``vid_out_tag``             out   6          east   line-start tag, slot j at ``[2*j +: 2]``
``vid_out_tready``          in    3          east   one bit per output slot
``setup_in_valid``          in    1          west   setup word valid
``setup_in_hop``            in    2          west   partitions still to pass
``setup_in_index``          in    6          west   word index
``setup_in_data``           in    32         west   word data
``setup_out_*``             out   as in      east   the same four ports, outgoing
``ring_in_data``            in    8          west   ``ring_clk``
``ring_in_frame``           in    1          west   ``ring_clk``
``ring_out_data``           out   8          east   ``ring_clk``
``ring_out_frame``          out   1          east   ``ring_clk``
=========================== ===== ========== ====== ===========================================

Each west port has its east partner at the same height. Input slot j > 0
passes to output slot j - 1, and slot 0 is the partition's own layer. Every
chain, video, setup, ring and scan port has an external delay of 6.0 ns at
the late edge, which leaves 4.0 ns inside the partition, and a minimum
delay of 0.0 ns for hold. The derivation of both is in the design
specification, section Budgets.

Video input
-----------

A layer stream is an AXI4-Stream of 64-bit beats. A beat transfers in a
cycle in which ``tvalid`` and ``tready`` are both 1. The source must hold
``tvalid`` and the beat until the transfer. ``tready`` is registered, and a
two-entry skid buffer stands at each station.

========== =============================================
Bits       Content
========== =============================================
[9:0]      Y of the even pixel
[19:10]    Cb of the even pixel
[29:20]    K of the even pixel
[39:30]    Y of the odd pixel
[49:40]    Cr of the odd pixel
[59:50]    K of the odd pixel
[63:60]    ignored
========== =============================================

A line of L pixels has L/2 beats. TLAST is 1 on the last beat of each line,
and TUSER is 1 on the first beat of line 0 of a field. The values are
straight fill and key. Layer n enters at ``layer<n>_`` and reaches input
slot 0 of ``u_layer<n>``.

Writer rules
~~~~~~~~~~~~

The writer of each partition holds the header of its write bank (enable,
line d, length, tag), a ``synced`` flag, the stream's line number and a
``waiting`` flag. ``waiting`` is set when a header of line 0 arrives and
cleared when a TUSER beat starts line 0. The bank is open from its header
until the banks swap. From a swap until the next header the writer keeps the
header of the line that the swap passed to the read bank, with its bank
closed.

The top counts the line starts that prepare line 0 (design specification,
section Raster and line sequencing), modulo 4, and this count is the
line-start tag. Every beat carries the count as it stands on the edge on
which ``layer<n>_`` takes it, and a line start counts from the edge that
samples its ``ref_sol``, so a beat taken on that edge already follows it.
Every header carries the count as it stands after the line start that
prepares it. A beat is early when its tag is one above the header's, modulo
4, which means that a line start after the header's own has prepared line 0
and the header of that line start has not yet arrived. A line start that
prepares another line, such as the field start of a field of two or more
lines, leaves the count, so a beat that follows only such line starts since
the header's own is not early. A beat that has waited at the head of slot 0
while a header arrived is never early. For the beat at the head of slot 0,
the first rule that applies decides.

==== ======================================== =================================================
Rule Condition                                Outcome
==== ======================================== =================================================
1    in reset, or no header since the reset   not accepted (``tready`` 0)
2    TUSER, d not 0                           not accepted until a header with line 0 arrives,
                                              also when the header is disabled.
                                              ``tuser_misplaced`` is set in every cycle of the
                                              wait but the one after a header arrives, while
                                              the header is enabled, unless the stream has
                                              finished line d (``synced``, not ``waiting``,
                                              stream line above d), so a STATUS_CLEAR during
                                              the wait does not keep it at 0
3    header disabled                          accepted and discarded, ``synced`` cleared
4    TUSER, d = 0, bank closed or complete,   not accepted until the next header opens a
     or the beat early                        fresh bank
4a   TUSER, d = 0, bank open                  starts line 0 with stream line 0, ``synced`` set
                                              and ``waiting`` cleared, written to word 0
5    not ``synced``, or ``waiting``           accepted and discarded, ``resync_discard`` set
6    stream line = d                          written to the next word while the bank is open,
                                              not complete and holds fewer than length/2 words.
                                              A beat that finds length/2 words written is
                                              discarded with ``long_line`` set. At TLAST the
                                              word count is the number of beats written,
                                              ``short_line`` is set if it is below length/2,
                                              and the stream line advances
7    stream line > d                          not accepted until the next header
8    stream line < d                          accepted and discarded through TLAST (late line),
                                              stream line + 1 at TLAST
==== ======================================== =================================================

The video of a bank is complete when TLAST of line d is accepted or
length/2 words are written, whichever comes first. A word counts only when
a beat is written, so a cycle without a beat at slot 0 never completes a
bank. Only the header word clears the bank's word count and flags. The other
words of a line only load the edge walker, so they leave the bank's state
alone whenever they arrive.
In normal operation slot 0 accepts the beats of line n + 1 only after the
header of line n + 1 has arrived, which happens after the ``sol`` of line n
reaches the partition's C0 and at most 200 cycles after the line start.
Where a beat meets the header in that window, the order is free. Until the
first header after a reset, ``tready`` of input slot 0 stays 0, while the
other slots pass beats as usual.

A TUSER beat whose tag is the header's is not early: the line start that
prepared the header is the last line-0 preparation that the beat follows,
as for a line 0 sent at or after its own field start in a field of two or
more lines. One whose tag is below the header's was taken before that line
start and is not early either. Rules 4 and 4a decide for both, so each waits
while the bank is closed or complete and otherwise starts line 0 in the open
bank, and a line 0 that misses its ``sol`` there is a late line (section
Conflicts and special cases, row Late line). Because the tag wraps, a beat
that queued behind the head of slot 0 through three line starts that prepare
line 0 without reaching it counts as early and waits for one more header.

Pauses
~~~~~~

A source may pause before any beat of a line, the last beat included, and
the layer is merged exactly as without the pause, provided the line's TLAST
still meets the port deadline (section Port deadline). A pause delays
TLAST, so a line whose TLAST was already on the deadline becomes late.

Dies whose ring nodes 1 to 4 read a layer ID below 0x0DCB1002 (releases 1.0
to 1.3, section Register map) count a word toward the bank's length also in
a cycle without a beat. On those dies, a cycle without a beat at slot 0
while the bank lacks exactly one word completes the bank one word short.
The line's last beat is then discarded with no status bit, the word count
is length/2 - 1, and the layer is transparent at the line's last two
pixels. The Pekan-DCB integration guide, section Dies of earlier releases,
gives what a source must do on those dies.

Port deadline
~~~~~~~~~~~~~

The port deadline D is 7 cycles. A TLAST beat that slot 0 of a partition
accepts on edge E is merged if the ``sol`` of its line is registered at the
partition's C0 on edge E + 7 or later. If ``sol`` is registered on edge
E + 6, the line is transparent and ``late_line`` is set. D assumes that the
beat passes straight through the input station. A beat that waited in the
station behind a held beat is written only when the hold releases, and the
deadline then counts from that edge. The masks of the line are complete
long before, at any line period that the raster reference allows.

A beat of layer n passes the top's input station, then the input and the
output station of each partition before ``u_layer<n>``. Where no station
holds it, it reaches slot 0 of ``u_layer<n>`` 1 + 2n edges after the top
port accepts it. The chain's ``sol`` is registered at C0 of ``u_layer<n>``
2 + 4n edges after the edge R that samples ``ref_sol`` (design
specification, section Pipeline and latency). A TLAST beat accepted at
``layer<n>_`` on edge T therefore merges its line if T + 1 + 2n + 7 is at
most R + 2 + 4n, which is on edge R - 6 + 2n or earlier.

======= ===================== ===================== ====================================
Layer   Port to slot 0        ``ref_sol`` to C0     TLAST accepted at ``layer<n>_``
======= ===================== ===================== ====================================
0       1 edge                2 edges               6 cycles before R or earlier
1       3 edges               6 edges               4 cycles before R or earlier
2       5 edges               10 edges              2 cycles before R or earlier
3       7 edges               14 edges              on R or earlier
======= ===================== ===================== ====================================

The testbench's run ``lines`` delivers TLAST on this deadline and one cycle
after it for layers 0 to 2. It checks that a line on the deadline is merged
and that a line one cycle late is transparent.

These figures hold up to release 1.4 at 100 MHz. In release 2.0 beats can
queue in the stations at the writer's rate, and the deadline counts as
section 150 MHz speed grade gives.

Raster reference
----------------

``ref_sol`` is a pulse of one cycle at the start of each line. ``ref_sof``
and ``ref_field`` are read only in a cycle with ``ref_sol``. ``ref_sof``
marks line 0 of a field and ``ref_field`` gives its parity (0 for the top
field). The period from ``ref_sol`` to ``ref_sol`` must be at least the line
length plus 256 cycles.

Output pixels
-------------

``pix_tvalid`` is 1 for each output pixel, and the pixels of a line come in
consecutive cycles. ``pix_tdata`` holds Y in [9:0], C in [19:10] and K in
[29:20], shaped. C is Cb at even x and Cr at odd x. ``pix_tuser`` is 1 with
the first pixel of line 0 of a field and ``pix_tlast`` with the last pixel
of every line. Both are 0 in every cycle without a pixel. There is no
backpressure. The latency from ``ref_sol`` to
the first pixel of its line is given in the design specification, section
Pipeline and latency.

Sample chain
------------

Between partitions the chain carries one pixel in each cycle with
``chain_*_valid`` at 1 and never stalls. ``chain_*_data`` is 46S bits
wide (``[137:0]`` for S = 3), and subsample s occupies
``chain_*_data[46*s +: 46]``, with Y in [9:0], C in [19:10], K in [29:20]
and Z in [45:30] of the slice. ``chain_*_sol`` and ``chain_*_eol`` mark the
first and the last pixel of every line, and ``chain_*_sof`` the first pixel
of line 0 of a field. A partition delays the chain by exactly four cycles.

Setup bus
---------

A word transfers in each cycle with ``setup_*_valid`` at 1. A partition
takes the words with hop 0 and passes the others east with the hop count
reduced by one, through one register stage at each edge. The top sends the
words of layer n with hop n. For each line and layer the words come in the
order of this table, and the header is always the last. A line of one layer
is 4S + 7 words, which is 19 words for S = 3.

=============== ========================================================================
Index           Data
=============== ========================================================================
0x00 + 8e + s   intercept ``I(e, s)`` for edge e = 0 to 3 and subsample s = 0 to S - 1 (0 to 2)
0x20 + e        step ``8 * a_e``
0x24            ``zline = zc + zy * yf``
0x25            ``zx``
0x26            header, see below
=============== ========================================================================

======= =============================================
Bits    Header field
======= =============================================
[31]    layer enable
[30]    parity of the prepared field
[29:28] line-start tag, the top's count of line starts that prepare line 0,
        modulo 4
[26:16] field line number l (0 to 2047)
[11:0]  line length in pixels
======= =============================================

Data defined only with a valid
------------------------------

Each data output below is defined only in a cycle in which its valid is 1. A
receiver must not read it in any other cycle: from release 1.3 the registers
behind it load only on a beat, so it holds its last beat, or its power-up
value before the first one, where release 1.2 passed on whatever came (on the
chain, the matte that the chain source sends with valid at 0 in blanking).
This is a change of release 1.3 for the first four, and the line-start tag
behaves so from its start in release 2.0. The video stations' TUSER and
TLAST are not among them: inside the partition the video writer reads the
head beat's TUSER and TLAST also in cycles without a beat, and in the top
slot 0 of a partition is fed by output slot 0 of the one before, so every
video station loads those two bits on every free slot, as in release 1.2,
and ``vid_out_tuser`` and ``vid_out_tlast`` behave as they did.

============================================== ===================== ===============
Data                                           Valid                 Since
============================================== ===================== ===============
``pix_tdata``                                  ``pix_tvalid``        release 1.3
``chain_out_data`` (each partition)            ``chain_out_valid``   release 1.3
``vid_out_tdata`` of slot j (each partition)   ``vid_out_tvalid[j]`` release 1.3
``vid_out_tag`` of slot j (each partition)     ``vid_out_tvalid[j]`` release 2.0
``setup_out_hop``, ``setup_out_index``,        ``setup_out_valid``   release 1.3
``setup_out_data`` (each partition)
============================================== ===================== ===============

``pix_tuser`` and ``pix_tlast`` stay 0 in every cycle without a pixel
(section Output pixels), and every valid, ready, start and end flag, the
ring and the scan outputs are defined in every cycle, as before. The
equivalence of release 1.3 with release 1.2 is proved on these terms: each
data output above is masked with its valid in both designs (design
specification, section Power).

Register ring
-------------

The ring runs on ``ring_clk`` through six nodes, west to east: node 0 in the
top's west region, nodes 1 to 4 in ``u_layer0`` to ``u_layer3``, and node 5
in the east region. Each node adds one cycle, so a byte leaves
``ring_out_`` 6 ``ring_clk`` cycles after it enters ``ring_in_``.

A frame is exactly 6 consecutive bytes with ``ring_*_frame`` at 1. Frames
may follow each other without a gap, because each node counts bytes modulo 6
while the frame bit is 1 and restarts when it is 0.

====== ================================================================
Byte   Content
====== ================================================================
0      [7] write, [6] done, [5:3] 0, [2:0] hop
1      register address
2 to 5 data, least significant byte first
====== ================================================================

A node that sees byte 0 with done at 0 executes the frame if hop is 0, and
forwards it with done set to 1. Otherwise it forwards the frame with the hop
count reduced by one. A frame with done at 1 passes unchanged. A frame with
hop 6 or 7 passes every node and leaves with hop 0 or 1 and done at 0.

A read replaces bytes 2 to 5 with the register value as it was when the node
held byte 1. A write takes effect after byte 5, and a frame cut short
writes nothing. Unknown addresses read 0 and ignore writes.

Register map
------------

Node 0, the top's west node:

======== ============== ============ ==================================================================
Address  Name           Access       Fields
======== ============== ============ ==================================================================
0x00     ID             RO           0x0DCB0000 + S, which reads 0x0DCB0003
0x01     COMMIT         W, R         write [0] = 1 requests a commit, read [0] = commit pending
0x02     STATUS         RO           [0] commit pending, [1] ``parity_error``, [2] ``ref_overrun``,
                                     [15:8] refused write count, saturating at 255
0x03     STATUS_CLEAR   W, reads 0   [1] and [2] clear those sticky bits, [8] clears the refused count
0x04     RASTER         RW shadow    [11:0] line length (even, 2 to 2048, [0] ignored),
                                     [26:16] line count (1 to 2047), [31] interlace
0x05     MATTE_YK       RW shadow    [9:0] Y, [25:16] K
0x06     MATTE_C        RW shadow    [9:0] Cb, [25:16] Cr
0x07     SCRATCH        RW           no function, for ring tests
0x10+    LAYER n        RW shadow    16 registers per layer at 0x10 + 16n + i, n = 0 to 3
======== ============== ============ ==================================================================

Layer registers, offset i from 0x10 + 16n:

========== ===================== =================================
Offset i   Name                  Content
========== ===================== =================================
0          CONTROL               [0] enable
1 + 3e     EDGE<e>_A             a of edge e = 0 to 3, signed
2 + 3e     EDGE<e>_B             b of edge e, signed
3 + 3e     EDGE<e>_C             c of edge e, signed
13         ZC                    zc, signed
14         ZX                    zx, signed
15         ZY                    zy, signed
========== ===================== =================================

Nodes 1 to 4, one in each partition:

======== ============== ========== ===============================================
Address  Name           Access     Fields
======== ============== ========== ===============================================
0x00     ID             RO         layer ID of the release, see the table below
0x02     STATUS         RO         [0] ``late_line``, [1] ``short_line``,
                                   [2] ``long_line``, [3] ``tuser_misplaced``,
                                   [4] ``resync_discard``
0x03     STATUS_CLEAR   W, reads 0 [4:0] clear the matching sticky bits
0x07     SCRATCH        RW         no function, for ring tests
======== ============== ========== ===============================================

============ ============ ==================================================
Layer ID     Releases     Function
============ ============ ==================================================
0x0DCB1000   1.0, 1.1     selects Zl < inZ, drops a line's last beat at a
                          pause (section Pauses)
0x0DCB1001   1.2, 1.3     selects Zl <= inZ, drops a line's last beat at a
                          pause
0x0DCB1002   1.4          selects Zl <= inZ, counts a word only with a beat
0x0DCB2000   2.0          release 1.4's function at 150 MHz (section 150 MHz
                          speed grade)
============ ============ ==================================================

Node 5, the top's east node, has ID (0x00, RO, 0x0DCB5000) and SCRATCH
(0x07, RW). The IDs of nodes 0 and 5 are the same in every release.
Software tells the releases apart, and the speed grade, by the ID of nodes 1
to 4.

Shadow registers store only the fields in the tables above. A read returns
those fields as last written and 0 in every other bit, RASTER bit 0
included, so CONTROL reads back only its enable bit. The shadows hold no
value until written after power-up, because they have no reset. The sticky bits of
STATUS belong to the ``clk`` domain and are read through a synchronizer.
A read of STATUS at least 8 ``ring_clk`` cycles after a STATUS_CLEAR shows
the cleared bits at 0, unless their condition has occurred again since.

150 MHz speed grade (release 2.0)
---------------------------------

Release 2.0 runs ``clk`` at 6.667 ns (150 MHz) in mode func, for a raster at
148.5 MHz (1080p50 and 1080p60). The ring clock and the scan shift stay at
40 ns, and the ports, their widths and the port budgets in the table of
section Top ports stay as they are, in nanoseconds. The top takes every west
input into a register next to its pin, and drives ``layer<n>_tready`` and
every ``pix_`` output from registers. Every rule of this document holds for
release 2.0 except those that this section gives.

Inside each partition an SRAM is accessed in at most one of any two
consecutive cycles, and its read data are taken at the second edge after the
read (design specification, section 150 MHz speed grade). At the ports this
shows only as the writer's rate below. The line period from ``ref_sol`` to
``ref_sol`` must still be at least the line length plus 256 cycles, 2176
cycles for 1920 pixels, and a 1080p60 line at 148.5 MHz is 2222 cycles of
``clk``. Ring nodes 1 to 4 read the layer ID 0x0DCB2000 (section Register
map).

========================================= ============== ==============
Figure                                    Release 1.4    Release 2.0
========================================= ============== ==============
Port deadline D                           7 cycles       9 cycles
Edges from ``layer<n>_`` to the writer    1 + 2n         3 + 2n
``u_layer<n>``, L(n)
Edges from ``ref_sol`` to C0 of           2 + 4n         2 + 4n
``u_layer<n>``, C(n)
========================================= ============== ==============

In release 2.0, D and L(n) count to the edge that registers the writer's take
of TLAST, one edge after slot 0 of ``u_layer<n>`` holds it. Counted to slot 0,
as release 1.4 counts them, D is 10 cycles and L(n) is 2 + 2n.

The latency from ``ref_sol`` to the first pixel stays at most 24 cycles, and
the design specification gives its count (section 150 MHz speed grade).

Video rate
~~~~~~~~~~

The video writer of each partition writes at most one beat from slot 0 every
two cycles, and slot 0's station holds the next beat in between. A word holds
two pixels, so this rate is one pixel per clock. A beat that the writer
discards (rules 3, 5 and 8, and beats past length/2) is taken in one cycle.
The writer rests for one cycle after every beat that it writes, every TLAST
and every header, so a discarded stream passes at up to one beat a cycle. A
source that offers beats faster than the writer takes them fills the
stations between its port and slot 0, and ``layer<n>_tready`` then falls
until the writer has taken a beat. No beat is lost, and the sustained rate
at ``layer<n>_`` of a stream that is written is one beat every two cycles.

Port deadline at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The deadline counts at the writer. A TLAST beat that the writer of
``u_layer<n>`` takes at slot 0 on edge E is merged if the ``sol`` of its line
is registered at C0 of ``u_layer<n>`` on edge E + D or later. If ``sol`` is
registered on edge E + D - 1, the line is transparent and ``late_line`` is
set.

At the port the deadline depends on the whole line, because the writer needs
two cycles for each beat that it writes. Take a line of b beats for
``u_layer<n>``. The port takes its first beat on edge F, when the header of
the line is already in (section Writer rules), and the source keeps at least
the writer's rate, which a faster source does through the beats that queue in
the stations. The writer then takes TLAST no later than edge::

   W = F + L(n) + 2 (b - 1) + P

where P is the total length of the line's pauses (a pause that queued beats
cover costs less, so P is a safe bound). With R the edge that samples the
``ref_sol`` at which the line is due, the line is merged if::

   W + D <= R + C(n)

The table above gives D, L(n) and C(n). Because W grows by two cycles for
every beat, the last beats of a line still need two cycles each at the
writer, and a TLAST that the port takes early is of no use while beats ahead
of it wait in the stations.

Pauses at 150 MHz
~~~~~~~~~~~~~~~~~

The header of a line reaches the partition at most 200 cycles after the line
start that prepares it, which comes one line period before the line is due.
Take R0 as the edge that samples the ``ref_sol`` of that line start, and a
line period of T cycles, so that R = R0 + T. A source whose first beat the
port takes on edge R0 + 200, where the header is in at any rate, has its
line merged if the line's pauses stay within::

   P <= T - 200 + C(n) - D - L(n) - 2 (b - 1)

The bound is tightest for layer 0, because C(n) grows faster than L(n). For
1920 pixels (b = 960) it is T - 2128 + 2n cycles, summed over the line:

============================== ======== =============================
Line period                    Cycles   Pauses per line, layer 0
============================== ======== =============================
Minimum for 1920 pixels        2176     48
1080p60                        2222     94
============================== ======== =============================

A source that starts a line earlier, once its header is in, gains the cycles
by which it starts earlier. A pause before the line's first beat, between
its beats or before its last beat leaves the layer as it would be without
the pause (section Pauses) while the line meets the deadline above.

Conflicts and special cases
---------------------------

The table gives the outcome wherever two requests meet on one register,
bank or stream, and the order wherever it is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write during a pending commit
     - A write to a shadow register or to COMMIT is refused and adds one to the
       refused count. The frame leaves with done at 1. Writes to other
       registers and every read are executed.
   * - Commit that straddles ``ref_sof``
     - The set is taken at a line-0 preparation, which starts at the chain
       start of the last line of a field, or at an early ``ref_sof`` (row
       Early ``ref_sof``). A commit whose COMMIT frame node 0 takes at least
       2 ``ring_clk`` cycles before the ``ref_sol`` of that line start is
       taken there, one that node 0 takes after that ``ref_sol`` is taken a
       field later, and in between the order is free. Every field runs with
       one whole set. Pending stays 1 until the set is taken. Shadow writes
       without a commit never change the running field.
   * - Full write bank
     - The writer holds ``tready`` at 0 (rule 7, or rule 2 for a TUSER beat)
       until the next header, which arrives within 200 cycles after the next
       chain line start. No beat is lost.
   * - Early TUSER for line 0
     - A TUSER beat is held while the bank is closed or already holds a
       complete line, or while the header of the line-0 preparation that it
       follows has not arrived (rule 4), and is taken when the next line-0
       header opens a fresh bank. A source that sends the next field's first
       line early, or every line of a one-line field at any time after the
       line start that prepares it, therefore loses nothing. A beat that
       follows only line starts that prepare other lines since its header's
       own is not early, so a line 0 sent at or after its own field start,
       while its bank is open, starts there (rule 4a), as a late line if it
       misses its ``sol``. A line whose TUSER beat meets a disabled header is
       discarded (rule 3), so after a commit that enables a layer, its first
       line can be transparent.
   * - Ring access during a ``clk`` reset
     - Frames pass and execute as usual. STATUS of node 0 shows pending as
       before and its sticky bits at 0, and STATUS of nodes 1 to 4 reads 0. A
       commit written during the reset stays pending and is taken at the first
       line start after the reset. A STATUS_CLEAR has no effect beyond the
       reset.
   * - Ring reset during a pending commit
     - The request is cleared. If the setup engine has not yet taken the set,
       the commit is cancelled and the active set is unchanged. If it has, the
       whole set stays taken, the chain source's part included. Which of the
       two happens is free. Pending can read 1 for a few ``ring_clk`` cycles
       after the reset while the acknowledge falls. Wait until it reads 0, then
       write and commit a whole set.
   * - Late line
     - At its ``sol`` the line is merged as transparent, the banks do not swap
       and ``late_line`` is set. When the next header arrives, the rest of the
       late stream is discarded through TLAST (rule 8) and the bank takes the
       next line. This holds for line 0 too, whose TUSER beat starts the
       stream in its open bank (rule 4a) if the writer takes it before the
       header of line 1 arrives; one that comes only after that header waits
       for the next line-0 header (rule 2). If the late line is the last of
       its field, the next header is of line 0, and the rest of the stream is
       discarded up to the next TUSER with ``resync_discard`` set (rule 5).
       Video and masks always belong to one line.
   * - Early TLAST
     - The word count is the number of beats written and ``short_line`` is set.
       Pixels from word count times 2 on are merged as transparent.
   * - Pause before a line's last beat
     - The bank waits for the beat, and the line is merged in full if its
       TLAST meets the port deadline. Releases 1.0 to 1.3 completed the bank
       one word short when slot 0 had no beat while it lacked one word, and
       showed the line's last two pixels transparent with no status bit
       (section Pauses).
   * - Long line
     - Beats past length/2 are discarded through TLAST and ``long_line`` is
       set. The line itself is merged normally.
   * - Misplaced TUSER
     - The beat waits until a header with line 0 arrives and
       ``tuser_misplaced`` is set. The lines that come due meanwhile are
       transparent with ``late_line``. Line 0 of the next field is merged. A
       TUSER beat that follows the completed line d, as from a source that
       runs ahead at the end of a field, waits in the same way but sets no
       status bit.
   * - Stream resumes mid-field after a ``clk`` reset
     - ``layer<n>_tready`` is 0 during the reset. After it, the stations
       between the port and slot 0 of ``u_layer<n>`` take beats until they are
       full, and slot 0 takes none until the first header. Until a commit is
       taken every layer is disabled and all beats are discarded.
       Then beats before the first accepted TUSER are discarded with
       ``resync_discard``. Until the first ``ref_sof``, every line start
       prepares line 0 again, and each new header of line 0 clears the write
       bank, so a line 0 delivered before the last of these line starts is
       lost. Lines of the first field after the commit can therefore be
       transparent. From the next field start on every line is merged.
   * - ``ref_sol`` during an active line
     - It is ignored with its ``ref_sof`` and ``ref_field``, and
       ``ref_overrun`` is set. The current line completes and the ignored pulse
       is not a line start.
   * - Early ``ref_sof``
     - The line counter becomes 0 and the chain source loads its part of the
       active set. Line 0 is transparent in every enabled partition, with
       ``late_line``, because its bank holds another line. Without a pending
       commit, the setup engine prepares line 1 at this line start, and a
       stream that restarts its field with TUSER waits by rule 2 for the next
       line-0 preparation, so its lines stay transparent for the rest of this
       field. A pending commit is taken at this line start, and every line
       start up to the next ``ref_sof`` prepares line 0 of the new set. The
       field then shows the old set's matte, transparent with ``late_line``,
       and the new set runs from the next ``ref_sof``. Each of these headers
       clears the write bank, so a line 0 delivered before the last of these
       line starts is lost.
   * - Parity mismatch
     - ``parity_error`` is set. Line 0 of the field is merged as it was
       prepared, for the other parity. Lines from 1 on and the next field use
       the sampled ``ref_field``. The first interlaced field after a ``clk``
       reset prepares line 0 for the bottom field, so a raster that starts on
       the top field sets ``parity_error`` once.
   * - Two layers at one depth
     - Where a later engine's layer lies at the depth of a chain subsample,
       whether the matte (65535) or an earlier layer set that depth, the
       later layer is selected and blends over the subsample by its key. A
       layer pixel with K = 0 is never selected. Release 1.1 kept the
       subsample, so the earlier layer or the matte stayed in front.
   * - Status clear and status set meet
     - Whether the bit reads 1 or 0 afterwards is free. A STATUS_CLEAR less
       than 8 ``ring_clk`` cycles before ``ring_rst_n`` falls may have no
       effect.
   * - Access just after a reset
     - A reset ends for the logic 3 cycles of its clock after the port is
       released. Hold ``ring_in_frame`` at 0 on the first 4 ``ring_clk``
       edges after ``ring_rst_n`` rises, and do not continue a frame that
       ``ring_rst_n`` cut, so that the first frame starts on the fifth edge or
       later. A frame bit of 1 on those edges can make the nodes count the
       frames that follow it from a wrong byte. A ``ref_sol`` within 4 ``clk``
       cycles after ``rst_n`` rises can be lost. Video ports show the end of a
       reset by ``tready``. With ``test_mode`` at 1 the port drives the
       reset of every flop directly, so the reset ends when the port rises,
       and a ring frame or a ``ref_sol`` on the next edge of its clock is
       taken. A pulse shorter than a clock period while the clocks are
       stopped is a full reset there.
