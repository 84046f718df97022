036: release 1.3's revision, its power measures and its closure
================================================================

The measures that the power analysis (run 035, specification section Power)
asked for were laid out one at a time on the baseline's settings, and judged
by sign-off's power of ``u_layer0`` on the workload (``--only power``, the
same configuration and window as the release runs):

=========================================== ============ ========= ==============
Layout                                      u_layer0     Change    Tree buffers
                                                                   (clk, leaves)
=========================================== ============ ========= ==============
Baseline (run 034)                          30.43 mW               842, 683
M1 to M3: gates on stations, chain, setup   26.91 mW     -3.52     1,016, 786
and M4: leaf clusters over 120 um           26.23 mW     -0.68     736, 552
leaf clusters over 200 um instead           26.42 mW     +0.19     590, 458
=========================================== ============ ========= ==============

The gates add 20 clock gates to the partition's 22, and their gated
branches first took 174 more tree buffers, with leaves of fewer than four
sinks under the 60 um cluster bound. Clusters of up to 8 sinks over 120 um
take out 280 buffers; over 200 um the leaf wires grow and the power rises
again, so 120 um was kept. Synthesis gives 13,964 cells, 1,765 fewer than the
baseline, since a gated register needs no hold multiplexer.

The top's four input stations were gated too at first. The top's tree then
put the gated boundary registers 107 ps apart from the others at the fast
corner, over the 100 ps window of ``make top-balance``; a narrower ECO window
(60 ps) made it worse (125 ps). The top's stations keep a free clock
(``GATED = 0``), which row A5 now records as not taken.

