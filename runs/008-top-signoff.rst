008: top routed, clock balance ECO and sign-off
===============================================

The top was rebuilt against the signed-off partition of run 007 (its LEF,
its slow, typical and fast timing views, each written in a session of its
own, and its GDS) with ``make top-gds``, then taken through a full sign-off
run with ``make top-signoff`` and ``--record``.

Cause and fix
-------------

The earlier top of the first pass left the slow corner's clk spread at
126 ps between the partitions' registers and the top's boundary registers,
against the 100 ps that the partition's hold budget allows. On this build the
balance report read 135 ps. The listing of each clock group's latency showed
why: the route stage's trim buffers move a group by 0.12 ns or more, so ten
groups that were late by less than a buffer's delay ended 20 to 50 ps past
the rest, all on ``sg13g2_buf_16``, the fastest cell::

   G clock_trim7370    2.785   4 clock_trim7369/X sg13g2_buf_16 cap 0.0168
   G clock_trim7366    2.793   4 clock_trim7365/X sg13g2_buf_16 cap 0.0158

An ECO stage on the routed database (``make top-eco``) now times each group
outside a 70 ps window with every buffer size on its last two drivers,
keeps the pair nearest the window's middle, takes out trim buffers that
still overshoot, routes the changed nets again and repeats. A first version
that chose sizes from linear fits of the buffers' delays moved the spread
only to 109 ps, because the fits are poor at a leaf's small load. The timed
choice gave:

======== ======== ===================== ====================
Corner   Clock    Before the ECO (ps)   After the ECO (ps)
======== ======== ===================== ====================
slow     clk      135                   90
slow     ring_clk 93                    85
typical  clk      under 100             62
typical  ring_clk 61                    63
fast     clk      65                    54
fast     ring_clk 47                    53
======== ======== ===================== ====================

Hold after the ECO was +0.083 ns in the layout tool, and the route stayed at
0 violations and 0 antenna violations.

Sign-off excerpt::

   PASS  gatesim      14 of 14 items passed, 508 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 859 s
   PASS  lvs          10 of 10 items passed, 894 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pekan_dcb: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

======================================= =========================
Figure                                  Run 008
======================================= =========================
Setup WNS, slow corner, func / shift    +1.511 ns / +3.204 ns
Hold WNS, fast corner, func / shift     +0.092 ns / +0.092 ns
Global route                            0 overflow (21 edges over
                                        the adjusted capacity,
                                        all with free tracks)
Detailed route, antennas                0, 0
DRC markers, LVS                        0, 81,028 instances match
IR drop VDD / VSS                       0.289 % / 0.296 %
Power (workload)                        129.9 mW
Cells, synthesized / placed             14,422 / 24,291
Clock gate copies                       896 of 74 gates
Line and branch coverage                99.75 %, 97.74 %
Mutants caught, all / control           28 of 30, 19 of 20
Chain latency on the final netlist      20 cycles (workload, 4 starts)
Pixels per kcycle on the final netlist  1000
======================================= =========================

The latency and throughput figures on the final netlist are from the
workload runs of sign-off's gatesim check (``FIGURE`` lines of its logs).

Not judged in this run: ``faults`` (the project's faults were listed after it
started) and the outline goal, which the final runs judge. ``record`` wrote
the top's row of ``runs/signoff.csv``. The DRC deck did not run its density
rules.
