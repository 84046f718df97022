018: both levels closed again at the derived outline
====================================================

Both levels were rebuilt on the outline derived from the frozen netlist, with
ten balanced scan chains, the shared scan, set-up and GDS scripts and the
flow's own cell growth removed, and signed off again: ``make layer-signoff``
and ``make top-signoff``, each with ``--record``. Both give SIGNOFF PASS
with the locked outline goals. The partition's run took 19 minutes and the
top's 27. The layouts come from commit 2056af4, and the configurations and
testbench of the runs are those of the same commit.

Before and after
----------------

============================ ====================== ======================
Figure                       Before (runs 007, 008) After (this run)
============================ ====================== ======================
Partition outline            1340.16 x 2010.96 um   1317.12 x 1969.38 um
Partition die area           2.695 mm2              2.594 mm2
Start utilization            50.0 %                 52.0 %
Top outline                  5939.04 x 2075.22 um   5852.64 x 2033.64 um
Top die area                 12.325 mm2             11.902 mm2
Channels                     40.32 um               39.84 um
Partition cells, synth.      14,982                 15,001
Partition cells, placed      20,161                 19,839
Top cells, synth.            14,422                 14,417
Top cells, placed            24,291                 21,835
Partition setup WNS, slow    +1.531 ns              +1.301 ns
Partition hold WNS, fast     +0.085 ns              +0.106 ns
Top setup WNS, slow          +1.511 ns              +1.445 ns
Top hold WNS, fast           +0.092 ns              +0.094 ns
Top shift setup WNS, slow    +3.204 ns              +2.957 ns
Static IR drop               0.037 % and 0.296 %    0.033 % and 0.296 %
Power, typical               29.8 and 129.9 mW      30.0 and 130.6 mW
Scan chains at the top       2, of 2,790 and 14,419 10, of 1,392 to 1,805
                             flops                  flops
Clock spread, top, slow      90 ps                  57 ps clk, 67 ps ring_clk
============================ ====================== ======================

The floorplan check, now holding the start utilization to 52 +- 1 %, fails
the old outline's floorplan (run 007's database)::

   check_floorplan: FAIL utilization: at the floorplan, cells 257422 um2 and SRAMs 1055785 um2
   over the core 2626438 um2 is 50.0 % (start target 52 % +- 1)

and passes the new one at 52.0 %. A channel over 40 um fails its macro
check (test case ``top_channel_wide``).

The static IR drops are the partition's and the top's own, with ideal
supplies at each level's pins, so the two add to 0.329 % against the 3 %
budget. The clock spread is that of the top's balance report, between the
partitions' registers and the top's boundary registers.

Sign-off excerpts, partition::

   PASS  slack        42 of 42 items passed, 115 s
   PASS  gatesim      16 of 16 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 420 s
   PASS  ir           2 of 2 items passed, 424 s
   PASS  drc          3 of 3 items passed, 1134 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dcb_layer: 30 passed; not applicable: frozen, rebuilt, levels, record

and top::

   PASS  crossings    7 of 7 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 163 s
   PASS  slack        45 of 45 items passed, 166 s
   PASS  gatesim      16 of 16 items passed, 448 s
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 27 s
   SIGNOFF PASS pekan_dcb: 31 passed; not applicable: frozen, rebuilt, record

The record check is not applicable because ``--record`` wrote the figures to
``runs/signoff.csv``. Coverage is 100 % of lines and 97.1 % of branches at
the partition, 99.75 % and 98.1 % at the top. Mutants: 30 of 30 and 18 of 20
at the partition, 29 of 30 and 19 of 20 at the top.

Violations on the way, by class
-------------------------------

Each was fixed at its cause before the runs above.

- Constraints. The eight new ``clk`` chains' ports were unconstrained at the
  partition's final report (13 endpoints). The port budgets and the
  functional false paths now cover every chain's ports.
- Set-up. The shared set-up set the don't-use list before any Liberty was
  read, so it named nothing (STA-0101 in every log). It is set after the
  libraries, and the log check now fails on STA-0101.
- Stage stamps. A stage's settings reached every stage behind it, so a
  partition stamp reached through the top took the top's settings, and two
  makes redid the partition's final stage side by side. The settings are now
  private to their stamp.
- Testbench. ``reset_test`` checked ``scan_out`` for its reset value, which
  holds only in the RTL: once stitched, it carries a chain's last element.
  The check left it out, since ``scan_out`` is defined only in shift.
- Port buffers. Setup repair at the top's placement took the ``ring_rst_n``
  buffer out of four reset loads (sign-off's electrical check). Each input's
  own net is now kept to its buffer.
- Crossings. A west strip of a ``clk`` chain ended on the first stage of the
  core reset synchronizer, which then fed ``u_layer0/scan_in[2]``. Every
  strip now ends on an ordinary flop.
- Hold. Folding every small clock gate group into the nearest larger one gave
  a 700 um gated tree, which sign-off timed 0.2 ns slower than the layout
  tool and which missed hold by 21 ps on five scan paths (run 019). A small
  group now joins only a larger group in a tile beside it.
- Clock balance. After that change, two ring_clk groups behind single-register
  gate copies ran 90 ps early (152 ps spread at the slow corner), and four
  clk groups under an early branch already had the smallest two-drive buffer
  (134 ps, then 112 ps). The balance ECO on the routed database can now use
  single-drive buffers and put a trim buffer ahead of a group behind a gate
  copy, over five rounds.

Cell growth
-----------

``make layer-growth top-growth`` on the final databases:

============================= ========= ========= ======== ========
Kind                          Partition           Top
----------------------------- ------------------- -----------------
\                             Run 016   This run  Run 016  This run
============================= ========= ========= ======== ========
Synthesized cells             14,982    15,001    14,422   14,417
Taken out of them             -931      -453      -919     -898
Hold buffers                  +319      +647      +546     +476
Setup repair buffers          +2,255    +582      +3,673   +3,663
Slew, load and fanout buffers +293      +1,164    +243     +285
Clock tree buffers            +999      +1,019    +2,545   +2,525
Clock gate copies             0         0         +896     +818
Antenna diodes                +454      +462      +2,046   +154
Tie cells                     +894      +506      +506     +45
Lockup latches                +2        +10       +2       +10
Scan-in and scan-out buffers  +2        +10       +2       +10
Port buffers                  +834      +835      +329     +330
Other cells                   +58       +56       0        0
Placed cells                  20,161    19,839    24,291   21,835
============================= ========= ========= ======== ========

Three of the four kinds that run 016 traced to the flow are gone: the top's
diodes at partition inputs (each partition has its own beside the first gate
of every loaded input), the ties of one pin each (a tie now drives up to
eight SRAM or partition pins within 40 um), and the placement's trial
buffers (the partition's repair buffers fell from 2,255 to 582, while repair
after placement added 871 slew and load buffers). Clock gate copies stay at
818: the shadow words' registers lie scattered over the west region, and
folding them into fewer copies gave the long gated tree above. The top's
own logic therefore stays above its 12,000-cell estimate with its function
complete, 14,417 cells at synthesis, mostly the shadow and active register
sets; the specification now gives that as the planned size.

What was left out
-----------------

- DRC did not check density, and the block has no fill.
- The top is timed through the partition's views; run 019 gives the flat
  figures.
- IR drop is static, with ideal supplies on each level's own pins.
