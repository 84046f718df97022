041: metal-only ECO of release 1.3's partition, and closure of release 1.4
==========================================================================

Release 1.4's function (run 040) goes into release 1.3's routed partition by
a metal-only ECO with its spare cells. The top's own layout does not change,
and its four instances take the new partition.

The start
---------

A clean checkout of d9541b3 with an empty build folder and HOME (run 039)
gave the release's databases, and their SHA-256 (the GDS as a layout) are
in ``releases/release-1.3.sums``: the final partition's database, DEF and
netlist, its LEF and three timing views, its GDS, and the top's final
database, DEF, netlist and GDS. ``make release-1.3-check`` checks out d9541b3
in a folder of its own, builds those files with that commit's own targets
and compares them; here it passed, 12 of 12 files equal, in 2 min 39 s. The
ECO stage checks its start against the same list and stops on a copy of the
DEF with one byte changed (``make eco-start-selftest``)::

   start: build/eco/selftest/9_final.def differs from release 1.3's build/layer/9_final.def

The patch
---------

No tool computes a functional patch, so it was found by reading release
1.3's routed netlist. ``count_after`` is selected by ``_08029_``, the
output of or2 ``_19005_`` of ``_08028_`` and ``_00542_``, low while the
writer writes; every bit's multiplexer and the ``video_done`` compare read
it. ``_00499_`` is a nand2 of slot 0's valid and a term that is high
whenever the writer writes, and the write strobe is nor2(``_00499_``,
``_08029_``). A spare OR of ``_08028_`` and ``_00499_`` into ``_19005_``
makes the select high in every cycle without a beat, so ``count_after``
follows ``write_valid``; the strobe and the ``written`` register's path are
unchanged. For the ID, bit 0 at address 0x00 came from input C1 of the
a221oi ``_11655_`` (the decode ``_00678_``), which moves to ``net14282``, a
copy of the capture's low-active strobe; bit 1 takes a spare OR of the next
``read_hold[1]`` value and the decode, chosen by a spare mux at a capture.
The 13 lines of pins are in ``eco/patch.txt``:

============== ============= ================================= =================
Spare          Cluster       Takes the place of                Domain
============== ============= ================================= =================
spare8_or2_1   8             count select, missing beat        ``clk``
spare7_or2_1   7             ID bit 1 at address 0x00          ``ring_clk``
spare7_mux2_1  7             ID bit 1 at a capture             ``ring_clk``
============== ============= ================================= =================

Two earlier patches were tried and dropped. The first took cluster 4's
AND and OR gates for bit 1; the route left two shorts between its output and
a held clock wire on Metal2 over the OR gate's input pin. The second moved
five loads of ``_08029_`` to the inverted strobe ``_08031_`` and used
``_10952_`` and ``net13350``; it routed clean, but three of those nets had
Metal4 segments, which the route on Metal1 to Metal3 took away, and the mask
comparison failed on Via3 (7 polygons) and Metal4 (11). The patch kept
touches only nets that release 1.3 routes on Metal1 to Metal3.

The equivalence checker proves the ECO netlist equal to the patched RTL, a
full proof with ``scan_en`` at 0 from reset (``checks-equiv-eco``, 45 s),
and finds release 1.3's netlist different from it (``checks-equiv-eco-fault``,
31 s). Run ``pauses`` passes on the ECO netlist (``make
eco-bench-fixed-netlist``).

The ECO stage
-------------

``make eco-layer`` is release 1.2's stage: the netlist edit clears
``dont_touch`` on the three used spares only (508 held cells and nets
before, 505 after), a scratch session holds every other net (19,118 nets,
333,214 shapes) as special wiring, routes the 11 changed nets on Metal1 to
Metal3 with their vias inside the Metal1 pins and no antenna repair, and
the wires are spliced into the patched database. No filler is removed and
nothing is placed or filled. The stage took 1 min 21 s on four threads. Its
LEF equals release 1.3's byte for byte, so the top's layout is not rebuilt;
``make eco-top`` checks the top's ``final.odb`` and ``final.def`` against
the list and merges the top's GDS with the ECO partition's. Every check of
the stage failed on its bad input (``make eco-selftest``).

Before and after
----------------

From ``build/eco/layer/reports/eco.rpt`` and the sign-off runs:

===================================== ================= ====================
Figure                                Release 1.3 (039) Release 1.4 (041)
===================================== ================= ====================
Patch gates                           n/a               3 (2 ``or2_1``,
                                                        1 ``mux2_1``), 2
                                                        moved pins
