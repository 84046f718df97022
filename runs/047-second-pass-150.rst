047: release 2.0's second full pass, after two RTL faults and two flow faults
=============================================================================

Release 2.0 went through layout and sign-off again after four faults were
mended: two in the RTL, one in the partition's clock tree stage and one in
the top's constraints. Every step ran with ``TOOL_THREADS=8``; the build
folder held run 044's layouts, rebuilt from commit 098e8f4 on this machine,
and each stage was redone from the first whose inputs changed.

Faults and their mends
----------------------

=========== ============================================================ =========================================
Commit      Change                                                       Test that failed before and passes now
=========== ============================================================ =========================================
92b08a9     RTL: a pending commit is taken at a field start that no      run ``commit``: 11 ring errors, 432 pixel
            line-0 preparation came before, so fields shorter than the   errors before
            line count no longer hold it
64ae617     RTL: each video beat and each header carries a line-start    run ``lines``: 760 pixel errors before
            tag, and the writer holds a TUSER beat that follows a later  (one-line fields whose sources send each
            line start than its write bank's header                      line ahead of its header)
90097c7     Flow: each lockup latch hangs on its last flop's clock       ``make layer-final-chain-check``: 9 of 11
            path, found by query, at both levels                         latches off their flop's path before
                                                                         (11 of 11 at the top)
63aae04     Constraints: ``scan_en`` and ``test_mode`` at the            ``make port-budgets``: 2 ports at 1.5 ns
            documented 2.0 ns                                            against 2.0 ns before
=========== ============================================================ =========================================

The partition gained 14 ports for the tag (``vid_in_tag``, 8 bits, and
``vid_out_tag``, 6 bits), and its outline, derived again at 52 %, grew by
one site to 1324.32 x 1980.72 um.

First attempt
-------------

``make signoff SIGNOFF_FLAGS=--record`` built both levels. The lockup
latches hung where the new step put them::

   check_floorplan: PASS scan: 11 chains hold 3245 of 3245 flops, one clock each, 11 lockup latches on their last flop's clock path, at most 346 flops a chain, balanced within 10 % in each clock
   check_floorplan: PASS scan: 11 chains hold 6228 of 6228 flops, one clock each, 11 lockup latches on their last flop's clock path, at most 1827 flops a chain, balanced within 10 % in each clock

The partition's sign-off failed two checks::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: vid_in_tvalid[1]
   fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: net832 at 702.518 1068.900 um
   SIGNOFF FAIL dcb_layer_150 (not signed off): 28 passed; failed: routing, electrical

``vid_in_tvalid[1]``: the setup repair after the clock tree took out the
port's buffer and put an inverter pair there, and the repair after global
routing rebuilt the port's first gates, so the port met a nand2 and an and2.
Holding the port buffers with dont_touch during the repairs did not keep
them. Both stages now end their repairs by buffering again each port that
meets logic (commit 849b377); the global route stage buffered
``vid_in_tvalid[1]`` again, and routed setup stayed at +0.311 ns.

``net832``: the router reached the Q pin of
``u_stations.g_out[1].u_station.out_data[28]`` by a Metal1 wire with two
25 nm patches beside the pin. The router's own check and the kit's DRC deck
pass it, and a second route from the same global routes put the fault in the
same place. A scripted ECO stage between the route and the fill routes the
listed nets again from Metal2 up, with every other wire kept (commit
c01b937), so the router reaches the pin by a via on it::

   eco: 1 nets routed again: net832

The partition's routing ECO changed its abstract, so the top was built again
from its floorplan. Its ECO stage then ended at -0.069 ns of setup, seven
west inputs short, because the late clock balance rounds moved the west
stations' clock after the input paths had been shortened. The trade of delay
cells for setup now runs again after the late rounds (commit 72b378b)::

   eco: setup WNS -0.180 ns, hold WNS 0.096 ns after the setup repair
   eco: 21 delay cells on input paths shortened
   eco: setup WNS 0.006 ns, hold WNS 0.054 ns at the end

The top's own sign-off of the first attempt (with the partition's failing
run beside it) had passed every other check, 30 of 31.

Result
------

The last run, from commit 72b378b with ``make signoff
SIGNOFF_FLAGS=--record TOOL_THREADS=8`` (72 min, the partition from its ECO
stage and the top from its floorplan), recorded both levels' figures in
``runs/signoff.csv``::

   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: frozen, rebuilt, record
   block_power: 166.480 mW is 146.0 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   flat: func slow setup worst slack 0.557 ns between registers, 0.011 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.097 ns between registers, 0.051 ns with ports, total negative 0.000 ns
   flat: shift slow setup worst slack 2.394 ns between registers, 2.394 ns with ports, total negative 0.000 ns
   skew: PASS
   handoff-check: 8 passed, 0 failed
   balance: slow clk spread 82 ps (limit 100) met
   decap: FAIL dcb_layer placed 2796 pF is short of the 3135 pF that a pixel cycle needs
   decap: pekan_dcb placed decap covers a pixel cycle

