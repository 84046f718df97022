015: equivalence of the routed top in two steps
===============================================

The routed top of run 008 is proved equal to its RTL, with the four
partitions kept as boxes compared at their pins. The proof goes through the
synthesized netlist: first the synthesized netlist against the RTL, then the
routed netlist against the synthesized one. Both steps hold ``scan_en`` at 0,
leave ``scan_out`` out, name both clocks and start from the resets held for
four cycles, as run 013 did. You run both with ``make top-final-equiv``, and
``make checks`` runs them together with the fault runs below.

Why run 013 gave no answer
--------------------------

Run 013 compared the routed netlist with the RTL in one step, guided by the
stages that synthesis writes. Those stages lead from the RTL to the
synthesized netlist, and the routed netlist is no longer that netlist. The
layout keeps every logic gate of synthesis under its own name, but it swaps
the flip-flops for scan flops, copies clock gates beside their register
groups, adds two lockup latches to the scan chains and rebuilds the
buffering. The 919 cells of synthesis that the layout dropped are all buffers
(899) and inverters (20).

=============================== ============ ==============
Cells                           Synthesized  Routed
=============================== ============ ==============
All, fill and decap left out    14,422       22,245
Kept from synthesis by name     n/a          13,503
Flip-flops                      5,357        5,357 (scan)
Clock gates                     74           970
Lockup latches                  0            2
Buffers and inverters of repair n/a          3,673
Hold buffers                    n/a          546
=============================== ============ ==============

The one-step job stopped after 1,220 s of its 1,800 s budget with 75 compare
points undecided and no relation found between the registers. Of the RTL's
registers, 2,966 stayed unknown, and 898 registers of the routed netlist had
no partner (the 896 clock gate copies and the two lockup latches). Every
undecided point that the report named is a bit of the multiply-add's
``low_product`` (bits 5 to 20), with cones that grow from 358 gates over 15
inputs and registers to 2,495 gates over 32. That cone holds the same 795
logic gates in both netlists, but repair added 67 buffers and 31 inverters to
it and removed 53 buffers and 9 inverters of synthesis.

The same settings prove the synthesized netlist against the RTL in 4.5 s,
and in 2.6 s without the stages. The multiply-add is therefore within the
checker's reach, and what stopped the one-step job is the distance between
the routed netlist and the netlist that its guide describes.

The attempt
-----------

The proof was split in two, so that each step compares designs that its
checker can relate. The first step keeps the guide with its own netlist: the
synthesized netlist against the RTL, with the stages of the same synthesis
run. The second step compares two netlists that differ only in what the
layout changed, and whose registers carry the names that synthesis gave
them, so the checker relates them without a guide. Each step shows that its
netlist, from reset, behaves as one of its reference's runs, so the two steps
chain into the routed netlist against the RTL.

A box around the multiply-add, proved on its own, was not tried. The two
steps covered the multiply-add in seconds, and a box would have needed a
proof of its own.

The second step was also run by hand with the registers paired one to one.
It passed in 0.7 s, with 5,431 registers paired and 896 clock gate copies,
but on the netlist with one gate changed it ended with no answer and named
40 points of the east node's ring port, none of them near the change. That
form was not kept, because the kept one names the changed gate.

Results
-------

The first row is run 013's. The others are from ``make checks-equiv``, with
four threads and a wall budget of 600 s for each job. Registers count
flip-flops, clock gates and latches.
The checker's own lines are kept with the tools' log excerpts (Tools,
section Log excerpts).

==================== =========== =========== ========== ======== =============== ======== =======
Job                  Reference   Netlist     Result     Points   Registers       Memory   Wall
                                                        compared (ref., netlist)
==================== =========== =========== ========== ======== =============== ======== =======
Run 013, one step    RTL         routed      no answer  0        5,431 and 6,329 1,747 MB 1,220 s
Step 1               RTL         synthesized equivalent 2,152    5,431 and 5,431 489 MB   4.5 s
Step 2               synthesized routed      equivalent 18,223   5,431 and 6,329 245 MB   7.6 s
Step 1, gate changed RTL         synthesized difference 2,152    5,431 and 5,431 542 MB   35.5 s
Step 2, gate changed synthesized routed      difference 18,223   5,431 and 6,329 149 MB   2.6 s
==================== =========== =========== ========== ======== =============== ======== =======

Fault runs
----------

``make top-final-equiv-faults`` copies each netlist with one gate changed and
runs the same step on the copy, which passes only where a difference is
reported. The gate is the first one with a complement in the kit found by
walking back from the data pin of ``u_setup_engine.u_multiply_add.low_product[5]``,
so the fault lies in the block that stopped run 013. In both netlists it is
an XNOR turned into an XOR::

   break_gate: sg13g2_xnor2_1 _12868_ in the data cone of u_setup_engine.u_multiply_add.low_product[5] is now sg13g2_xor2_1, written to build/top/equiv-faults/route.v
   equivalence: build/top/equiv-faults/route ended with exit 1 after 3 s
   equivalence: the difference was found, as it must be

Both steps found the difference at ``setup_in_data[5]`` of the first
partition, and both named ``_12868_`` among the gates that can mend it.

Run time
--------

``make checks-equiv`` took 54 s in all. The two steps took 13 s of it, the
fault runs 38 s, and the rest went to writing the routed netlist from its
database and the references. The proof alone (``make top-final-equiv``)
fits easily in CI.

What the proof leaves out
-------------------------

- The partitions are boxes. The routed partition is proved equal to its RTL
  on its own by ``make layer-final-equiv``, which passed again in 47 s with
  the changed recipe. The proof keeps no other box.
- ``scan_en`` is held at 0 and ``scan_out`` is left out, so the scan path is
  not proved (the scan shift simulation of run 009 covers it). The proof's
  copy of the routed netlist feeds the first partition's scan inputs from the
  scan ports, as in run 013. The copy takes the width of ``scan_in`` from the
  netlist, so it holds for any number of chains.
- Glitches on clocks and resets are not looked for, an x of the RTL may take
  any value in step 1, and nothing before the four reset cycles is compared.
- Sign-off's ``rtl`` check still leaves 46 points of the top (the
  multiply-add) to random cycles. This proof covers them.
