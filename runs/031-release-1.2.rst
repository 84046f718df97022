031: release 1.2 from a clean checkout
======================================

Release 1.2 is commit 58618c1, which records run 030's figures for
sign-off's record check. It was cloned into a new folder with an empty build
folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` ran
there from the start: release 1.1's partition and top from synthesis to
GDS, the ECO stage and its self-tests, both ECO sign-off runs, ``make checks
ECO=1`` and ``make handoff ECO=1``. It ended with exit 0 after 55 min 37 s,
and the recorded figures equal the committed ``runs/signoff.csv`` (the
checkout stayed clean).

Release 1.1 still builds from this commit: the rebuilt start matched the
SHA-256 of release 1.1's final databases and DEFs at both levels::

   start: build/layer/9_final.odb matches (be3a35280b87a8b7)
   start: build/layer/9_final.def matches (48387f92c64f090a)
   start: build/top/results/final.odb matches (d04d477ac3372704)
   start: build/top/results/final.def matches (f5ddaa8866c92a3a)

A clean checkout of release 1.1's own commit (636990d), with an empty build
folder and an empty HOME, gave the same four checksums from
``make layer-final top-final`` in 127 s.

The ECO database, DEF, netlist, LEF and timing views equal run 030's byte
for byte. The ECO partition's GDS carries dates, so it was compared as a
layout: an XOR of all 36 layers against run 030's GDS finds no difference.
The flat timing and skew reports equal run 030's.

Then ``signoff run --release`` ran on the clean checkout at both levels,
side by side on seven threads each::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcb_layer_eco: 32 passed; not applicable: rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pekan_dcb_eco: 33 passed; not applicable: rebuilt

The partition's run took 12 min 48 s and the top's 12 min 3 s.

The project's scripts in the same ``make signoff`` all passed: the ECO
stage's self-tests (start check, patch lines, short and open, LEF, report
and masks, each failing on its bad input), the floorplan check's spare rule
on the ECO layout (4 used, 216 free, 1.10 %), scan shift and scan paths of
both levels, flat timing and skew, the top's two-step equivalence, the ECO
netlist's proof against the patched RTL and release 1.1's netlist failing
it, the flow against sign-off, and the hand-off check (8 of 8).

CI (``.ci/run``) on a fresh clone of 58618c1 with an empty HOME: 25 steps
passed, 0 failed, in 14 min 18 s.

Not run for this release: the density rules and metal fill. The stricter
antenna deck ran on run 030's flat GDS outside make and CI (run 032).