Cells added, removed, moved, resized  n/a               0, 0, 0, 0
Decap, filler, tie, clock buffers     81,609, 8,021,    the same
                                      575, 768
Nets rerouted                         n/a               11, 254 um before,
                                                        1,444 um after
                                                        (+1,190 um)
Masks changed                         n/a               Metal1, Via1, Metal2,
                                                        Via2, Metal3
Spares used, free                     0, 220            3, 217
``video_done`` path, slow setup,      +3.865, +0.287 ns +2.724, +0.287 ns
fast hold
Count select paths, slow setup, fast  +2.986, +0.673 ns +1.698, +0.701 ns
hold
Ring read path, slow setup, fast hold +29.477, +0.260   +28.414, +0.269 ns
                                      ns
Partition setup WNS, slow             +1.529 ns         +1.529 ns
Partition hold WNS, fast and slow     +0.089, +0.347 ns +0.089, +0.347 ns
Partition shift setup                 +8.867 ns         +8.867 ns
Partition IR drop, power              0.059 %, 26.80 mW 0.059 %, 26.80 mW
Top setup, hold fast and slow         +1.540, +0.126,   +1.540, +0.126,
                                      +0.372 ns         +0.372 ns
Top IR drop, power                    0.266 %,          0.266 %,
                                      117.77 mW         117.77 mW
===================================== ================= ====================

