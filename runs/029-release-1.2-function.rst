029: release 1.2's function on the patched copy
================================================

Release 1.2 selects a subsample where the layer depth is less than or equal
to the incoming depth (Zl <= inZ), and ring nodes 1 to 4 read ID 0x0DCB1001
(specification, section Changes in release 1.2). Release 1.1's RTL, bench,
model and scripts stay in the tree, so that make rebuilds release 1.1's
databases as the ECO's start. The change is two patches, which
``make eco-source`` applies to a copy in ``build/eco/src``: ``eco/rtl.patch``
(the compare and ``LAYER_ID`` with the comment above the compare, nothing
else) and ``eco/bench.patch`` (model, model tests, bench and case generator).
The copy's cases are generated again by the patched generator, and the copy's
design files name the copy. A hunk that does not apply exactly stops the
copy, which was seen on a patch with changed context.

Bench
-----

A new run, ``equal_depth``, holds the directed cases: four coplanar layers
with runs of K = 0, layers at the far plane (Zl = 65535) over the matte and
over each other, slanted edges that give equal depth in some subsamples of a
pixel and not in the others, and the ID of nodes 0 to 5 read across the ring
at the start and again during a line, with SCRATCH and the addresses next to
0x00. The generator marks every pixel that the strict rule would decide
differently, and the bench counts the marked pixels that it sees right. This
is the coverage point for Zl = inZ with the layer selected: runs ``matte``
and ``equal_depth`` fail with "equal depth never seen" if none is reached,
which was seen with the marks cleared.

Results, ``signoff run signoff/*_eco.toml --only lock,design,bench,coverage,mutants -j 4``:

============== ========== ================ ================== =========
Level          Bench      Lines, branches  Mutants, all, ctrl Time
============== ========== ================ ================== =========
dcb_layer_eco  9 of 9     100 %, 97.1 %    30 of 30, 18 of 20 89 s
pekan_dcb_eco  9 of 9     99.8 %, 98.1 %   29 of 30, 19 of 20 177 s
============== ========== ================ ================== =========

The surviving mutants are those of release 1.1 (runs 014 and 018). No
mutant of the draw falls on the new compare or on ``LAYER_ID``, so the fault
``eco_strict_compare`` (the patch with release 1.1's strict compare) stands
for the mutant that turns the new compare back into the old one. Sign-off's
faults check plants it in a copy of the project, makes the patched copy
again, and every run of the bench fails (run ``workload`` first, with 6 pixel
errors). The model's tests pass 27 of 27 on the patched copy. Pixels that
only the new rule decides, each seen right, per run: ``workload`` 6,
``reset_clk`` 1, ``reset_ring`` 2, ``commit`` 5, ``fields`` 3, ``lines`` 2,
``matte`` 169, ``reset_test`` 7, ``equal_depth`` 1,784.

Release 1.1 against the new bench
---------------------------------

The new bench fails on release 1.1's RTL (a copy with only the bench patch)
in all 9 runs at both levels, and on release 1.1's synthesized and routed
partition netlists in all 18 gate-level runs (three random starts and all
ones, sign-off's gatesim check with ``[files]`` pointing at release 1.1's
netlist and DEF). The first failure of each run is the ID::

   ring frame 2 came back as 40 00 0dcb1000, expected 40 00 0dcb1001

and every run has pixel errors too, from 1 (``reset_clk``) to 1,784
(``equal_depth``, which also reports "equal depth never seen"). The gate-level
runs fail with the same counts.

Weakness found on the way
-------------------------

The random pixel generator of release 1.1's bench never gives K = 0: its
hole key is 0, which the generator takes as "no key" and replaces by a
random one. Release 1.1's random runs therefore have no keyed holes, and
only explicit deliveries (run ``matte``) do. It is left as it is, because
mending it changes every run's stimulus; the new run makes its own runs of
K = 0.

Not run here: faults and gatesim are not in CI (about 2 minutes together);
they run in the full sign-off runs of run 030.
