011: final sign-off runs of both levels
=======================================

Both levels were run through full sign-off once more, on the layouts of
runs 007 and 008, after the project's own faults and the outline goals were
added to their configurations: make layer-signoff, then make
top-signoff, the top reading the partition's fresh report.

The faults check plants each of the project's faults in a copy of the
project: the video writer that drops an early field start must fail the
bench at both levels, and the chain source flag without its reset must fail
the four-state reset check. The goals hold each level's outline to its size
at RTL freeze.

Sign-off excerpts, partition::

   PASS  drc          3 of 3 items passed, 1188 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 15 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcb_layer: 31 passed; not applicable: frozen, rebuilt, levels

and top::

   PASS  drc          3 of 3 items passed, 1765 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 16 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pekan_dcb: 32 passed; not applicable: frozen, rebuilt

Every figure equals that of runs 007 and 008, as the record check shows. The
checks frozen and rebuilt have no entries at either level, and
levels has none at the partition, which holds no hardened block. The DRC
deck did not run its density rules at either level.

What the runs left out
----------------------

The runs' notes say what they did not judge. The main ones:

- The RTL against the final netlist is not a full proof at either level:
  110 of 10,430 compare points of the partition (outputs of ``u_blend``)
  and 46 of 18,001 of the top (the setup engine's multiply-add) rest on
  20,000 random cycles. The comparison holds ``scan_en`` at 0 and leaves
  the scan outputs out.
- The extraction rules are nominal only. Maximum and minimum RC are their
  capacitance times 1.12 and 0.88.
- Power comes from a run without cell delays, so glitch power is left out.
- DRC did not check density, and treats the SRAM and, at the top, the
  partition as black boxes (the partition passed its own run).
- Static IR drop assumes ideal supplies on every pin shape of the grid's top
  layer.
- The top is timed with the partitions' Liberty views, not flat. Run 009
  gives the flat figures.
- Crossings inside the partition are not seen from the top; the partition's
  own run checks them.

Every check of the partition run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  bench        11 of 11 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  crossings    4 of 4 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  placement    3 of 3 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  macros       7 of 7 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  corners      12 of 12 items passed, 124 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  constrained  19 of 19 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  sdc          21 of 21 items passed, 347 s
   PASS  gatesim      14 of 14 items passed, 366 s
   PASS  routing      6 of 6 items passed, 374 s
   PASS  power        4 of 4 items passed, 427 s
   PASS  rtl          7 of 7 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 465 s
   PASS  ir           2 of 2 items passed, 472 s
   PASS  lvs          10 of 10 items passed, 599 s
   PASS  drc          3 of 3 items passed, 1188 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 15 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcb_layer: 31 passed; not applicable: frozen, rebuilt, levels

Every check of the top run::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  bench        11 of 11 items passed, 141 s
   PASS  placement    3 of 3 items passed, 174 s
   PASS  crossings    7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 207 s
   PASS  grid         7 of 7 items passed, 208 s
   PASS  corners      12 of 12 items passed, 212 s
   PASS  slack        45 of 45 items passed, 212 s
   PASS  antenna      1 of 1 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  macros       7 of 7 items passed, 377 s
   PASS  exceptions   3 of 3 items passed, 383 s
   PASS  clocks       16 of 16 items passed, 383 s
   PASS  constrained  19 of 19 items passed, 383 s
   PASS  sdc          21 of 21 items passed, 384 s
   PASS  gatesim      14 of 14 items passed, 522 s
   PASS  power        4 of 4 items passed, 655 s
   PASS  routing      6 of 6 items passed, 825 s
   PASS  rtl          7 of 7 items passed, 850 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  lvs          10 of 10 items passed, 1028 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1765 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 16 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pekan_dcb: 32 passed; not applicable: frozen, rebuilt