With the margins of run 034, the decap derived from a pixel cycle (3,080 pF
set, 2,850 pF placed, specification section Decoupling), the top's clock
balance mended (a partition's driver pair stepped from 2.871 to 2.759 ns past
its window, and ring_clk reached 104 ps at the typical corner; the ECO may
now put a trim buffer ahead of such a partition) and the scan stitch mended
(a chain part ended on ``u_core_reset.u_sync.meta``, a reset synchronizer's
first stage, which sign-off's crossings check failed), both levels were
signed off in full with ``--record``::

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dcb_layer: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pekan_dcb: 31 passed; not applicable: frozen, rebuilt, record

=============================== ============ ============ ============ ============
Figure (sign-off)               Partition    Top          Baseline     Release 1.2
=============================== ============ ============ ============ ============
Setup WNS, slow                 +1.657 ns    +1.682 ns    +1.763,      +1.434,
                                                          +2.116       +1.657
Hold WNS, fast                  +0.086 ns    +0.119 ns    +0.092,      +0.111,
                                                          +0.072       +0.096
power_mw (goal 30.09, 130.88)   26.28 mW     115.39 mW    30.43,       30.09,
                                                          132.09       130.89
workload_ns (goal 172,471)      172,471      172,471      172,471      172,471
Static IR drop                  0.043 %      0.261 %      0.044,       0.045,
                                                          0.301        0.298
Synthesized, placed cells       13,964,      14,417,      15,729,      15,001,
                                18,673       23,641       20,869       20,356
Lines, branches covered         100, 97.2 %  99.8, 98.1 % as 1.2       100, 97.1 %
Mutants caught, all, control    96.7, 90 %   96.7, 95 %                100, 90 %
=============================== ============ ============ ============ ============

The block
---------

``make power-instances`` on the revision, each partition in its own
instance, in mW:

=================== ============ ========= ========= ========
Run                 Release 1.2  Baseline  Revision  Saving
=================== ============ ========= ========= ========
Top, own logic      10.540       10.359    10.292    -0.067
u_layer0            30.070       30.412    26.282    -4.130
u_layer1            30.294       30.632    25.894    -4.738
u_layer2            30.073       30.424    25.042    -5.382
u_layer3            29.922       30.282    24.214    -6.068
Block               130.899      132.108   111.724   -20.384
=================== ============ ========= ========= ========

``make block-power``::

   block_power: 111.724 mW is 85.4 % of release 1.2's 130.899 mW (bound 90 %)
   block_power: pass

By group, the block's registers go from 48.98 to 34.22 mW, the clock tree
from 25.68 to 20.53 mW, the clock gates from 0.69 to 0.90 mW, hold and repair
buffers from 3.31 to 2.83 mW; the SRAMs stay at 48.10 mW. By unit over the
four partitions, the video stations go from 21.13 to 7.48 mW (from 5.38 to
2.97 mW in ``u_layer0``, which uses all its slots, and from 5.18 to 0.76 mW
in ``u_layer3``, which uses one), the four chain stages from 19.88 to 17.23
mW (they carry a pixel in two cycles of three), and the setup station from
1.91 to 0.14 mW.

======================================= ========== ========== ==========
Cells and tree                          Release    Baseline   Revision
                                        1.2
======================================= ========== ========== ==========
Partition clk tree buffers, gates       891, 22    843, 22    737, 42
Partition clk levels, mean              7.26       7.36       7.99
Partition clk wire, pin capacitance     9.67,      9.19,      10.32,
                                        12.79 pF   12.78 pF   12.93 pF
Partition ring_clk tree buffers         42         38         29
Top clk tree buffers, gates             915, 80    989, 69    975, 67
Top ring_clk tree buffers, gates        1,520, 806 1,725, 707 1,728, 712
Hold buffers, partition and top         587, 607   582, 231   324, 1,093
======================================= ========== ========== ==========

The partition's hold buffers fall with the gated registers; the top's rise
with the route's hold margin (0.07 to 0.095 ns, run 034) and take 0.37 mW.
Five drawn mutants survive. At the partition: number 6, a bit of a skid
entry of output slot 1 stuck at 1, which the bench never fills with that bit
low; number 95 (control), the writer's ``!header_enable`` stuck at 1; and
number 108 (control), the reader's ``!header_load`` stuck at 1, which also
survived in the baseline's draw. At the top: number 5, C3's ``out_sol``
without its reset, and number 100 (control), a case match of the setup
engine stuck at 1. The bench is locked, so no run was added for them; they
are listed open.

Equivalence with release 1.2
----------------------------

The equivalence checker, with registers free and mode reset, found no relation
between the releases' registers (undecided after 488 s of a 1,200 s budget,
or a difference from a pairing by names with no trace), so the proof of the
gated RTL against release 1.2's runs in Yosys and SBY (``make
equiv-release-layer``): both releases side by side from reset with
``scan_en`` at 0, each data output shown only with its valid, the SRAMs
compared at their pins, and the gated registers held equal to their partners
while their valid is high. On the partition it finds a difference::

   trace: box pin box:u_layer.u_banks.u_vbuf0.u_sram:A_MEN parts at step 8: release 1.2 0x1, release 1.3 0x0
   release-equiv: FAIL dcb_layer_masked must be equivalent

The video writer's ``count_after`` follows ``write``, which reads the head
beat's TUSER and TLAST in cycles without a valid beat, and sets
``video_done`` from it; the gated station holds the last beat there where
release 1.2 passed the input through. With the writer counting only a taken
beat (a proposed patch, applied in the proof only) the proof still finds the
write pins parting at step 8, the other way round, so a second cause remains.
The trace's stimulus drops a slot's TVALID before its transfer, so it was not
decided whether a source that keeps the bus's rules reaches either. The
locked bench passes on release 1.3. The late-gate fault rests on the fixed
writer and so does not run to its verdict, and the top's proof was not
decided within its 30-minute time. These are open items of release 1.3.
Run 037 applies the writer's fix to both releases instead: release 1.2's
writer reads the head beat outside the valid too, so the fix on one side
alone parts them the other way. The partition's proof then passes and the
late-gate fault is found different.
