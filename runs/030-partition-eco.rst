030: metal-only ECO of the partition, and sign-off of release 1.2
=================================================================

Release 1.2's function (run 029) goes into release 1.1's routed partition
by a metal-only ECO with its spare cells. The top's own layout does not
change, and its four instances take the new partition.

The patch
---------

No tool computes a functional patch, so it was found by reading release
1.1's routed netlist. The compare ``layer_z < inZ`` of each subsample
went into a chain of AOI gates. Its least significant stage, ``~Zl0 & Z0``,
is the first product of one ``a22oi_1`` gate per subsample (``_19286_``,
``_19327_`` and ``_19359_``), whose second product is the stage of bit 1.
``Zl <= inZ`` differs from ``Zl < inZ`` only there, where the stage must read
``~Zl0 | Z0``. One spare ``or2_1`` per subsample computes it from the
existing ``~Zl0`` net (``_07291_``) and ``Z0``, and drives both inputs of the
AOI gate's first product. The select register and the depth multiplexer both
take the compare from these gates, so no second copy needed a change. Bit 0
of the ring node's read data at address 0x00 comes from ``nand3_1``
``_12662_``. Its input B becomes ``and2(_00661_, _00717_)``, where
``_00717_`` is low exactly while the node captures address 0x00, as the
ID's other set bits use it. The four lines of pins are in ``eco/patch.txt``.

============== ============= ==================== =================
Spare          Cluster       Takes the place of   Distance to gate
============== ============= ==================== =================
spare8_or2_1   8 (band)      stage 0 of select 0  90 um
spare9_or2_1   9 (band)      stage 0 of select 1  172 um
spare13_or2_1  13 (band)     stage 0 of select 2  182 um
spare7_and2_1  7 (band)      ID bit 0, ring node  68 um
============== ============= ==================== =================

The equivalence checker proves the patched netlist equal to the patched RTL
itself, with ``scan_en`` held at 0 and from reset (``checks-equiv-eco``,
12 s), and finds release 1.1's routed netlist different from it
(``checks-equiv-eco-fault``, 32 s), at exactly the three select registers
and ``read_hold[0]``. Sign-off's rtl check, which leaves some compare points
to random cycles, passes too.

The ECO stage
-------------

``make eco-layer`` starts from release 1.1's partition, built by its own
targets, and first checks ``9_final.odb`` and ``9_final.def`` against the
SHA-256 in ``eco/start.sha256``, taken from run 027's clean build of release
1.1. A copy of the DEF with one byte changed stops it
(``make eco-start-selftest``)::

   start: build/eco/selftest/9_final.def differs from release 1.1's build/layer/9_final.def
   start: 1 of 4 files differ from eco/start.sha256, so the ECO does not start

The netlist edit (odb) moves 19 pins and makes four nets, and clears
``dont_touch`` on the four used spares only (508 held cells and nets before,
504 after). The layout notes' generic ECO round would not serve: its
``remove_fillers`` takes every core spacer cell, which includes
``sg13g2_decap_8`` and so all 73,966 decap cells, and a plain detailed route
moves neighbours and clock trunks. The stage therefore reads the patched DEF
in a scratch session, makes every other net (20,399, with 344,543 shapes)
special with its shapes as special wires, removes the old wires of the 14
nets whose pins change, routes only those on Metal1 to Metal3, and splices
their wires into the patched database. The first route left one Metal1
spacing fault at the inputs of ``_19286_``. A bottom layer of Metal2 lost
all pin access (DRT-0073), so the route keeps its vias inside the Metal1
pins, which routed clean. No filler is removed and nothing is placed or
filled. The stage took 92 s on four threads.

The same stage writes the ECO's netlist, GDS and timing views (one session
a corner) and its LEF, which is checked byte for byte against release 1.1's
and is equal, so the top's layout, whose stamps hash the partition's views,
is not rebuilt. ``make eco-top`` checks the top's ``final.odb`` and
``final.def`` against their SHA-256 and merges the top's GDS with the ECO
partition's. Every check of the stage was seen to fail on a bad input
(``make eco-selftest``): bad patch lines, a short and an open, a changed
LEF, a moved cell, a Metal4 change, a spare freed by mistake and a held
layer that changes.

Before and after
----------------

From ``build/eco/layer/reports/eco.rpt`` and the sign-off runs:

================================== ================= ====================
Figure                             Release 1.1 (026) Release 1.2 (030)
================================== ================= ====================
Patch gates                        n/a               4 (3 ``or2_1``, 1 ``and2_1``)
Cells added, removed, moved,       n/a               0, 0, 0, 0
resized
Decap, filler, tie, clock buffers  73,966, 14,798,   the same
                                   576, 933
Nets rerouted                      n/a               14, 616 um before,
                                                     2,170 um after
                                                     (+1,553 um)
Masks changed                      n/a               Metal1, Via1, Metal2,
                                                     Via2, Metal3
