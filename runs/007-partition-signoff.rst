007: partition rebuilt and signed off
=====================================

The partition was built from an empty build folder with ``make layer-gds
layer-views layer-final-report``, from the frozen RTL, and taken through a
full sign-off run with ``make layer-signoff``. The build repeated the
results of the earlier routed partition cell for cell (20,161 cells, the same
slacks), so the flow repeats exactly with its pinned thread count.

Cause and fix
-------------

Run 004 missed only the setup check at ``scan_out[1]`` in the functional
mode, and the gate-level runs from one random start. The functional
constraints now give the lockup latch's half-period path to ``scan_out[1]``
a setup false path with its reason, and the testbench asserts every reset
twice (run 005). The video writer now holds a field start that arrives while
its bank is closed or complete (design review R18).

Sign-off excerpt::

   PASS  gatesim      14 of 14 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 397 s
   PASS  lvs          10 of 10 items passed, 514 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcb_layer: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Figures
-------

======================================= ================ ================
Figure                                  Run 004          Run 007
======================================= ================ ================
Setup WNS, slow corner, functional      -1.969 ns        +1.531 ns
Hold WNS, fast corner                   +0.086 ns        +0.085 ns
Global route overflow                   0                0
Detailed route markers, antennas        0, 0             0, 0
DRC markers, LVS                        0, match         0, match
IR drop                                 0.037 %          0.037 %
Power (workload)                        29.8 mW          29.8 mW
Cells, synthesized / placed             15,351 / 20,363  14,982 / 20,161
Line and branch coverage                n/a              100 %, 97.1 %
Mutants caught, all / control           n/a              29 of 30, 17 of 20
======================================= ================ ================

The global route read +1.363 ns of setup slack and the final extraction
+1.477 ns in the layout tool's own report.

Not judged in this run: the ``goals`` and ``faults`` checks, which had no
entries yet. The outline goal and the writer fault were added afterwards and
are judged in the final runs. The four mutants that survived are taken up in
run 010.
