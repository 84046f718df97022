049: a commit held through a clk reset, and the top laid out again
===================================================================

A commit written before or during a ``clk`` reset stays pending and must be
taken at the first line start after the reset (interface specification,
Conflicts and special cases, row Ring access during a ``clk`` reset), and in
test mode a ``ref_sol`` on the first edge after the reset is taken (row
Access just after a reset). Run 048's setup engine decided whether a line
start takes a pending set in the cycle in which the chain source starts the
line, one cycle before ``line_start``. After a reset the request's two-flop
synchronizer shows a held request only from the second edge after the
release, so a line start on the first edge prepared line 0 without the set.
Until the first ``ref_sof`` every line start prepares line 0, but the field
start after it prepares line 1, so the set came a whole field late. The
mend changed the top's RTL alone. The top was laid out again and both levels
were signed off again. Every step ran with ``TOOL_THREADS=8``; the build
folder held run 048's layouts, and each stage was redone from the first whose
inputs changed, which left the partition's layout as run 047 built it.

Faults and their mends
----------------------

=========== ============================================================ =========================================
Commit      Change                                                       Test that failed before and passes now
=========== ============================================================ =========================================
5c2b8a1     Test: run ``reset_test`` ends with a commit written 300      run ``reset_test`` on the RTL of a9292c5:
            cycles before an ``rst_n`` pulse in test mode between        5 ring errors, output lines missing
            lines and a ``ref_sol`` on the first edge after it; the
            case generator lets a commit pending before the release be
            taken by the first line start after it
6f067bf     RTL (top): the line is still chosen in the chain source's    run ``reset_test`` passes, and the
            start cycle; the take is decided in the line-start cycle     other eleven runs pass on their
            from the request as it shows there, and an early             unchanged case files
            ``ref_sof`` that chose line 0 for a pending set takes it
fc57358     Flow (top): before each legalization after decap             the top's eco stage: the legalizer
            insertion, cells off the rows or over another cell move to   carried hold7464 48.2 um, before; a
            the nearest place within three rows whose sites hold only    total displacement of 0.0 um in the
            decap or nothing                                             first round after
a114fa8     Proof: ``make mutant-proof`` takes the top's new survivor    survivor 114 of the top's sign-off on
            114 (``u_layer0``'s ``video_done`` never reset)              fc57358; both proofs pass and fail
                                                                         without their guards
f01446a     Flow (top): the clock balance ECO resizes shared buffers     ``make top-balance`` on fc57358: slow
            above groups that all lie past the window on one side        clk spread 201 ps (limit 100); 88 ps
                                                                         after
=========== ============================================================ =========================================

Before the mend, COMMIT read pending 1 300 cycles after the line start on
the first edge, STATUS of nodes 1 to 4 read 0x10 at the end, and the four
lines of the field after the pulse were missing, since the field ran on the
reset set, whose line length is 0::

   tb: cycle 33273: ring frame 151 came back as 40 01 00000001, expected 40 01 00000000 (mask ffffffff)
   BENCH FAIL: 5 ring errors; output lines missing;

The line chosen in the start cycle is what the line-start tag counts, so it
stays there, and runs ``fields`` and ``lines`` pass as in run 048. The take
alone moved back to the cycle in which run 047's engine decided it. Outside
test mode, by the reset synchronizer's three stages, the same fault would
meet a ``ref_sol`` on the fourth edge after ``rst_n`` rises, which the
specification allows to be lost; no run drives one there.

First attempt
-------------

The top's synthesis gave 16,290 cells and 404,941 um2 (16,297 and 404,900 in
run 048), the floorplan gave the same die, and the top ran to its route stage
without a fault. Its eco stage stopped on the log check, whose pattern for
an illegal placement met the legalizer's warning that on the routed layout
it had carried one cell, ``hold7464``, 48.2 um over 12 rows, since no place
was free nearer.

In the first clock balance round ``clkbuf_leaf_2__01661_`` went from buf_4 to
buf_16 in place and grew over ``hold7464``, and decap filled every free site
near both. Replayed on the saved route database, freeing the decaps in the
pair's span and in the rows above and below still let the legalizer carry the
hold buffer 24 um, because a second resized driver, ``clkbuf_leaf_4__01661_``,
took that room. The legalizer re-places overlapping cells one by one and
shifts no third cell, so the eco stage now moves each such cell itself, the
wider of each overlapping pair and any cell off the rows, widest first, to the
nearest place within three rows whose sites hold only decap or nothing, and
then frees the decaps under it (commit fc57358). The first round then freed
110 decaps, and its legalization moved no cell.

