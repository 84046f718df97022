048: a line 0 sent at its own field start, and the top laid out again
======================================================================

A source that sends line 0 of a field late, with its TUSER beat taken by the
port on the edge that samples the field's first ``ref_sol`` or up to two
edges later, lost its layer for the whole field: the writer held the beat
as early, met the header of line 1, waited for the next field's line-0
header with ``tuser_misplaced`` set, and from then on merged every line of
the layer one field late. The interface specification gives a late line as
transparent with ``late_line``, and the field's later lines as merged,
with no exception for line 0. The top's line-start tag was the cause, so the
mend changed the top's RTL alone. The top was laid out again and both levels
were signed off again. Every step ran with ``TOOL_THREADS=8``; the build
folder held run 047's layouts, and each stage was redone from the first whose
inputs changed, which left the partition's layout as run 047 built it.

Faults and their mends
----------------------

=========== ============================================================ =========================================
Commit      Change                                                       Test that failed before and passes now
=========== ============================================================ =========================================
4bb21b6     Test: run ``fields`` ends with fields of 3, 5 and 4 lines,   run ``fields`` on the RTL of a985d74:
            progressive, interlaced and progressive, in each of which    12 ring errors, 4017 pixel errors, every
            one layer's line 0 is taken at the port 0 to 2 edges after   layer's source unfinished
            the field's first ``ref_sol``
03b693f     RTL (top): the line-start tag counts only the line starts    run ``fields`` passes
            that prepare line 0, and the setup engine decides a cycle
            ahead which line a line start prepares
a537616     Flow: no decap in the reset units' fence, and the decaps     the top's route stage: DPL-0038, 47 sites
            in every row that a new cell reaches are freed               short, before; to GDS after
7c36dca     Test: run ``lines`` ends with a TUSER beat that waits at     partition mutant 93 survived every run
            slot 0 through three line-0 headers of length 0              before; run ``lines`` catches it (38
                                                                         pixel errors with the mutant by hand)
=========== ============================================================ =========================================

Before the mend, STATUS of nodes 1 to 4 read 0x09 (``late_line`` and
``tuser_misplaced``) after the first two sets of the new fields and 0x10
(``resync_discard``) after the third, and 57 of the 64 new output lines
differed. The top counted every line start, and a TUSER beat whose tag is
one above its header's is held until the next header (rule 4). That is right
where the next header is of line 0, as in a field of one line, but the field
start of a field of two or more lines prepares line 1. Counting only the
line starts that prepare line 0 keeps the one-line fields as they were
(every line start prepares line 0 there), and a late line 0 now carries its
own header's tag, so rule 4a takes it into its open bank.

The same case at a clock of 10 ns (ring at 60 ns, the cycle counts
unchanged) passed on the new RTL and failed on the old one with the same
counts, in the simulator outside sign-off. The bench of sign-off runs at
6.667 ns only.

First attempt
-------------

