043: paths first, release 1.4 timed flat at 6.667 ns
=====================================================

Before any RTL change for the 150 MHz speed grade, release 1.4's routed
netlists were timed flat at the new period: the ECO partition's netlist in all
four instances and the top's, each with the slow-corner parasitics of its
sign-off run (build of commit 7707e4a, whose layouts equal run 042's), under
release 1.4's top constraints with only the core clock set to 6.667 ns and the
bound on the crossings between ``clk`` and ``ring_clk`` set to the same value.
The port budgets are in nanoseconds and stay as they are. This is an analysis,
not sign-off: ``make paths-release-1.4`` (``flow/paths/``) writes every failing
endpoint with its start, end and slack, and sorts them into classes by start
and end. The sorting fails on an endpoint that fits no class
(``make paths-classes-selftest``, seen to stop on one added endpoint).

Result
------

2,042 endpoints fail setup at the slow corner (with OCV and 0.3 ns of
uncertainty); no endpoint fails hold at the slow corner. Every endpoint falls
in one of eight classes. Counts are over the four partitions and the top.

========================== ========= ======== ============================================== ==============================================
Class                      Endpoints Worst ns Worst path                                     Cause
========================== ========= ======== ============================================== ==============================================
Video writer classify      140       -1.561   ``u_writer.stream_line`` to ``u_ring.sticky``  the stream line compares choose the write
                                                                                             address, the bank's count and the sticky
                                                                                             events in one cycle
Key blend                  360       -1.507   ``u_merge.out_inv`` to ``u_blend.out_data``    a 10 by 10 multiply, a 23-bit add and the
                                                                                             saturation between C1 and C2
SRAM read                  784       -1.474   ``u_vbuf0.u_sram/A_DOUT`` to                   the macro's clock to data out, 7.35 ns at the
                                              ``u_banks.video_rdata``                        slow corner, exceeds the period
Setup engine multiply-add  83        -1.349   ``operand_scale`` to ``u_multiply_add.offset`` the operand select and a 32 by 8 multiply
                                                                                             in one cycle
Line reader shaper         64        -1.099   ``u_reader.write_bank`` to ``u_reader.layer_y`` the bank select of the read word and the
                                                                                             key shaper's multiply in one cycle
West ports                 528       -0.921   ``layer2_tdata`` to ``u_station.out_data``     5.0 ns outside leaves 1.367 ns inside,
                                                                                             through the station's skid select
Edge walker step           80        -0.440   ``u_setup.word_hop`` to the walker's           the step select and a 16-bit add with its
                                              ``value_high``                                 carry in one cycle
Scan half cycle            3         -0.113   ``scan_lockup_9`` to the next partition's      the lockup latch launches on the falling
                                              first scan flop (SCD)                          edge, so the path has half a period
========================== ========= ======== ============================================== ==============================================

The SRAM read comes first in count and third in slack, and the scan chain's
half-cycle path between partitions fails by 0.113 ns, as expected. Four
classes are logic (writer, blend, reader, setup engine, walker), one is the
macro (fixed by the memory rule and its two-cycle exception), one is the
top's west edge (fixed by a register next to each pin) and one is a
constraint (the scan path carries data only in ``shift``).

Synthesis of release 1.4's RTL at 6.667 ns, with the SRAM read given two
cycles, meets the clock by its own estimate (+0.09 ns) but its timing report
with longer wires still shows the walker (-0.51 ns), the blend (-0.41 ns),
the reader (-0.40 ns) and, at the top, the setup engine (-0.75 ns) and the
resolve's output (-0.16 ns). These are the work list of the RTL changes.

Not run here: hold at the fast corner (the period does not change it), and
``shift`` mode (its clocks stay at 40 ns).
