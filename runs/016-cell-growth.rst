016: cell growth of both levels
===============================

The partition grows from 14,982 synthesized cells to 20,161 placed cells and
the top from 14,422 to 24,291. ``make layer-growth top-growth`` broke both
growths down on the layouts of runs 007 and 008. The check lists the cells of
every saved stage, finds each placed cell's kind by the name that its stage
gave it, and names the stage that added it. Synthesized cells are matched by
name, so a cell that keeps its name but changes its master counts as
synthesized. The kinds sum exactly to the placed count, and a cell that no
rule names fails the check. Both levels took 27 s together on two threads.

Partition
---------

============================= ====== ===================================== =======================================
Kind                          Cells  Added at stage                        Names
============================= ====== ===================================== =======================================
Synthesized cells             14,982
Taken out of them             -931   placement 836, clock tree 95          synthesized buffers and inverters
Hold buffers                  +319   clock tree 253, global route 66       ``hold*``
Setup repair buffers          +2,255 placement 2,198, clock tree 57        ``rebuffer*``
Slew, load and fanout buffers +293   placement 156, global route 117, more ``fanout*``, ``load_slew*``, ``max_cap*``
Clock tree buffers            +999   clock tree                            ``clkbuf_*``, ``sram_clock_buffer``
Antenna diodes                +454   global route                          ``port_diode_*``
Tie cells                     +894   placement 892, scan stitch 2          named after the SRAMs, ``scan_lockup_tie_*``
Lockup latches                +2     scan stitch                           ``scan_lockup_*``
Scan-in buffers               +2     scan stitch                           ``scan_in_buffer_*``
Port buffers                  +834   placement                             ``input*``, ``output*``
Other cells                   +58    clock tree                            ``remap*`` (logic rebuilt by setup repair)
Placed cells                  20,161
Fill (not counted)            89,227 final                                 ``FILLER_*``
============================= ====== ===================================== =======================================

Of the synthesized cells, 2,963 flops became scan flops and 81 cells were
resized.

Top
---

============================= ====== ===================================== =======================================
Kind                          Cells  Added at stage                        Names
============================= ====== ===================================== =======================================
Synthesized cells             14,422
Taken out of them             -919   placement 899, clock tree 20          synthesized buffers and inverters
Hold buffers                  +546   clock tree 123, global route 423      ``hold*``
Setup repair buffers          +3,673 placement 2,633, clock tree 1,040     ``rebuffer*``
Slew, load and fanout buffers +243   placement 81, global route 130, more  ``fanout*``, ``load_slew*``
Clock tree buffers            +2,545 clock tree 2,506, route 39            ``clkbuf_*``, ``clock_trim*``
Clock gate copies             +896   clock tree                            ``*_copy*``
Antenna diodes                +2,046 global route                          ``partition_diode_*``
Tie cells                     +506   placement 252, global route 252, more named after the partitions
Lockup latches                +2     scan stitch                           ``scan_lockup_*``
Scan-in buffers               +2     placement                             ``input*`` on ``scan_in``
Port buffers                  +329   placement                             ``input*``, ``output*``
Placed cells                  24,291
Fill (not counted)            56,733 final                                 ``FILLER_*``
============================= ====== ===================================== =======================================

Of the synthesized cells, 5,357 flops became scan flops and 134 cells were
resized. Hold repair made delay cells of a further 58 buffers in the
partition and 169 in the top, most of them port buffers.

Cells that the flow adds
------------------------

The check's findings on the final databases::

   ties: 896 tie cells, 894 with one load, 0 driving a diode; loads: macro pin 892, cell 6, flop D 3
   ties: 508 tie cells, 507 with one load, 252 driving a diode; loads: diode 252, macro pin 252, cell 6
   diodes: 2046 diodes on 1971 nets, 75 beyond the first on a net, 1637 on nets into a macro; nets driven by: macro output 1322, cell output 472, tie cell 252
   clock gates: 970 gates, 1930 tree buffers under them; 893 gates drive 8 sinks or fewer, with 1350 tree buffers under them; gates by sinks: 1 345, 3-8 317, 2 231, over 8 77

The first line is the partition's, the others the top's. Four kinds come
from the flow rather than the design, and the flow could remove them. None
of the fixes below was tried, so each saving is an estimate until a rebuild
shows it.

============================== ========== ===================== ===========================================
Kind                           Level      Cells                 Proposed fix
============================== ========== ===================== ===========================================
Diodes at partition inputs     top        1,884 and 252 ties    leave out the input branch of the diode
                                                                loop in ``flow/top/groute.tcl``
Tie cells, one for each pin    partition  892, about 774 saved  group the ties of each SRAM after placement
                                                                in ``flow/layer/place.tcl``
Clock gate copies              top        896, about 460 saved  a least group of 8 registers in
                                                                ``flow/top/cts.tcl``
Buffers of timing-driven       partition  2,198 added,          ``-keep_resize_below_overflow 0`` on
placement                                 836 taken out         ``global_placement`` in ``flow/layer/place.tcl``
============================== ========== ===================== ===========================================