The top's synthesis gave 16,297 cells and 404,900 um2 (16,265 and 404,378 in
run 047); its floorplan, derived from them, made the west region one site
wider, so the die is 5931.84 x 2044.98 um. The route stage then stopped::

   route: 63 clock buffers ahead of early groups
   route: 0 decap cells freed for new and resized cells
   [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 47 sites short.

Three of the clock trim buffers drive the reset stage registers and joined
the fence that holds the reset units by their pins (8 rows, 11,927 um2).
Decap insertion had filled the fence with 11,044 um2 of fixed decap beside
its 1,009 um2 of cells, since the fence closes it only to other logic. The
decaps that a new cell overlaps were freed only in the row of its lower edge,
which found none for the two buf_16 buffers that the resizer had left
between rows; with every row of the box counted, the saved database freed
three decaps and the legalizer still lacked 26 sites. The decaps now stay out
of the fence behind a placement blockage that lasts only for their insertion,
and the 760 pF target is met outside it (commit a537616). The top then ran
to GDS::

   route: 21968 decap cells, 273051 um2, 760 pF (target 760 pF)
   eco: setup WNS 0.013 ns, hold WNS 0.103 ns after the setup repair
   eco: 14 delay cells on input paths shortened
   eco: setup WNS 0.031 ns, hold WNS 0.063 ns at the end

The first ``make signoff`` (on commit a537616) gave SIGNOFF PASS for the
partition with one control mutant more than before::

   survivor 93 (control): rtl/layer/dcb_video_writer.sv:155: '!head_valid' stuck at 1, in the logic of u_writer.waited

With the new tag, the four-line fields of run ``lines`` meet their line-0
header with a tag one below it, not one above, so the writer's ``waited``
flag no longer decided anywhere. It decides only for a TUSER beat that waits
at the head of slot 0 through three line-0 preparations, which headers of
line length 0 allow, since each leaves its bank complete at once: run
``lines`` now ends with such a case (commit 7c36dca). With the mutant
applied by hand the run fails on the line after the take::

   tb: line 87, 38 of 38 pixels, latency 20 cycles, 38 mismatches
   BENCH FAIL: 38 pixel errors;

That run was stopped during the top's sign-off, whose bench would have read
case files that had changed under it, and ``make signoff`` ran again.

Result
------

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` on commit 7c36dca
(76 min 42 s, both sign-off runs in full, the layouts as built above)
recorded both levels' figures in ``runs/signoff.csv``::

   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: frozen, rebuilt, record
   block_power: 166.200 mW is 145.7 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   flat: func slow setup worst slack 0.535 ns between registers, 0.033 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.114 ns between registers, 0.027 ns with ports, total negative 0.000 ns
   flat: shift slow setup worst slack 1.718 ns between registers, 1.718 ns with ports, total negative 0.000 ns
   skew: PASS
   handoff-check: 8 passed, 0 failed
   balance: slow clk spread 67 ps (limit 100) met
   decap: FAIL dcb_layer placed 2796 pF is short of the 3135 pF that a pixel cycle needs
   decap: pekan_dcb placed decap covers a pixel cycle

================================== ================= ================= =================
Figure                             Partition (048)   Top (048)         Flat (048)
================================== ================= ================= =================
Setup WNS, slow corner, func       +0.817 ns         +0.034 ns         +0.535 ns between
                                                                       registers, +0.033
                                                                       ns with ports
Hold WNS, fast corner              +0.082 ns         +0.063 ns         +0.114 ns, +0.027
                                                                       ns with ports
Hold WNS, slow corner              +0.303 ns         +0.276 ns         +0.373 ns, +0.276
                                                                       ns with ports
Setup WNS, shift, slow corner      +5.147 ns         +1.718 ns         +1.718 ns
Skew between means, slow clk       n/a               67 ps spread      58 ps (ring_clk
                                                                       24 ps)
Static IR drop                     0.077 %           0.391 %           n/a
DRC markers, LVS                   0, match          0, match          n/a
Lines, branches                    100, 97 %         99.8, 98.1 %      n/a
Mutants, all and control           100, 95 %         96.7, 95 %        n/a
Cells at synthesis                 15,268,           16,297,           n/a
                                   272,604 um2       404,900 um2
Cells placed (no fill, decap)      21,859,           25,100,           n/a
                                   392,498 um2       615,994 um2
Die                                1324.32 x 1980.72 5931.84 x 2044.98 n/a
                                   um, 2.623 mm2     um, 12.130 mm2
``power_mw`` (goal)                38.89 (40.2) mW   173.00 (176.7) mW n/a
Block power, own instances         38.82, 38.09,     17.47 mW own      166.20 mW
                                   36.63, 35.19 mW                     (171.1)
Decap at a pixel cycle             2796 of 3135 pF,  760 of 716 pF,    n/a
                                   7.70 % (miss)     6.77 %
================================== ================= ================= =================

The partition's figures are run 047's, from the same layout; its power
reads 38.8879 mW where run 047 recorded 38.888. The top's setup and hold at
sign-off are the west inputs after the ECO's trade of delay cells, as in run
047, with 18 ps more setup and 12 ps more hold. Its shift setup fell from
+2.395 ns to +1.718 ns. The flat hold with ports at the fast corner fell from
+0.051 ns to +0.027 ns. The top's own switched capacitance in its pixel
window is 90.3 pF, so it needs 716 pF of decap against the 732 pF of run
047, and holds 760 pF.

Mutants: the partition's only survivor is 98, which ``make mutant-proof``
proves equivalent, and mutant 93 is caught by run ``lines``. The top's
survivors are 6 and 108, those of run 046 (6 and 106) and run 047 (6 and
107)::

   survivor 6 (all): rtl/layer/dcb_chain_station.sv:22: u_layer0.u_c3.out_sol is never reset
   survivor 108 (control): rtl/top/dcb_setup_engine.sv:235: the case match for 'PHASE_LINE: begin' stuck at 1, in the logic of u_setup_engine.zero_parity

Run 046's argument for 108 rests on when ``prepared_line``, ``field_now``
and ``active_interlace`` change: at the start of a preparation, at a line
start with ``sof``, and in ``PHASE_TAKE``. Run 047's take at an early field
start changes which line is prepared, and run 048's decision one cycle ahead
changes when it is made, but neither changes when those three registers
load or the engine's phases, so the argument stands. It is reasoning, not a
proof, and no probe was run for it here.

CI
--

``.ci/run`` ran on a fresh clone of commit e45700c with an empty HOME, alone
on the machine: 23 of 23 steps passed in 10 min 36 s (7 min 53 s in run 047,
before runs ``fields`` and ``lines`` grew)::

   ci: failed steps: none
   23 passed, 0 failed

After the writer's comments and the fault patch's context were brought up
to date, it ran again on a fresh clone of commit 126c707: 23 of 23 in
8 min 45 s.

Clean build
-----------

A fresh clone of commit 7abf847 (the writer's comments brought up to date,
with a byte-identical synthesized netlist), in a build folder that started
empty, ran ``make signoff TOOL_THREADS=8`` in 69 min 27 s. Both levels' final
DEFs, the partition's routed netlist and views and both synthesized netlists
equal this run's byte for byte, and both GDS files equal it as layouts
(``tests/release_sums.py``'s layout digest). It ended as this run did::

   SIGNOFF PASS dcb_layer_150: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS pekan_dcb_150: 31 passed; not applicable: lock, frozen, rebuilt
   block_power: 166.200 mW is 145.7 % of release 1.4's 114.064 mW (bound 150 %, 171.1 mW)
   flat: func slow setup worst slack 0.535 ns between registers, 0.033 ns with ports, total negative 0.000 ns
   decap: FAIL dcb_layer placed 2796 pF is short of the 3135 pF that a pixel cycle needs

The clone's runs gave the lock check as not applicable; the runs of this
record compared the lock and passed it.

Not run
-------

- ``make correlate`` and the trial measure; no ``--release`` run; neither
  the stricter antenna deck nor the density rules on the GDS;
  ``make release-1.4-check``.
