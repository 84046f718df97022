042: release 1.4 from a clean checkout
======================================

Release 1.4 is commit 01ec0a8, which holds the ECO stage, its patches and
sign-off configurations, and run 041's figures for sign-off's record check.

Commit 01ec0a8 was cloned into a new folder with an empty build folder and
an empty HOME; ``make python-packages`` ran first. ``make signoff
SIGNOFF_FLAGS=--record`` then ran from the start: both levels of release 1.3
from synthesis to GDS, the ECO of the partition with its self-tests, the
chain and spare checks, both levels' ECO sign-off runs, the per-instance
power and its bound, the clock trees, ``make checks ECO=1`` (scan shift and
paths of both levels, flat timing and skew with their faults, the top's
two-step equivalence with its faults, the ECO proofs, the flow against
sign-off), the hand-off with its check, and the decap check. It took 74 min
10 s, beside a CI run, and ended with exit 2 at the last step, the decap
check, on the listed miss of the partition::

   start: all 2 files match releases/release-1.3.sums
   eco: 11 nets routed on Metal1 to Metal3, no routing violations
   SIGNOFF PASS dcb_layer_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS pekan_dcb_eco: 32 passed; not applicable: rebuilt, record
   block_power: 114.064 mW is 87.1 % of release 1.2's 130.899 mW (bound 90 %)
   flat: func slow setup worst slack 1.553 ns between registers, 1.553 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.107 ns between registers, 0.107 ns with ports, total negative 0.000 ns
   skew: PASS
   equivalence: build/eco/checks/equiv-eco ended with exit 0 after 45 s
   equivalence: build/eco/checks/equiv-eco-fault ended with exit 1 after 38 s
   handoff-check: 8 passed, 0 failed
   decap: FAIL dcb_layer placed 2833 pF is short of the 3138 pF that a pixel cycle needs
   decap: pekan_dcb placed decap covers a pixel cycle

Every step before the decap check passed. The release 1.3 layouts that the
ECO started from matched their checksums, every self-test of the ECO stage
and the spare list's self-test failed as they must, and the ECO database,
DEF and picture are byte-identical to run 041's. The recorded figures equal
the committed ``runs/signoff.csv``: the checkout stayed clean. ``make
correlate ECO=1`` asked the same margins as run 041.

``signoff run --release`` then ran both ECO configurations side by side on
seven threads each, in 15 min 43 s::

   PASS  frozen       13 of 13 items passed, 100 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcb_layer_eco: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       4 of 4 items passed, 108 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pekan_dcb_eco: 33 passed; not applicable: rebuilt

In the same clone ``make release-1.3-check`` rebuilt d9541b3 in a checkout
of its own and found 12 of 12 files equal to ``releases/release-1.3.sums``
(2 min 30 s), and ``make release-1.2-check`` rebuilt 58618c1 to its
checksums, 9 of 9 files equal (4 min 31 s).

CI (``.ci/run``, which calls ``make ci``) ran on fresh clones with an empty
HOME. On 01ec0a8, with the narrowness proof among its steps, 32 of 32 passed
in 16 min 49 s beside this run's build; the narrowness proof then moved to
``make checks ECO=1`` (f03ba2f), where 29 of 29 passed in 15 min 38 s beside
the build, and on c027009 29 of 29 passed in 11 min 51 s on an otherwise
idle machine. The
commits after c027009 change only documents.

Every figure of the README's table equals run 041's. Not run here: the
narrowness proof and the stricter antenna deck, which ran in runs 040 and
041 on the same sources and GDS, and the whole top's release proof against
release 1.2, which stays undecided (run 039).
