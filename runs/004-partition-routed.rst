004: partition clock tree, routing and first sign-off runs
==========================================================

The partition was taken from placement to GDS (``make layer-gds``) and through
three full sign-off runs.

Cause and fix
-------------

The first tree clocked the SRAMs at 1.05 ns and the registers at about
1.8 ns. The SRAM clock pins now hang behind the root buffer, which gives
0.85 ns against a register mean of 1.32 ns in sign-off's terms: the SRAMs
are clocked 0.47 ns early, which helps the 7.5 ns read path and the SRAM
input hold.

Run 1 failed structure and crossings, which needed ``[[allow]]`` entries for
the lockup latches, the ignored beat bits and ``test_mode``, and ``[[crossing]]``
entries for the ring node. Runs 1 and 2 failed gatesim from one random start
(seed 3): a reset net that starts low never falls in an event-driven
simulation, so the chain source's registers on a gated clock kept their random
line length and sent a line of matte. The testbench now asserts each reset
twice at the start (run 005). Every run missed setup at ``scan_out[1]`` in
the functional mode by 1.969 ns: chain 1's lockup latch opens on the low
phase, so its path to the port is half a period long. Scan outputs carry data
only in shift, so the functional constraints now give that path a setup false
path with its reason.

Sign-off excerpt, run 3::

   PASS  drc          3 of 3 items passed, 1791 s
   PASS  lvs          10 of 10 items passed, 846 s
   PASS  ir           2 of 2 items passed, 654 s
   PASS  gatesim      14 of 14 items passed, 468 s
   OPEN  slack        39 of 42 items passed, 127 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN dcb_layer (not signed off): 27 passed; open: slack, record

Figures
-------

=================================== ================ ==================
Figure                              Run 2            Run 3
=================================== ================ ==================
Setup WNS slow, functional          -1.969 ns        -1.969 ns
Hold WNS                            +0.086 ns        +0.086 ns
Global route overflow               0                0
Detailed route markers, antennas    0, 0             0, 0
DRC markers                         0                0
IR drop                             0.037 %          0.037 %
Power                               29.8 mW          29.8 mW
Cells                               20,363           20,363
=================================== ================ ==================

The setup miss of both runs is the path to ``scan_out[1]`` alone.
