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
