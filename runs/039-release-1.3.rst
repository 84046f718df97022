039: release 1.3 from a clean checkout, with the narrowed station gates
=======================================================================

Release 1.3 is commit d9541b3, which holds run 038's RTL (the video
stations' TUSER and TLAST on the free clock) and records run 038's figures
for sign-off's record check. Commit a034920, recorded as release 1.3 in run
037, is withdrawn: its RTL failed the masked proof against release 1.2's
RTL (run 038), so it is not a release.

Commit d9541b3 was cloned into a new folder with an empty build folder and
an empty HOME; ``make python-packages`` ran first. ``make signoff
SIGNOFF_FLAGS=--record`` then ran from the start: both levels from
synthesis to GDS, both full sign-off runs, the per-instance power and its
bound, the clock trees, ``make checks`` (scan shift and paths of both levels,
flat timing and skew with their faults, the top's two-step equivalence with
its faults, the flow against sign-off), the hand-off with its check, and the
decap check. It took 64 min 14 s, beside other runs, and ended with exit 2
at the last step, the decap check, on the listed miss of the partition::

   SIGNOFF PASS dcb_layer: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pekan_dcb: 31 passed; not applicable: frozen, rebuilt, record
   block_power: 114.062 mW is 87.1 % of release 1.2's 130.899 mW (bound 90 %)
   block_power: pass
   flat: func slow setup worst slack 1.553 ns between registers, 1.553 ns with ports, total negative 0.000 ns
   flat: func slow hold worst slack 0.361 ns between registers, 0.361 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.107 ns between registers, 0.107 ns with ports, total negative 0.000 ns
   skew: PASS
   handoff-check: 8 passed, 0 failed
   decap: dcb_layer needs 3138 pF with C_i 327 pF; setting 3080 pF, placed 2833 pF, droop 7.62 % (limit 7 %)
   decap: FAIL dcb_layer placed 2833 pF is short of the 3138 pF that a pixel cycle needs
   decap: pekan_dcb needs 568 pF with C_i 484 pF; setting 610 pF, placed 610 pF, droop 6.75 % (limit 7 %)
   decap: pekan_dcb placed decap covers a pixel cycle

Every step before the decap check passed, the scan shift of both levels
among them; the floorplan check gave a start utilization of 51.70 %, and the
skew between the partitions' means was 23 ps (slow) and 13 ps (fast) on
``clk``. ``make correlate`` asked the same margins as run 038. The recorded
figures equal the committed ``runs/signoff.csv``: the checkout stayed clean.
Each figure above equals run 038's, and the routed pictures are
byte-identical to the committed ones.

Then ``signoff run --release`` ran on the same checkout at both levels, side
by side on seven threads each, each with its own output folder, and both
passed in 14 min 8 s::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcb_layer: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pekan_dcb: 32 passed; not applicable: frozen, rebuilt

The checkout was still clean after them. Release 1.2 was rebuilt from its
commit on the same machine, in the main working folder, beside this run
(``make release-1.2-check``, 4 min 58 s), and equals its checksums::

   release_sums: PASS 9 files of build/release-1.2/src equal releases/release-1.2.sums

The release proof against release 1.2's RTL and CI were run on the same day
from main, on commits 7e1afed to cb51d67, which all hold d9541b3's RTL
(run 038): the partition's proof passes, the
late-gate fault is found, and CI passed 23 of 23 steps. The whole top's
proof (``make equiv-release-top``, on cb51d67) was not decided: the
induction reached its 1,800 s limit, and the bounded search on ABC's
``bmc3`` found no difference through step 18 of 20 before its own limit,
3,603 s in all.

CI on a fresh clone of 9e5680e, the commit that records this run, with an
empty HOME::

   ci: failed steps: none
   23 passed, 0 failed
   real	14m22.370s
