046: the top's two mutant survivors at 150 MHz
===============================================

The mutant check of the 150 MHz top (``signoff run signoff/pekan_dcb_150.toml
--only mutants -j 4``, 311 s on commit ae1676c) passes both bars and leaves two
survivors. Neither can be reached by an input sequence that the specification
allows, so no run was changed, the bench keeps its twelve runs and every case
file is as before. The RTL was not changed.

=========== ================ ================ =====
Draw        Before           After            Bar
=========== ================ ================ =====
all         29 of 30         29 of 30         26
control     19 of 20         19 of 20         14
=========== ================ ================ =====

On the RTL of commit 9200c04, whose top station gates its skid entries, the
same two mutants survive, the second numbered 105 (run 044). The check's
lines for the two survivors on commit ae1676c are::

  survivor 6 (all): rtl/layer/dcb_chain_station.sv:22: u_layer0.u_c3.out_sol is never reset
  survivor 106 (control): rtl/top/dcb_setup_engine.sv:180: the case match for 'PHASE_LINE: begin' stuck at 1, in the logic of u_setup_engine.zero_parity

Both were also applied by hand to copies of the RTL in the build folder, each
in two forms: survivor 6 in ``u_layer0.u_c3`` alone, once as a plain flop and
once as a flop that holds its value through the reset, and survivor 106 once
as an update whenever line 0 is prepared and once only in the phases from
``PHASE_LINE`` on. All twelve runs pass on all four copies in the simulator.

Why no run reaches them
-----------------------

``u_layer0.u_c3.out_sol`` without reset (6)
  The flop differs from the design only between a reset and the first clock
  edge after it, or through the whole reset where it holds its value. In that
  time ``out_valid`` of the same station is 0, so the stale ``sol`` leaves for
  ``u_layer1`` beside a valid of 0 and travels east with it, since every
  chain stage registers ``valid`` and ``sol`` side by side. The only reader of
  the chain's ``sol`` is each partition's line reader, which starts a line on
  ``chain_valid`` and ``chain_sol`` together, and the resolve does not read
  it. A start value from the simulator (X, or a random bit) takes the same
  path. The mutant therefore changes no output under any input.

``zero_parity`` updated outside ``PHASE_LINE`` (106)
  ``parity`` depends on ``prepared_line``, ``field_now`` and
  ``active_interlace``. Apart from a reset, which clears ``zero_parity`` as
  well, the first changes only as a preparation starts, ``active_interlace``
  only in ``PHASE_TAKE`` before ``PHASE_LINE``, and ``field_now`` only at a
  line start with ``sof``. ``zero_parity`` is read only at such a line
  start. The two values can therefore differ at a read
  only after a field start that came while the engine was still busy with a
  line-0 preparation, which it ignores. The engine is busy for at most 81
  cycles after a line start, and the line period must be at least the line
  length plus 256 cycles (specification, section Raster and line sequencing,
  and interface specification, section Raster reference). A ``ref_sol`` that
  comes while the chain source emits is ignored and is no line start, so a
  raster with lines of 82 pixels or more cannot reach the mutant even where
  it breaks that rule.

The probes
----------

Probes in the copies (not kept in the project) showed the stale state and
where it goes. In run ``reset_test`` the ``rst_n`` pulse in test mode at cycle
29069 leaves a 1 in ``u_layer0.u_c3.out_sol``, and the run passes::

  tb: cycle 29069: rst_n pulsed low in test mode
  probe: pekan_dcb_tb.dut.u_layer0 C3 out_sol 1 with out_valid 0, rst_n 1 at 193862000
  probe: pekan_dcb_tb.dut.u_layer1 C0 sol 1 with valid 0 at 193869000
  probe: pekan_dcb_tb.dut.u_layer3 C0 sol 1 with valid 0 at 193922000
  BENCH PASS

A case written for the probe alone asserted ``rst_n`` for 40 cycles while a
field start was in ``u_layer0.u_c3``. The holding copy kept the 1 through
all 44 edges of the reset, and the check's own mutant 6 (its bench binary with
``+signoff_mutant=6``) passed as the design does.

Over all twelve runs the setup engine was busy for at most 81 cycles, no
line start came while it was busy, and ``zero_parity`` never differed at a
field start. A second case broke the line period on purpose (a field start
30 cycles after the line start that prepares line 0, on 16-pixel lines of an
interlaced set, then a field start with the same parity). There the design
reads STATUS 0 and the check's own mutant 106 reads ``parity_error``::

  tb: cycle 8469: ring frame 80 came back as 40 02 00000002, expected 40 02 00000000 (mask ffffffff)
  BENCH FAIL: 1 ring errors;

The same case with longer lines, each with the early field start 3 cycles
after the line ends, shows how narrow the window is:

=============== ======================= ================= ===============
Line length     Early field start       Design            Mutant 106
=============== ======================= ================= ===============
16              30 cycles               BENCH PASS        BENCH FAIL
72              75 cycles               BENCH PASS        BENCH FAIL
74              77 cycles               BENCH PASS        BENCH FAIL
76 to 84        79 to 87 cycles         BENCH PASS        BENCH PASS
=============== ======================= ================= ===============

That case is not a run. Its line period is outside the specification, which
gives no outcome for it, and the reference model already disagrees with the
design there (it prepares line 1 at the ignored field start).

Bench time
----------

The bench check took 12 s with -j 4 and gave ``rtl_simulation_s`` = 6.4 s for
all twelve runs, against the 40 s that the bench allows. Twelve is also the
most runs that sign-off takes, so a later test must extend an existing run.

Not done
--------

- No formal proof shows that survivor 106 is unreachable under the line
  period rule. The argument above rests on the engine's phases, which have no
  stall, and on the probe's count of 81 cycles.
- Gate-level runs were not repeated, since no case file changed.
