045: surviving mutants of the 150 MHz partition
===============================================

The mutant check of ``dcb_layer_150`` (instance ``dut.u_layer0``) passed
both bars on commit ae1676c but left two drawn mutants alive. The RTL was not
changed. Survivor 25 now fails runs ``raster1080p60`` and ``min_line``, and
survivor 96 is proved equivalent, so no run can catch it.

=========== ================ ================ =====
Draw        Before (ae1676c) After            Bar
=========== ================ ================ =====
all         29 of 30         30 of 30         26
control     19 of 20         19 of 20         14
=========== ================ ================ =====

Both columns come from ``signoff run signoff/dcb_layer_150.toml --only
design,bench,mutants``, and each draw also had one mutant proved equivalent
and one set aside. The check's lines for the two survivors were::

  survivor 25 (all): rtl/layer/dcb_edge_walker.sv:64: u_walker.g_edge[3].g_sub[1].value_high[9] stuck at 1 in '{1'b0, a[16:8]} + {1'b0, b[16:8]}', in the logic of u_walker.g_edge[3].g_sub[1].sum_high
  survivor 96 (control): rtl/layer/dcb_video_writer.sv:155: u_walker.header_enable stuck at 1 in '!header_enable', in the logic of u_writer.stream_line

Edge 3 stepping down (25)
-------------------------

Line 64 is the upper byte's add with the carry (``high_one``). With bit 9 of
the upper half held at 1, the mutant adds 2^25 to the edge value whenever
the upper half's low byte carries and bit 9 is 0. A negative step from a
positive value does this at once, and the value then stays positive for the
rest of the line, so the subsample stays covered past the edge. A positive
step takes that path with bit 9 at 0 only from values of 2^24 or more. Every
quad of every run listed its corners from the north-west, which makes edge 3
the west edge with a positive step. The only layer without real edges
(layer 3 of run ``matte``) has a step of 0.

The case generator now lists layer 0 of ``layers_1080()`` from its
south-east corner. The quad is unchanged, but its edge 3 is now the east
edge, whose value falls through zero near x = 1500 on every line. Runs
``raster1080p60`` and ``min_line`` use these layers. Only their ``ring.hex``
changed (the order of the coefficients), while their ``pixels.hex`` and
every other case file stayed byte for byte as before, because coverage does
not depend on which edge is which. Both runs pass on the RTL with ``+period_ns=6.667
+ring_ratio=6``. With the survivor applied by hand to a copy of the walker
used by ``u_layer0`` alone, the errors start at the first pixel past the
east edge::

  tb: cycle 6538: line 0 pixel 1502: expected Y 621 C 227 K 1023 tuser 0 tlast 0, seen Y 693 C 246 K 1023 tuser 0 tlast 0
  BENCH FAIL: 2219 pixel errors;          (raster1080p60)
  BENCH FAIL: 2132 pixel errors;          (min_line)

Before the change the same copy passed all twelve runs, while the same
mutation on edge 1, then the east edge of every quad, failed
``raster1080p60`` and ``matte``, which shows that the copy was the one
simulated.

Stream line of a disabled line (96)
-----------------------------------

The mutant applies the stuck enable in the logic of ``stream_line`` alone.
A TLAST beat that the writer drops from a disabled line then advances
``stream_line``, while ``synced`` is still cleared on the same edge.
``stream_line`` and its registered compares are read only while the writer
is tracking, and ``synced`` is set only on the edge that loads
``stream_line`` from a TUSER beat. In the cycle after that edge the compares
are stale, but the writer rests in that cycle. This is the case of survivor
95 in run 010, on the writer that has since gained the registered compares.

``make mutant-proof`` proves the mutant equal to the original writer by
k-induction at depth 12, for every input sequence at the writer's ports.
The wider reading holds ``synced`` as well through a disabled line. At the
writer's ports it changes an output at step 6, once any header may switch
the enable. The setup engine takes a new set only at a line-0 preparation
(interface specification, section Conflicts and special cases), so a
layer's enable changes only with a header of line 0, and that header sets
``waiting``, which discards every beat up to the next TUSER in both writers.
Under that rule the wider mutant is proved equal too. A cover of the same
model reaches a cycle in which the mutant's writer is still synced while the
original is not and a beat is written, so the rule leaves the case reachable.
The three proofs take about three seconds and run in CI::

  mutant-proof: stream_line: summary: successful proof by k-induction.
  mutant-proof: synced_rule: summary: successful proof by k-induction.
  mutant-proof: synced_free: summary:   failed assertion miter.outputs at writer_miter.sv:80.7-80.39 step 6

When the wider patch replaces the survivor's, the target stops with
``FAIL stream_line must give 'successful proof by k-induction'``.

Bench time
----------

All twelve runs pass in the simulator and in the sign-off command's bench.
Their simulation took 5.1 s together on a quiet machine and 8.9 s beside
other jobs, against 40 s.

Weak points
-----------

- A layer cannot be enabled again in the middle of a field, since the
  enable is part of the committed set, so no run can show a writer that
  stays synced through disabled lines. Run ``commit`` disables layer 1 while
  its source sends on, but no run enables a layer again while its source
  sends, which would exercise rule 3 and then rule 4a at the next field.
- The other subsamples of edge 3 and the same bit in ``high_zero`` were not
  drawn. They need the same east edge, which the two runs now give.
- The hand-applied copies of both survivors were run only in the simulator,
  not in the sign-off command's own mutant replay.
