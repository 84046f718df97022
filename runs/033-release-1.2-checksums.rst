033: release 1.2's checksums, and its rebuild from its commit
=============================================================

Before release 1.2's change went into the sources, the SHA-256 of its ECO
partition's database, DEF, netlist, LEF and timing views, and a layout
digest of the partition's and the top's GDS, were written into
``releases/release-1.2.sums`` from run 031's build: a clean checkout of
commit 58618c1 with an empty build folder and an empty HOME. A GDS carries
the time it was written, so ``tests/release_sums.py`` digests it as a
layout: every cell by name, its instances, and the shapes of each layer,
each list sorted. Run 030's build and run 031's, whose GDS files differ as
bytes, give the same digests.

A new clean checkout of 58618c1, with a build folder of its own, then ran
``make eco-layer eco-top`` in 3 min 35 s (release 1.1's layouts, the ECO and
the top's GDS), and the comparison passed::

   release_sums: build/eco/layer/10_eco.odb equals the list (sha256)
   ...
   release_sums: build/eco/top/pekan_dcb.gds equals the list (layout)
   release_sums: PASS 9 files of /work/rel12check equal releases/release-1.2.sums

``make release-1.2-check`` makes such a checkout under ``build/release-1.2``
and compares it. ``make release-sums-selftest`` copies the rebuilt files,
changes one byte of the DEF and requires the comparison to stop there; it
did::

   release_sums: FAIL build/eco/layer/10_eco.def differs (sha256 14cb7ab5cca7ebdd..., listed 600462e0ed714...)
   release: the comparison stopped on the changed copy, as it must

Then release 1.2's change was folded into the sources (RTL, bench, model and
case generator, with ``equal_depth`` among the bench's runs). The cases
regenerated from the folded generator equal those of release 1.2's patched
copy file by file: 144 files, whose list of SHA-256 sums, sorted by name,
has the SHA-256 ``8ae82f30022a518f8cc809b009a28ba48fd8bce35386db21cea4f8840d3bc2cc``
in both (``find . -path ./floorplan -prune -o -type f -print | sort | xargs
sha256sum | sha256sum`` in ``tests/cases``; the floorplan check's own
fixtures aside). ``tb/``
equals the locked bench, and ``signoff lock`` passes.
