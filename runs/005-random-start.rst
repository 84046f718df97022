005: gate-level runs from a random start
========================================

Sign-off's gatesim check of the partition failed every run from the random
start seed 3, on the synthesized and on the final netlist alike, with 12,298
pixel errors in the workload::

   tb: cycle 1935: line 0 pixel 0: expected Y 327 C 305 K 1023 tuser 1 tlast 0, seen Y 368 C 111 K 527 tuser 0 tlast 0

Cause
-----

In that run the partitions are netlists and the top is RTL. The top's reset
stage flop for the chain source started at 0, so its reset net never fell.
The chain source's line length and matte registers sit on a gated clock that
pulses only at ``ref_sof``, so without a falling reset edge and without a
clock edge the simulator never evaluated them, and they kept their random
start (a line length of 1407 pairs, a matte of Y 368). Hardware clears them,
because an asynchronous reset acts on its level. Whether a run failed followed
bit 4 of the reset stage at time 0: seeds 1, 4 and 5 started at 1 and passed,
seeds 3, 6, 9 and 10 started at 0 and failed.

Fix
---

The testbench releases each reset briefly after the first edge and asserts
it again, so that every reset net falls from 1, and its checkers judge
nothing before that. The design is unchanged.

============================================ ============ ============
Run                                          Before       After
============================================ ============ ============
Partition gatesim, final netlist (77 runs)   seed 3 fails 77 of 77 pass
Partition gatesim, synthesized netlist       seed 3 fails 77 of 77 pass
Top gatesim                                  77 of 77     77 of 77
RTL testbench (7 runs)                       pass         pass
============================================ ============ ============

Still weak: the RTL alone from a random start fires the partition's stage
assertions at the first edge, before any reset acts. No sign-off run uses
that setup.