================================== ================= ================= ================= =================
Figure                             Partition (044)   Partition (047)   Top (047)         Flat (047)
================================== ================= ================= ================= =================
Setup WNS, slow corner, func       +0.806 ns         +0.817 ns         +0.016 ns         +0.557 ns between
                                                                                         registers, +0.011
                                                                                         ns with ports
Hold WNS, fast corner              +0.095 ns         +0.082 ns         +0.051 ns         +0.097 ns, +0.051
                                                                                         ns with ports
Hold WNS, slow corner              +0.363 ns         +0.303 ns         +0.240 ns         +0.311 ns
Setup WNS, shift, slow corner      +5.258 ns         +5.147 ns         +2.395 ns         +2.394 ns
Skew between means, slow clk       n/a               n/a               82 ps spread      17 ps (ring_clk
                                                                                         33 ps)
Static IR drop                     0.081 %           0.077 %           0.391 %           n/a
DRC markers, LVS                   0, match          0, match          0, match          n/a
Lines, branches                    100, 96.9 %       100, 97 %         99.8, 98.1 %      n/a
Mutants, all and control           100, 95 %         100, 95 %         96.7, 95 %        n/a
Cells at synthesis                 15,060,           15,268,           16,265,           n/a
                                   270,911 um2       272,604 um2       404,378 um2
Cells placed (no fill, decap)      21,956,           21,859,           24,911,           n/a
                                   392,310 um2       392,498 um2       615,221 um2
Die                                1323.84 x 1980.72 1324.32 x 1980.72 5931.36 x 2044.98 n/a
                                   um                um, 2.623 mm2     um, 12.130 mm2
``power_mw`` (goal)                39.25 (40.2) mW   38.89 (40.2) mW   173.24 (176.7) mW n/a
Block power, own instances         39.18, 38.54,     38.82, 38.09,     17.71 mW own      166.48 mW
                                   37.22, 35.61 mW   36.67, 35.19 mW                     (171.1)
Decap at a pixel cycle             2793 of 3171 pF,  2796 of 3135 pF,  760 of 732 pF,    n/a
                                   7.78 % (miss)     7.70 % (miss)     6.85 %
================================== ================= ================= ================= =================

Every figure meets its limit or goal except the partition's decap, which
switches 260.6 pF in its pixel window against the budget of 239 pF. The
top's setup is the west inputs after the ECO's trade (``layer2_tdata[35]``
at +0.016 ns), and its hold at the fast corner the same inputs
(``layer3_tdata[29]`` at +0.051 ns). The partition's worst setup path now
starts at ``vid_in_tvalid[1]``, behind the buffer put back at the port.

The surviving mutants are the same as before, drawn with new numbers: the
partition's survivor 98 is the writer mutant that ``make mutant-proof``
proves equivalent (96 in run 045), and the top's survivors 6 and 107 are
those of run 046 (6 and 106). Run 046's reasoning for 106 was made on the
setup engine before its take at an early field start, and was not made again.

The test controls' trees were measured on the routed top with 2.0 ns at the
ports: ``scan_en`` reaches the partitions' pins 2.26 to 3.17 ns after its
port and ``test_mode`` 2.42 to 3.80 ns after it (u_layer0 to u_layer3, on
the top of the first attempt). The layout flow times both over the shift
period, and sign-off holds them constant, so both meet their constraints;
within one core period they would reach ``u_layer3`` past the partitions'
own 4.0 ns budget.

CI
--

``.ci/run`` ran on a fresh clone of commit d455cae with an empty HOME, alone
on the machine: 23 of 23 steps passed in 7 min 53 s, the new port budget
check among them::

   ci: failed steps: none
   23 passed, 0 failed

Clean build
-----------

A fresh clone of commit 7a4371c, in a build folder that started empty, ran
``make signoff TOOL_THREADS=8`` in 69 min 40 s. Both levels' final DEFs and
routed netlists and both synthesized netlists equal this run's byte for
byte, and both GDS files equal it as layouts (``tests/release_sums.py``,
which leaves out the time that a GDS carries). It ended as this run did::

   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: lock, frozen, rebuilt
   block_power: 166.480 mW is 146.0 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   decap: FAIL dcb_layer placed 2796 pF is short of the 3135 pF that a pixel cycle needs

The clone's runs gave the lock check as not applicable; the runs of this
record compared the lock and passed it.

Not run
-------

- ``make correlate`` and the trial measure were not run again; the README's
  figures for them are run 044's.
- No ``--release`` run, and neither the stricter antenna deck nor the
  density rules on its GDS.
- ``make release-1.4-check`` was not run again.
