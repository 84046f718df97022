006: surviving mutants
======================

The first mutant check with a passing testbench caught 23 of 30 mutants over
all modules (the bar is 26) and 16 of 20 in control logic (the bar is 14).

Each survivor got a better test. Writes and read-backs of SCRATCH with a
pattern and its complement on every node, and reads of every address one bit
away from a decoded one, catch a ring write address bit and the east node's
ID decode. Each layer's CONTROL is written both ways. Depths that meet exactly
on a multiple of 2^15, with odd line depths and odd steps, catch the
multiply-add's least significant bit. Short and long lines go to every layer,
a partition's status is set and cleared three times, and each source restarts
its field just after line 0 starts.

=========== ================ ================ =====
Draw        Before           After            Bar
=========== ================ ================ =====
all         23 of 30         28 of 30         26
control     16 of 20         19 of 20         14
=========== ================ ================ =====

Three survivors remain, and no test can reach them in the functional mode:

- ``u_layer0.u_c3.out_sol`` without reset. Every partition's reset is
  released on the same clk edge, three edges after ``rst_n`` rises, and the
  flop copies a held 0 from the first edge in reset. Its only consumer is the
  next partition's C0, which leaves reset on the same edge.
- ``u_resolve.station_sof`` without reset, for the same reason. It would show
  only with ``test_mode`` at 1 and an ``rst_n`` pulse shorter than a clock
  period, as ``pix_tuser`` high while ``pix_tvalid`` is low.
- ``zero_parity`` in the setup engine updated in every phase. Its inputs
  change only at a line start, and it is read only at line starts, which come
  at least the line length plus 256 cycles apart.