The path slacks of the changed paths are the flow's own timing on the
extracted wires; the worst path through the new OR gate ends at a sticky
status bit. The rerouted nets are ``_08028_`` (3 to 155 um) and ``_00499_``
(56 to 196 um), which now reach cluster 8, the new select net
``eco_count_select`` (153 um), ``_00678_``, ``_00691_`` and ``net14282``,
which now reach cluster 7, the two new ID nets, and the three freed tie
nets, which got shorter. By shape count Metal1 lost 21, Via1 gained 26 and
lost 20, Metal2 gained 133 and lost 51, Via2 gained 71 and lost 25, Metal3
gained 74 and lost 22, and Via3 to TopMetal1 are equal. An XOR of the
partition's GDS before and after finds only Metal1, Via1, Metal2, Via2 and
Metal3 changed; the merged top GDS differs in the same five layers (2,916
Metal2 polygons, four times the partition's 729) and in no other of its 40.

Sign-off
--------

Both levels have an ECO configuration with the locked limits, a
``[frozen]`` table against release 1.3 and goals set before the ECO was run
(``signoff/dcb_layer_eco.toml``, ``signoff/pekan_dcb_eco.toml``). The
partition ran with ``--record`` (26 min 23 s on five threads, beside the
top's run)::

   PASS  frozen       13 of 13 items passed, 119 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1518 s
   SIGNOFF PASS dcb_layer_eco: 31 passed; not applicable: rebuilt, levels, record

The top ran with ``--record`` beside it (seven threads). Every check passed
but levels, which read the partition's first run; that run had failed only
its record check, for want of a row. With the partition's recorded run in
place, the top's full run passed (22 min 9 s on eight threads)::

   PASS  frozen       4 of 4 items passed, 109 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pekan_dcb_eco: 33 passed; not applicable: rebuilt

The partition's frozen check holds base layers, placement, clock tree, pins,
pin order, outline, ports and the layers Via3, Metal4, Via4, Metal5, TopVia1
and TopMetal1, each with 0 changes, and its goals hold cells added, removed,
moved and resized at 0 and ``nets_rerouted`` at 11 of at most 11. The fault
check plants the patch with release 1.3's count, which run ``pauses``
catches. Every sign-off figure but the synthesized cells (14,025 for the
patched RTL, 14,004 for release 1.3's) equals release 1.3's.

The stricter antenna deck
-------------------------

``make antenna-strict`` writes a run-time copy of the kit's antenna deck in
which a diode protects a gate only in the ratios of the layers that already
join the two (the diode flag is evaluated after each layer's connection,
not once with all of them), and runs it on the merged top GDS
(``build/eco/top/pekan_dcb.gds``, 163.1 million polygons) on one thread. It
ran in 32 min 37 s and reported no item in any of its 31 categories. The
report reader fails on a made-up report with one item (``make
antenna-report-selftest``). The deck was not run on a GDS with a known
antenna fault.

Closure
-------

``make checks ECO=1`` reads the ECO partition, release 1.3's top and both
levels' ECO sign-off runs, and writes to ``build/eco/checks``. It ran in
7 min 26 s, beside the top's sign-off run.

Flat timing of both netlists with their extracted parasitics in all four
placed contexts::

   flat: func slow setup worst slack 1.553 ns between registers, 1.553 ns with ports, total negative 0.000 ns
   flat: func slow hold worst slack 0.361 ns between registers, 0.361 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.107 ns between registers, 0.107 ns with ports, total negative 0.000 ns
   flat: shift slow setup worst slack 3.993 ns between registers, 2.854 ns with ports, total negative 0.000 ns

The shift setup with ports moved from +2.858 to +2.854 ns; every other
figure equals release 1.3's. The skew between the means of the partitions'
and the top's register arrivals on ``clk`` is 23 ps (slow) and 13 ps
(fast), as before, and the check's fault (a slowed link into ``u_layer2``)
still fails it. The scan shift simulations pass on the ECO partition (10
chains, 2,985 reset pins held) and on the whole top (10 chains of up to
1,805 flops, 17,335 reset pins held), the scan path check passes at both
levels with the 22 spare flops holding ``scan_en`` low, and both checks fail
on their bad inputs. The chains are release 1.3's (``build/layer/scan``).
The top's two-step equivalence proof and its faults pass as in release 1.3,
and the ECO proofs of the section The patch ran again (10 s and 29 s).

The floorplan check holds the ECO partition to the scan, routing layer and
spare cell rules with the patch's spares listed as used (``make
layer-eco-chain-check``)::

   check_floorplan: cluster 7 gave spare7_mux2_1, spare7_or2_1, 8 of its 10 spares free
   check_floorplan: cluster 8 gave spare8_or2_1, 9 of its 10 spares free
   check_floorplan: PASS spares: 22 clusters of 10 cells, 220 spares (3 used, 217 free) are 1.17 % of the other 18788 cells (wanted 1 to 2 %), the farthest row point at 199.5 um from a cluster (limit 232.1 um at a 300 um pitch), free spares with inputs tied and outputs open

With ``spare7_or2_1`` left off the list it fails, naming the cell (``make
layer-eco-chain-selftest``).

The block's power on the workload, each partition measured in its own
instance on the ECO netlist and the patched copy's workload (``make
power-instances block-power ECO=1``, 6 min 3 s)::

   top            10.608       10.540
   u_layer0       26.799       30.070
   u_layer1       26.414       30.294
   u_layer2       25.528       30.073
   u_layer3       24.715       29.922
   block         114.064      130.899   mW
   block_power: 114.064 mW is 87.1 % of release 1.2's 130.899 mW (bound 90 %)

Release 1.3 measured 114.062 mW. The clock trees (``make clock-tree
ECO=1``) report the same buffers, gates and sinks as release 1.3's. The
decap check at a pixel cycle fails as in release 1.3, the listed miss::

   decap: dcb_layer needs 3138 pF with C_i 327 pF; setting 3080 pF, placed 2833 pF, droop 7.62 % (limit 7 %)
   decap: FAIL dcb_layer placed 2833 pF is short of the 3138 pF that a pixel cycle needs
   decap: pekan_dcb needs 568 pF with C_i 484 pF; setting 610 pF, placed 610 pF, droop 6.75 % (limit 7 %)

The bus plan's slack table was written again from this run's flat timing.
The ring bus into each partition lost 0.37 to 0.42 ns of setup, since the
ring's address now also passes the spare OR and mux into ``read_hold[1]``,
and keeps +33.96 ns or more of its 40 ns; every other row moved by 4 ps or
less.

``make handoff ECO=1`` wrote the hand-off folder of release 1.4 (44 files:
the ECO partition with its views, parasitics and netlist, the top's
database and LEF of release 1.3 with timing views written again on the ECO
partition's, the merged GDS and the patch), and its check timed both levels
from the folder alone within 1.41 ps of sign-off::

   handoff-check: dcb_layer func slow: setup +1.5306 ns (sign-off +1.5294, 1.21 ps apart), hold +0.3463 ns (sign-off +0.3474, 1.10 ps apart): ok
   handoff-check: 8 passed, 0 failed

The integration guide's tables were generated again from that folder; the
spare table now lists the cells used in clusters 7 and 8. ``make correlate
ECO=1`` asks the same repair margins as release 1.3 within 5 ps (partition
placement setup 0.715, hold 0.150 and global-route setup 0.370 ns, top
placement setup 0.505 ns); the ECO placed nothing, so none was changed.
