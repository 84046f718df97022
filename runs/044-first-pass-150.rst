044: release 2.0's first full pass at 150 MHz, and RTL freeze
==============================================================

Both levels of release 2.0 went from synthesis to GDS at 6.667 ns and
through full runs of ``signoff run`` on ``signoff/dcb_layer_150.toml`` and
``signoff/pekan_dcb_150.toml``, followed by the block's power per instance,
the clock trees, ``make checks``, the hand-off and the decap check. Every
step ran with ``TOOL_THREADS=8`` in a build folder that started empty.

First pass, commit ae1676c
--------------------------

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` derived the
partition's outline from the first synthesis (15,060 cells, 270,911 um2 of
standard cells and four SRAMs) at 52 % start utilization and 1.5 to 1, and
built both levels::

   floorplan: die 1323.84 x 1980.72 um, 2.6222 mm2
   check_floorplan: PASS utilization: at the floorplan, cells 270970 um2 and SRAMs 1055785 um2 over the core 2554537 um2 is 51.94 % (start target 52 % +- 0.5)
   final: slow max WNS 0.362 ns, TNS 0.000 ns
   final: fast min WNS 0.093 ns, TNS 0.000 ns
   floorplan: die 5936.16 x 2044.98 um, core (8.16 11.34) (5928.00 2033.64)
   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL pekan_dcb_150 (not signed off): 27 passed; failed: equiv, rtl, slack, goals; not applicable: frozen, rebuilt, record

The partition passed every check. The top failed four, by class:

================ =============================================== ==========================================
Class            Sign-off's line                                 Cause
================ =============================================== ==========================================
Constraint of    ``equiv``, ``rtl``: 9 of 1920 macro inputs      The chains are stitched by location and
the comparison   differ, ``u_layer1/scan_in[2]`` to ``[10]``;    pass top flops between partitions, so
                 ``rtl`` leaves 141 registers undecided behind   ``u_layer1`` to ``u_layer3`` read a top
                 them                                            flop where the synthesized netlist joins
                                                                 them to the partition before. Only
                                                                 ``u_layer0``'s scan inputs were held
West ports       ``slack``: -0.0065 ns, ``layer1_tdata[19]`` to  three hold buffers behind the input
                 ``gen_station[1].port_data[19]``, 3 endpoints   buffer, and no setup repair after the
                                                                 ECO's hold repair
Power            ``goals``: ``power_mw`` 177.44 (at most 176.7)  the top station's 528 skid entry flops
                                                                 loaded on every free clock (3.0 of the
                                                                 top's own 20.43 mW)
================ =============================================== ==========================================

Fixes
-----

=========== ========================================================= =====================================
Commit      Change                                                    Effect
=========== ========================================================= =====================================
9200c04     RTL: each skid entry of the top's station behind a clock  top's own power 20.43 to 17.66 mW,
            gate, clocked only at the edge that writes it             ``power_mw`` 177.44 to 174.66 mW;
                                                                      16,226 cells in place of 17,448
f3bd459     Sign-off: every partition's scan inputs held at 0 in the  ``equiv`` and ``rtl`` pass, the 141
            comparison, as part of the inserted chains                undecided registers with them
1620a02     Flow: setup repair at 0.03 ns in the top's ECO stage      flow's WNS -0.007 to -0.003 ns
f8cbda4     SDC: the scan-link exception at the partitions' scan      the half-cycle path into a top
            outputs in place of the next partitions' scan inputs      flop (-0.007 ns) leaves func setup
a4fab9b     Flow: resize-only balance rounds after the ECO's repairs  slow clk spread 101 to 100.4 ps
=========== ========================================================= =====================================

The SDC's change came to light only after the setup repair: the worst path
was then the half-cycle link from ``u_layer3``'s lockup latch to
``u_resolve.station_k[26]``, a top flop's scan input, which the exception
through the next partitions' scan inputs did not cover.

Two more rounds followed on the second pass. The top's decap target rose
from 610 to 760 pF (commit e3ef950), because the decap check found the top's
own logic needing 719 pF at 6.667 ns, and the equivalence fault moved to a
register of the new multiply-add (commit 60e3921). The new decap moved the
route's hold repair, which left 20 paths from the layer ports with delay
cells that missed setup by up to 0.112 ns while hold kept about 0.2 ns at
the fast corner. The ECO now shortens those cells while 50 ps of hold
remains (commit c379b7d)::

   eco: setup WNS -0.064 ns, hold WNS 0.111 ns after the setup repair
   eco: hold6642 sg13g2_dlygate4sd1_1, setup 0.072 ns at gen_station[0].port_data[63]$_DFF_P_/D, hold 0.150 ns
   eco: 20 delay cells on input paths shortened
   eco: setup WNS 0.027 ns, hold WNS 0.050 ns at the end

The balance rounds after the repairs (commit a4fab9b) brought the slow
clk spread of the balance report from 101 to 100.4 ps on the layout before
the decap change, and it reads 93 ps on the last.

Second pass, RTL frozen at commit 9200c04
-----------------------------------------

The RTL is unchanged since commit 9200c04. The last layout ran from commit
c379b7d (the constraints, flow and sign-off settings as committed since),
each stage redone from the first whose inputs changed, with ``make
top-signoff`` and ``make layer-signoff`` recording their figures in
``runs/signoff.csv``. The partition's layout is the first pass's: the
partition's run was repeated only for the case files of run 045::

   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: frozen, rebuilt, record
   balance: slow clk spread 93 ps (limit 100) met
   block_power: 167.736 mW is 147.1 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   flat: func slow setup worst slack 0.350 ns between registers, 0.029 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.106 ns between registers, 0.039 ns with ports, total negative 0.000 ns
   flat: shift slow setup worst slack 2.370 ns between registers, 2.370 ns with ports, total negative 0.000 ns
   skew: PASS
   equivalence: build/top/equiv-route ended with exit 0 after 2 s
   handoff-check: 8 passed, 0 failed
   decap: FAIL dcb_layer placed 2793 pF is short of the 3171 pF that a pixel cycle needs
   decap: pekan_dcb placed decap covers a pixel cycle

================================== ================= ================= =================
Figure                             Partition         Top               Flat
================================== ================= ================= =================
Setup WNS, slow corner, func       +0.806 ns         +0.031 ns         +0.350 ns between
                                                                       registers, +0.029
                                                                       ns with ports
Hold WNS, fast corner              +0.095 ns         +0.050 ns         +0.106 ns, +0.039
                                                                       ns with ports
Hold WNS, slow corner              +0.363 ns         +0.312 ns         +0.372 ns
Setup WNS, shift, slow corner      +5.258 ns         +2.370 ns         +2.370 ns
Skew between means, slow clk       n/a               93 ps spread      23 ps (ring_clk
                                                                       36 ps)
Static IR drop                     0.081 %           0.394 %           n/a
DRC markers, LVS                   0, match          0, match          n/a
Lines, branches                    100, 96.9 %       99.8, 98.0 %      n/a
Mutants, all and control           100, 95 %         96.7, 95 %        n/a
Cells at synthesis                 15,060,           16,145,           n/a
                                   270,911 um2       402,244 um2
Cells placed (no fill, decap)      21,956,           24,570,           n/a
                                   392,310 um2       609,629 um2
Die                                1323.84 x 1980.72 5927.52 x 2044.98 n/a
                                   um, 2.622 mm2     um, 12.122 mm2
``power_mw`` (goal)                39.25 (40.2) mW   174.15 (176.7) mW n/a
Block power, own instances         39.18, 38.54,     17.17 mW own      167.74 mW
                                   37.22, 35.61 mW                     (171.1)
Decap at a pixel cycle             2793 of 3171 pF,  760 of 694 pF,    n/a
                                   7.78 % (miss)     6.65 %
Chain latency, pixels per kcycle   20, 1000          20, 1000          n/a
================================== ================= ================= =================

Every figure meets its limit or goal except the partition's decap. The
partition switches 263.3 pF in its pixel window (56.94 mW over 1900 cycles),
against the budget of 239 pF (specification, section 150 MHz speed grade) and release 1.4's 260.8 pF, so the half
rate of its memory side and its gated stations did not lower its charge per
pixel. The top's decap rose to 760 pF and covers its own 88.7 pF. Flat hold
with ports (+0.039 ns at the fast corner) is the top's west inputs after the
ECO's trade of hold for setup.

``make correlate`` asked less than the flow's repair margins at every stage
but one (partition tree and global route setup 0.085 and 0.265 ns against
0.68 and 0.315, top route setup 0.105 ns and hold 0.050 ns against 0.44 and
0.095). After the partition's tree it asks 0.133 ns of hold margin, over the
0.125 ns set; sign-off meets the partition's hold by 0.095 ns, so the
setting was left and the item is listed::

   correlate: LAYER_CTS_HOLD_MARGIN needs 0.133 ns, 0.135 in steps of 0.005

RTL freeze
----------

Routed setup at sign-off is +0.806 ns in the partition, +0.031 ns in the top
and +0.350 ns flat between registers (+0.029 ns with the ports), all within
5 % of the period, so the RTL is frozen at commit 9200c04, the last change to
``rtl/``. The frozen netlist gives:

========================== ============================================
Item                       Value
========================== ============================================
Partition, synthesis       15,060 cells, 270,911 um2 of standard cells,
                           four SRAMs of 263,946 um2 each
Partition outline at 52 %  1323.84 x 1980.72 um, 2.622 mm2 (51.94 %
start utilization, 1.5:1   of the core at the floorplan)
Top, synthesis             16,145 cells, 402,244 um2
Top die                    5927.52 x 2044.98 um, 12.122 mm2, with
                           channels of 40 um
========================== ============================================

CI
--

CI (``.ci/run``) ran on a fresh clone of commit 5185d5c with an empty HOME,
beside a layout run: 22 of 22 steps passed in 6 min 45 s. With the
partition's sign-off faults added to its bench step it ran again on commit
a98e2f6, also beside a layout run: 22 of 22 passed in 6 min 32 s::

   PASS  faults       5 of 5 items passed, 29 s
   22 passed, 0 failed

Trial measure
-------------

The specification (section 150 MHz speed grade) asks each trial's placed
setup slack, less release 1.3's setup margins before routing (0.710 ns in the partition, 0.505 ns in the top), to
be within 5 % of the period (-0.333 ns):

=========== ============ ========== ============= ====================
Level       Placed WNS   Margin     Placed less   Sign-off WNS
                                    margin
=========== ============ ========== ============= ====================
Partition   -0.422 ns    0.710 ns   -1.132 ns     +0.806 ns
Top         +0.697 ns    0.505 ns   +0.192 ns     +0.031 ns
=========== ============ ========== ============= ====================

The partition misses the trial measure, yet its routed slack at sign-off is
+0.806 ns: its placement (``make build/layer/reports/place.rpt``, ideal
clocks before the tree and its repair) reads 1.23 ns less slack than
sign-off. Release 1.3's margins were set for a flow that read more slack
before routing than after, so they do not carry to this layout. The freeze
therefore rests on routed sign-off, as the specification's rule for RTL
freeze gives it.

Release 1.4 rebuilt
-------------------

``make release-1.4-check`` rebuilt commit 01ec0a8 in a checkout of its own
(209 s, four threads) and compared its layouts with
``releases/release-1.4.sums``, and ``make release-1.4-selftest`` changed one
byte of the rebuilt ECO netlist::

   release_sums: PASS 12 files of build/release-1.4/src equal releases/release-1.4.sums
   release_sums: FAIL build/eco/layer/10_eco.v differs (sha256 818613c1c14d..., listed 89baea70287b...)
   release: the comparison stopped on the changed copy of release 1.4, as it must


Clean build
-----------

A fresh clone with an empty build folder and HOME ran ``make signoff
TOOL_THREADS=8`` from synthesis: on commit eced3fc it rebuilt both levels
with final DEFs, netlists and the partition's slow view byte for byte equal
to this run's, and the partition's sign-off failed only its record check,
since that commit's ``runs/signoff.csv`` had no release 2.0 rows yet. The
same clone, moved to commit e7aea5d, ran ``make signoff`` again in 60 min 53
s on the built layouts::

   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: lock, frozen, rebuilt
   block_power: 167.736 mW is 147.1 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   flat: func slow setup worst slack 0.350 ns between registers, 0.029 ns with ports, total negative 0.000 ns
   balance: 0 clocks over the limit at the slow corner
   handoff-check: PASS
   decap: FAIL dcb_layer placed 2793 pF is short of the 3171 pF that a pixel cycle needs

It ended with exit 2 on the listed decap miss. The lock check was not
applicable there, since the clone has no locked limits beside it.

Not run
-------

- The partition's decap miss was not worked on: its levers are the
  partition's logic and need a layout round of their own.
- The stricter antenna deck and the kit's density rules were not run on
  release 2.0's GDS.
- The flow's margins before routing were not set again from this layout
  (see Trial measure).
- No release run (``--release``) was made; the locked limits do not yet hold
  the outline and area goals of the table above.