Diodes at partition inputs. The top's global route puts a diode beside each
partition input pin, 1,884 in all (``flow/top/groute.tcl``, the ``INPUT``
branch under "Protect every gate that a partition reaches"). The partition's
own global route already puts a diode beside the first gate of each of its
454 loaded inputs (``flow/layer/groute.tcl``), on the same net, and the other
17 inputs of each partition have no gate behind them. A diode beside the gate
protects it in the ratios of every layer, which is the rule of run 012, so
the top's diodes at partition inputs add nothing. Of them, 252 sit on tied
inputs, where the repair after global route split the tie net and gave each
diode a tie cell of its own. The findings count by net, so these 252 fall
outside the 1,637 diodes on nets into a macro. Without the input branch,
2,136 cells leave the top. The 162 diodes beside top gates that a partition
drives would stay, since the abstract carries no figures for the
partition's output drivers. The flat antenna check of run 012 must then be
run again.

The partition's own diodes are needed: with them disconnected, the router's
antenna check of the routed partition finds 358 of the 454 input nets over
the limit, on the wires from the edge pins to the input buffers.

Tie cells. The design repair of the placement stage gives every tied pin its
own tie cell: 892 in the partition, one for each constant pin of the SRAMs
(234 on each mask and depth SRAM and 212 on each video SRAM: the BIST inputs,
the bit mask and the unused data bits), and 252 at the top on tied partition
inputs. With up to 8 pins on a tie cell, the kit's fanout limit, the
partition needs 118 ties and saves 774, which is 3,096 cells in the flat
chip. A short step after ``repair_design`` in ``flow/layer/place.tcl`` can
join each SRAM's tied pins to one tie cell for every 8 neighbouring pins and
keep later repair off these nets with ``set_dont_touch``. The same step in
``flow/top/place.tcl`` would take the top's 252 to about 32.

Clock gate copies. The top's clock tree stage copies each clock gate for
every 150 um tile of its registers (``TOP_CTS_GATE_SPAN_UM``), with no least
group size. The 74 gates became 970, of which 345 drive one register and 231
drive two, and the gates with 8 registers or fewer carry 1,350 tree buffers.
With a least group of 8 registers, small tiles folded into the nearest kept
group, about 507 gates would serve the same 4,085 clock sinks. The copies were
made to keep gated branches short, so the skew between partitions must be
checked again after such a change.

Buffers of timing-driven placement. The partition's timing-driven global
placement repairs the netlist while it places and keeps that repair. It took
out 836 synthesized buffers and added 2,198 of its own while placement timing
had +1.09 ns of setup slack. With ``-keep_resize_below_overflow 0`` the
placement leaves the netlist alone, and ``repair_design`` and the later setup
repair add only what the limits and the paths need.

Hold buffers
------------

The hold buffers were not shown to come from the margin. Timed on extracted
wires, the hold slack of the paths through the partition's hold cells is at
least 0.097 ns at the fast corner and exceeds the cells' own delay for most
of them::

   hold slack: 377 hold and delay cells in 295 chains, 0 on no timed path; cells by what their chain feeds: macro pin 215, flop 128, cell 34
   hold slack: the slack of their paths exceeds the delay of 280 cells by 0.05 ns or more at every corner (macro pin 171, flop 85, cell 24)
   hold slack: the slack of their paths exceeds the delay of 606 cells by 0.00 ns or more at every corner (flop 439, cell 167)

The last line is the top's. The figure is an upper bound. A removal trial on
the routed partition took out the 280 cells and timed the rest on extracted
wires: hold then missed by 0.055 ns at the fast corner and 0.144 ns at the
slow corner, since a shorter chain also changes the slews at the SRAM pins
and the wires. Taking out only 79 cells on chains into flops still missed by
0.016 ns. On placement estimates, on which the clock tree stage repairs
hold, one SRAM address path has 0.178 ns of hold slack against 0.564 ns on
extracted wires. On such paths the cells mend a shortfall that the estimate
shows and the extracted wires do not, so there the 0.1 ns margin
(``LAYER_HOLD_MARGIN``) is not the main cause. A rebuild that repairs hold only on global
routes, without the ``repair_timing -hold`` line of ``flow/layer/cts.tcl``
and ``flow/top/cts.tcl``, and with a 0.05 ns margin, would tell how many
hold cells the design needs.

Kinds of the design
-------------------

The clock tree buffers of the partition, the port buffers (every port that
switches needs one), the lockup latches, the scan-in buffers and the remapped
logic are the design's. The top's setup repair buffers were not judged,
since its placement missed setup by up to 6.2 ns on the reset paths across
the die before repair.

Failing case
------------

The check failed as it must on the partition's cell list with one cell of an
unknown name added::

   growth: FAIL no rule for 1 cells named eco_spare_# (sg13g2_buf_4)
   growth: FAIL 1 cells match no rule

Its self-tests (``make checks-selftest``) also fail on a name that no rule
names, on a copy of a buffer named like a clock gate copy, on a missing
module and on unread lines.

Not checked here: none of the proposed fixes was run through the layout, the
antenna trial and the hold removal trial were run by hand on copies of the
databases in memory, and the top's hold figures read the partitions through
their timing views.