Second attempt
--------------

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` on commit fc57358 gave
SIGNOFF PASS at both levels, with one control mutant more at the top::

   survivor 114 (control): rtl/layer/dcb_video_writer.sv:194: u_layer0.u_writer.video_done is never reset

The top's draw changes with its RTL, and this mutant was drawn for the first
time. At the writer's port it differs after every reset, but only the line
reader reads ``video_done``, as ``complete = video_done && depth_done``, and
the writer reads it only behind ``bank_open``, which the reset clears. The
header load that opens the bank clears ``video_done`` in both designs, and
the edge walker's ``depth_done`` is low from a reset until that load, so no
input reaches a difference and no test can catch it. ``make mutant-proof`` now
proves both halves by abc pdr and shows each proof failing without its guard
(commit a114fa8)::

   mutant-proof: done_guarded: summary: engine_0 (abc pdr) returned PASS
   mutant-proof: done_free: summary:   failed assertion done_miter.done at writer_done_miter.sv:67.7-67.44 step 1
   mutant-proof: walker_guarded: summary: engine_0 (abc pdr) returned PASS
   mutant-proof: walker_free: summary:   failed assertion walker_rule.depth at writer_done_miter.sv:112.7-112.34 step 2

That the line reader is the only reader, and that the writer's and the
walker's header loads are one signal, rests on reading ``dcb_layer.sv`` and
``dcb_line_reader.sv``, not on the proofs.

The same run ended with the top's clock balance missed::

   balance: slow clk spread 201 ps (limit 100) MISSED
   balance: typ clk spread 155 ps (limit 100) MISSED
   balance: fast clk spread 122 ps (limit 100) MISSED

Fifteen groups of the top's boundary registers stayed up to 131 ps past the
window, whose best place held 88 of 103 groups. The tree built on this
netlist feeds the input stations of ``gen_station[1]`` to ``[3]`` through
``clkbuf_13_1_0_clk``, a buf_2 that drives two buf_8 branches of 6 and 7
leaves across 230 um; the leaves were buf_16 already, and the balance
resized only drivers that serve one group. It now also resizes each shared
buffer whose groups all lie past the window on one side, from the buffers
with the most groups down (commit f01446a). In the eco stage the first round
took ``clkbuf_13_1_0_clk`` to buf_4 and both branches to buf_16, the second
took it to buf_8, and the window then held 101 of 103 groups.

Result
------

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` on commit f01446a
(77 min 54 s, both sign-off runs in full, the layouts as built above)
recorded both levels' figures in ``runs/signoff.csv``::

   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: frozen, rebuilt, record
   block_power: 166.713 mW is 146.2 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   flat: func slow setup worst slack 0.537 ns between registers, 0.027 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.114 ns between registers, 0.058 ns with ports, total negative 0.000 ns
   flat: shift slow setup worst slack 2.177 ns between registers, 2.177 ns with ports, total negative 0.000 ns
   skew: PASS
   handoff-check: 8 passed, 0 failed
   decap: FAIL dcb_layer placed 2796 pF is short of the 3135 pF that a pixel cycle needs
   decap: pekan_dcb placed decap covers a pixel cycle

The balance reports were already up to date from the eco stage's trial on
the same inputs and were not rebuilt in this run; they read slow clk 88 ps,
typical 80 ps, fast 90 ps, and ring_clk 66, 37 and 29 ps, all met.

================================== ================= ================= =================
Figure                             Partition (049)   Top (049)         Flat (049)
================================== ================= ================= =================
Setup WNS, slow corner, func       +0.817 ns         +0.030 ns         +0.537 ns between
                                                                       registers, +0.027
                                                                       ns with ports
Hold WNS, fast corner              +0.082 ns         +0.074 ns         +0.114 ns, +0.058
                                                                       ns with ports
Hold WNS, slow corner              +0.303 ns         +0.315 ns         +0.373 ns, +0.317
                                                                       ns with ports
Setup WNS, shift, slow corner      +5.147 ns         +2.182 ns         +2.177 ns
Skew, slow clk                     n/a               88 ps spread      28 ps between
                                                                       means (ring_clk
                                                                       14 ps)
Static IR drop                     0.077 %           0.392 %           n/a
DRC markers, LVS                   0, match          0, match          n/a
Lines, branches                    100, 97 %         99.8, 98.1 %      n/a
Mutants, all and control           100, 95 %         96.7, 90 %        n/a
Cells at synthesis                 15,268,           16,290,           n/a
                                   272,604 um2       404,941 um2
