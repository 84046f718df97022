021: release 1.0
================

Release 1.0 is commit 28969cc. It was built from a clean checkout of that
commit with an empty build folder: ``make signoff`` once, then
``signoff run --release`` on both levels.

``make signoff`` took 60 minutes on this machine. It synthesized both
levels, built the partition and the top to GDS, ran the floorplan check's
chain rules on both routed levels, both full sign-off runs (with the record
check against ``runs/signoff.csv``), ``make checks`` and ``make handoff``.
The rebuilt databases are byte for byte those of run 018 (the partition's
``9_final.odb`` and the top's ``final.odb``). The flat GDS is the same size
and differs only in the date fields of its library and structure records.

::

   SIGNOFF PASS dcb_layer: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pekan_dcb: 32 passed; not applicable: frozen, rebuilt
   scan: dcb_layer passes
   scan: pekan_dcb passes
   scan_paths: PASS
   timing: PASS
   skew: PASS
   equivalence: the difference was found, as it must be
   handoff-check: 8 passed, 0 failed

The release runs apply the release bars, in which an open item fails:

::

   dcb_layer: SIGNOFF PASS dcb_layer: 31 passed; not applicable: frozen, rebuilt, levels
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
   pekan_dcb: SIGNOFF PASS pekan_dcb: 32 passed; not applicable: frozen, rebuilt
              note: the kit's extra rules were not run: this is a release of over 10,000 cells

The partition's release run took 9 minutes 51 seconds and the top's
14 minutes 49 seconds. Both record checks passed (17 of 17 figures within
2 % of ``runs/signoff.csv``).

Every figure of the README's table was compared with these runs: setup,
hold at both corners and shift setup of both levels, outline, utilization,
skew, IR drop, coverage, mutants, chain lengths, cells and power equal the
figures of runs 018 and 019 to the digits given. CI passed 20 steps in 13
minutes on a fresh clone of commit 0f5dd81, which adds the top's stitched
equivalence proof to CI after the release; later commits change documents
only.

What the release leaves open is listed in the README: four surviving
mutants, no Metal5 straps in the partition's grid, no metal fill and no
density check, capture mode unconstrained, and the checks that run outside
make (the stricter antenna deck, run 020).