Spares used, free                  0, 220            4, 216
Select paths, slow setup, fast     +3.490, +0.463 ns +3.490, +0.463 ns
hold
Paths through the patch gates,     none              +3.116, +0.990 ns
slow setup, fast hold
Ring read path, slow setup, fast   +29.078, +0.209   +29.077, +0.209 ns
hold                               ns
Partition setup WNS, slow          +1.434 ns         +1.434 ns
Partition hold WNS, fast and slow  +0.111, +0.334 ns +0.111, +0.334 ns
Partition IR drop, power           0.045 %, 30.09 mW 0.045 %, 30.09 mW
Top setup, hold fast and slow      +1.657, +0.096,   +1.657, +0.096,
                                   +0.330 ns         +0.330 ns
Flat func setup, hold slow and     +1.579, +0.285,   +1.579, +0.285,
fast                               +0.059 ns         +0.058 ns
Flat shift setup                   +2.782 ns         +2.792 ns
Skew between partitions' means     49 ps slow, 52    50 ps slow, 52 ps
                                   ps fast           fast
================================== ================= ====================

The path slacks of the compare and the ring node are the flow's own timing
on the extracted wires, before and after; the rest are sign-off's and the
flat check's. The select registers' worst path does not pass through the
new gates, so its slack is unchanged. The rerouted nets are
``_07291_`` (30 to 462 um, since it now reaches three clusters), the three
``Z0`` nets, the three new compare nets (95 to 239 um), ``_00661_``,
``_00717_``, the new ID net and the four freed tie nets, which got shorter.
By shape count, Metal1 lost 9, Via1 gained 5, Metal2 103, Via2 60 and
Metal3 68, and Via3 to TopMetal1 are equal. An XOR of the partition's GDS
before and after finds only Metal1, Via1, Metal2, Via2 and Metal3 changed,
and the merged top GDS differs in the same five layers, at four times the
partition's counts.

Sign-off
--------

Both levels have an ECO configuration with the locked limits, a
``[frozen]`` table against release 1.1 and goals set before the ECO was run
(``signoff/dcb_layer_eco.toml``, ``signoff/pekan_dcb_eco.toml``), run with
``--record``::

   PASS  frozen       13 of 13 items passed, 96 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS dcb_layer_eco: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen       4 of 4 items passed, 93 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pekan_dcb_eco: 32 passed; not applicable: rebuilt, record

The partition's frozen check holds base layers, placement, clock tree, pins,
pin order, outline, ports and the layers Via3, Metal4, Via4, Metal5, TopVia1
and TopMetal1, each with 0 changes, and its goals hold cells added, removed,
moved and resized at 0 and ``nets_rerouted`` at 14 of at most 14. The
partition's run took 17 min 45 s and the top's 20 min 13 s, on eight
threads each, one after the other.

The top's frozen check could not take release 1.1's DEF as its start,
because the top's final DEF is that DEF byte for byte and sign-off refuses
a start equal to the final layout ("frozen.start is the final layout
itself"). Its start is therefore release 1.1's final netlist of the top,
and it holds ports, netlist, clock tree and logic (0 changes each) with
cells added, removed and resized at 0. Placement, pins, outline and every
layer of the top are held by the SHA-256 of its database and DEF in
``make eco-top``, which is stricter.

Checks across the levels (``make checks ECO=1``, 9 min 36 s with the
hand-off): scan shift of both levels (10 chains, up to 354 and 1,805 flops)
and the scan path check pass on the ECO netlist with the chains of release
1.1, and both fail on their bad inputs. The flat timing of all four placed
contexts meets setup and hold in both modes at both corners. The floorplan
check's spare rule, now reading ``eco/patch.txt``, passes on the ECO layout
with 220 spares (4 used, 216 free, 1.10 % of the other 20,070 cells), the
farthest row point at 198.7 um from a cluster with free cells, and fails when
``spare13_or2_1`` is left off the list::

   check_floorplan: FAIL spares: 22 clusters of 10 cells, 220 spares (3 used, 217 free) ...
       spare spare13_or2_1 drives eco_select2_lsb, and spare13_or2_1 is not listed as used

The flow against sign-off (``make correlate ECO=1``) gives the same margins
as run 026. The hand-off folder (``make handoff ECO=1``) holds the ECO
partition's views and GDS and both ECO sign-off runs, and its check passes
8 of 8 sessions within 1.82 ps. The integration guide's tables and the bus
plan's slack were written again from this run. The picture
``runs/pictures/dcb_layer_eco.png`` shows the ECO partition with
``_07291_`` drawn over it (``make eco-picture``).

Not run or open: the top's layout is not checked by sign-off's frozen check
beyond its netlist (above). The ECO's timing views differ from release 1.1's
in their table templates and values; the top's timing reads them and the
flat check reads the netlists and parasitics in full. The three repair
margins that run 026 found larger than their settings are measured the same
here (partition CTS hold 0.147 ns, global route setup 0.341 ns and hold
0.093 ns); the ECO stage runs no repair, so they stay as listed.
