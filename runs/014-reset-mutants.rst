014: reset pulses in test mode, and the mutants again
=====================================================

With ``test_mode`` at 1 the reset ports act directly on every flop, and test
equipment checks the reset network by pulsing a reset while the clocks are
stopped. No run did this before, and four mutant survivors of runs 006 and
010 (a flop without its reset in each) could differ only there. The new
testbench run ``reset_test`` covers this case at both levels. The RTL was
not changed, and the design passes the run.

The run
-------

The testbench can hold both clocks in the low phase of a cycle 4k + 3, the
only cycles in which both are low. It then raises ``test_mode`` and pulses
one reset for 0.4 clock periods. While the clocks are held it checks the
outputs of the domain that the pulse resets at their reset values, and
checks that the other domain's outputs do not move. The clocks resume with
the next rising edge, which is the first edge after the release, and
``test_mode`` falls 32 cycles later. The case files list the holds in
``holds.hex``, which the generator writes for every run.

========= ============== ================================================ =====================================
Cycle     Reset          State at the hold                                First cycle after the release
========= ============== ================================================ =====================================
7679      ``rst_n``      field start in C0 of ``u_layer0``, a commit      ring read of SCRATCH, layer 2's
                         pending, layer 2's queue full with a TUSER beat  source offering a beat
                         in the skid entry of slot 2 of ``u_layer0``
11535     ``rst_n``      field start in the resolve's station             ``ref_sol``, ring read of SCRATCH
18655     ``ring_rst_n`` line output running, refused count 1, SCRATCH    ring read of node 5's SCRATCH,
                         set on every node                                pixels of the running line
24399     ``rst_n``      line output running (44 of 128 pixels out),      ring read of an ID
                         every ``tready`` high
28183     ``rst_n``      field start in C3 of ``u_layer0``                ring read of an ID
========= ============== ================================================ =====================================

The run reads every STATUS after the first three pulses and at its end,
and every ID, SCRATCH and COMMIT register and four shadows after the ring
pulse. After each ``rst_n`` pulse it commits the set again and runs whole
fields, which the pixel checker compares with the reference model. The pixel checker now also fails ``pix_tuser`` or ``pix_tlast`` in a
cycle without a pixel, in every run. The interface specification states
both rules that the run relies on, in its sections Output pixels and
Conflicts and special cases.

``make bench-fault-reset`` runs ``reset_test`` on the design, where it must
pass, and on a copy whose ``pix_tvalid`` has lost its reset, where it must
fail. It takes 2.3 s, and CI runs it::

  tb: cycle 24399: rst_n low: not at reset value: pix_tvalid 1 pix_tuser 0 pix_tlast 0
  tb: cycle 24399: rst_n released: not at reset value: pix_tvalid 1 pix_tuser 0 pix_tlast 0
  BENCH FAIL: 2 reset value errors;
  bench-fault-reset: run reset_test failed as it must

The top's sign-off configuration lists the same patch as a fault, and
sign-off's faults check, run alone, caught it in ``reset_test`` along with
the two faults listed before (83 s)::

  reset_test_lost_valid_reset | caught by bench:run/test=reset_test: BENCH FAIL: 2 reset value errors;

Mutants
-------

Both levels' mutant checks were run before the change (commit 635688e) and
after it (commit bffc316), each with
``signoff run signoff/LEVEL.toml --only mutants -j 4`` into its own folder
under ``build/reset-mutants``. The before figures equal those of runs 006
and 010. The top took 300 s before and 267 s after, the partition 98 s and
96 s.

=========== ======== ================ ================ =====
Level       Draw     Before           After            Bar
=========== ======== ================ ================ =====
pekan_dcb   all      28 of 30         29 of 30         26
pekan_dcb   control  19 of 20         19 of 20         14
dcb_layer   all      29 of 30         30 of 30         26
dcb_layer   control  17 of 20         18 of 20         14
=========== ======== ================ ================ =====

Three of the earlier survivors are now caught, each by ``reset_test``::

  12,all,caught,test=reset_test,rtl/top/dcb_resolve.sv:49: u_resolve.station_sof is never reset
  10,all,caught,test=reset_test,rtl/layer/dcb_chain_station.sv:21: u_c0.out_sof is never reset
  108,control,caught,test=reset_test,rtl/common/dcb_skid_buffer.sv:36: u_stations.g_in[2].u_station.skid_valid is never reset

The stale field start of mutants 12 and 10 leaves the resolve as
``pix_tuser`` without a pixel, two and 18 cycles after the release. The
stale TUSER beat of mutant 108 is taken by the writer of ``u_layer2`` when
the pending commit prepares line 0, so line 0 of the next field is merged
from the wrong beats and STATUS of node 3 reads 0x0B instead of 0x10::

  tb: cycle 7697: pix_tuser 1 and pix_tlast 0 without a pixel
  tb: cycle 9016: line 9 pixel 39: expected Y 578 C 475 K 1023 tuser 0 tlast 0, seen Y 605 C 317 K 1023 tuser 0 tlast 0
  tb: cycle 10014: ring frame 92 came back as 40 02 0000000b, expected 40 02 00000010 (mask ffffffff)

Survivors left
--------------

``u_layer0.u_c3.out_sol`` without reset (top, 5)
  The hold at cycle 28183 leaves a 1 in this flop, which a copy of the
  bench with a probe confirmed on a copy of the RTL whose C3 stations lack
  the reset. The run still passes there. After a ``rst_n`` pulse every
  valid flop is 0, so the stale ``sol`` travels east one station a cycle
  with ``chain_valid`` at 0 beside it. The line reader of each partition
  starts a line only on ``chain_valid`` and ``chain_sol`` together, and
  the resolve does not read the chain's ``sol``. No input reaches the
  difference, so no test can catch the mutant.

``zero_parity`` updated in every phase (top, 99)
  Unchanged from run 006: its inputs change only at a line start, and it
  is read only at line starts.

``stream_line`` advanced on a dropped beat (partition, 95)
  Unchanged from run 010: the mutant is equivalent, which ``make
  mutant-proof`` proves in CI.

``ready_next`` without ``!header_load`` (partition, 107)
  Unchanged from run 010: it needs a line start one cycle after a header
  load, which the raster reference's minimum period rules out.

Weak points
-----------

- The line start in the first cycle after the pulse at cycle 11535 meets an
  active set that the reset has cleared, so it emits no pixels. The run
  shows that it disturbs nothing, not that it was taken.
- No whole sign-off run of either level has run ``reset_test``, so sign-off's
  gate-level check (gatesim) has not run it. A copy of those runs, built from
  the commands of the last sign-off runs, was run on the synthesized and
  final netlists of both levels left in the previous build folder:
  ``reset_test`` passes on all four from three random starts and from all
  ones, and the other seven runs pass on them from one random start and from
  all ones with the changed testbench.
- The mutants by hand and the probe were run on copies of the RTL and the
  testbench in the build folder, which are not kept in the project.
- The pulse falls only in the low phase of a cycle 4k + 3, with both clocks
  low. A pulse with either clock held high is not run.