Cells placed (no fill, decap)      21,859,           24,913,           n/a
                                   392,498 um2       622,913 um2
Die                                1324.32 x 1980.72 5931.84 x 2044.98 n/a
                                   um, 2.623 mm2     um, 12.130 mm2
``power_mw`` (goal)                38.89 (40.2) mW   173.48 (176.7) mW n/a
Block power, own instances         38.82, 38.09,     17.96 mW own      166.71 mW
                                   36.66, 35.19 mW                     (171.1)
Decap at a pixel cycle             2796 of 3135 pF,  760 of 747 pF,    n/a
                                   7.70 % (miss)     6.93 %
================================== ================= ================= =================

The partition's figures are run 047's, from the same layout. Against run 048
the top holds 187 cells fewer and 6,919 um2 more, and its wire grew from
1.915 to 2.032 m: the new tree has 103 latency groups where run 048's had
122, and 87 trim buffers went in at the route stage where run 048 put 63. Its
own switched capacitance in the pixel window rose from 90.3 to 92.6 pF, so it
needs 747 pF of decap and holds 760 pF, at a droop of 6.93 %.

Mutants: the partition's only survivor is 98, which ``make mutant-proof``
proves equivalent. The top's survivors are 6, 108 and 114; 114 is proved as
above, and 6 and 108 are run 048's::

   survivor 6 (all): rtl/layer/dcb_chain_station.sv:22: u_layer0.u_c3.out_sol is never reset
   survivor 108 (control): rtl/top/dcb_setup_engine.sv:240: the case match for 'PHASE_LINE: begin' stuck at 1, in the logic of u_setup_engine.zero_parity

Run 046's argument for 108 rests on when ``prepared_line``, ``field_now``
and ``active_interlace`` change: at the start of a preparation, at a line
start with ``sof``, and in ``PHASE_TAKE``. The take in the line-start cycle
enters ``PHASE_TAKE`` on the same edge as run 047's engine did, and changes
neither when those registers load nor the engine's phases, so the argument
stands. It is reasoning, not a proof, and no probe was run for it here.

CI
--

``.ci/run`` ran on a fresh clone of commit fc57358 with an empty HOME, beside
the second attempt's ``make signoff``: 23 of 23 steps passed in 10 min 6 s.
On a fresh clone of commit fcae699 (this run's record, the mutant proof of
survivor 114 in it), beside the clean build below, it passed 23 of 23 steps
in 10 min 5 s::

   ci: failed steps: none
   23 passed, 0 failed

Clean build
-----------

A fresh clone of commit f01446a, in a build folder that started empty, ran
``make signoff TOOL_THREADS=8``. It rebuilt both levels in 55 min 24 s up to
the end of the top's sign-off run: both levels' final DEFs, the partition's
views, both synthesized netlists and the top's LEF and slow view equal this
run's byte for byte, and both GDS files equal it as layouts
(``tests/release_sums.py``'s layout digest). The partition gave SIGNOFF
PASS; the top's run failed only its record check, since that clone held run
048's recorded figures, which this run's record replaced in commit fcae699::

   fail excepted_endpoints: 9302, recorded as 9304 (within 0.02)
   fail wire_length_um: 2.0321e+06, recorded as 1.9147e+06 (within 3.83e+04)

The clone was brought to commit fcae699, which changes no build input but
``runs/signoff.csv``, and the steps from the top's sign-off on ran again in
it (``make top-signoff``, then the power, clock tree, block power, checks,
hand-off, balance and decap steps of ``make signoff``)::

   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: lock, frozen, rebuilt
   block_power: 166.713 mW is 146.2 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   flat: func slow setup worst slack 0.537 ns between registers, 0.027 ns with ports, total negative 0.000 ns
   handoff-check: 8 passed, 0 failed
   balance: slow clk spread 88 ps (limit 100) met
   decap: FAIL dcb_layer placed 2796 pF is short of the 3135 pF that a pixel cycle needs

These steps took 51 min 19 s. The hand-off's routed netlists of both levels
then also equal this run's byte for byte. The partition's sign-off was not
run again in the clone at commit fcae699.

Not run
-------

- ``make correlate`` and the trial measure; no ``--release`` run; neither
  the stricter antenna deck nor the density rules on the GDS;
  ``make release-1.4-check``.
- A ``ref_sol`` on the fourth or fifth edge after ``rst_n`` rises outside
  test mode, with a commit held through the reset.
