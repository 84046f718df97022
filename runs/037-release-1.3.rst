037: release 1.3 from a clean checkout
======================================

Release 1.3 is commit a034920, which records run 036's figures for
sign-off's record check. It was cloned into a new folder with an empty build
folder and an empty HOME on a newly set up machine; ``make python-packages``
installed ``requirements.txt`` first (``make signoff`` stops at its own
check without them, as it did once here). ``make signoff
SIGNOFF_FLAGS=--record`` then ran from the start: both levels from synthesis
to GDS, both full sign-off runs, the per-instance power and its bound, the
clock trees, ``make checks`` (scan shift and paths of both levels, flat
timing and skew with their faults, the top's two-step equivalence with its
faults, the flow against sign-off), the hand-off with its check, and the
decap check. It took 59 min 38 s and ended with exit 2 at the last step, the
decap check, on the listed miss of the partition::

   SIGNOFF PASS dcb_layer: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pekan_dcb: 31 passed; not applicable: frozen, rebuilt, record
   block_power: 111.724 mW is 85.4 % of release 1.2's 130.899 mW (bound 90 %)
   block_power: pass
   flat: func slow setup worst slack 1.657 ns between registers, 1.657 ns with ports, total negative 0.000 ns
   flat: func slow hold worst slack 0.348 ns between registers, 0.200 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.113 ns between registers, 0.041 ns with ports, total negative 0.000 ns
   skew: PASS
   handoff-check: 8 passed, 0 failed
   decap: dcb_layer needs 3075 pF with C_i 327 pF; setting 3080 pF, placed 2850 pF, droop 7.46 % (limit 7 %)
   decap: FAIL dcb_layer placed 2850 pF is short of the 3075 pF that a pixel cycle needs
   decap: pekan_dcb needs 534 pF with C_i 484 pF; setting 610 pF, placed 610 pF, droop 6.55 % (limit 7 %)
   decap: pekan_dcb placed decap covers a pixel cycle

Every step before the decap check passed, the scan shift of both levels
among them, and the floorplan check gave a start utilization of 51.68 %.
The skew between partitions' means was 51 ps (slow) and 29 ps (fast) on
``clk``. The recorded figures equal the committed ``runs/signoff.csv``: the
checkout stayed clean. Each figure above equals run 036's.

Then ``signoff run --release`` ran on the same checkout at both levels, side
by side on seven threads each, and both passed in 16 min 53 s::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcb_layer: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pekan_dcb: 32 passed; not applicable: frozen, rebuilt

Release 1.2 was rebuilt in the same clone on this machine (``make
release-1.2-check``, 3 min 46 s) and equals its checksums::

   release_sums: PASS 9 files of build/release-1.2/src equal releases/release-1.2.sums

An earlier attempt at this release (commit 8cc1840) was abandoned: a decap
check run from another working folder against that build's partition
rewrote its files after its sign-off run, so the top's ``--release`` LVS
saw inputs newer than its report. The files were byte-identical, but the run
was not clean; a second attempt (commit 2d050e8) was stopped by the loss of
its machine before ``--release`` ended. Neither is counted.

The release proof against release 1.2's RTL, run on the same day from main
after the release commit, with the writer's proposed fix applied to both
releases (``make equiv-release-fault``, which runs ``make
equiv-release-writer-fix`` first)::

   release-equiv: dcb_layer_masked is equivalent after 76 s
   release-equiv: dcb_layer_masked is different after 10 s
   release-equiv: PASS dcb_layer_masked is different, as it must be

and the top with the same fix on both (``make equiv-release-top-writer-fix``)::

   release-equiv: pekan_dcb_masked is undecided after 3603 s
   release-equiv: FAIL pekan_dcb_masked must be equivalent

Release 1.3 as it stands is still not proved equal to release 1.2
(``make equiv-release-layer`` fails, run 036): an open item.

CI (``.ci/run``) on a fresh clone of de55a27 with an empty HOME: 23 steps
in 10 min 17 s, 22 passed, and ``equiv-release-layer`` failed, the listed
miss::

   ci: failed steps: equiv-release-layer
   22 passed, 1 failed

Not run for this release: the density rules and metal fill, and the stricter
antenna deck.
