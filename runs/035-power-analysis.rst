035: power of release 1.2 and of the baseline, by instance, group and unit
===========================================================================

Sign-off measures the partition only in ``u_layer0`` and counts it four
times at the top. ``make power-instances`` measures the block as release
1.3's target states it: the workload run on the routed netlists of both
levels (every partition instance is the routed partition), switching
activity as SAIF for every net, and five power runs at the typical corner on
sign-off's extracted parasitics: the top's own cells and each of the four
partition instances with its own activity. ``make power-analysis`` splits
them by group and unit and counts register loads and SRAM accesses.

Release 1.2 (run 031's build of 58618c1) and the baseline (run 034), in mW:

========== ============ ========= ============ ==========
Run        Release 1.2  Sign-off  Baseline     Change
========== ============ ========= ============ ==========
Top        10.540       10.53     10.359       -0.181
u_layer0   30.070       30.09     30.412       +0.342
u_layer1   30.294       (30.09)   30.632       +0.338
u_layer2   30.073       (30.09)   30.424       +0.351
u_layer3   29.922       (30.09)   30.282       +0.360
Block      130.899      130.89    132.108      +1.209
========== ============ ========= ============ ==========

The method reads within 0.1 % of sign-off at both levels. 69,197 of a
partition's 69,659 pins carry simulated activity; the other 462 are the
antenna diodes' pins, which the netlist does not hold. Three faults of the
method's first version were found on this comparison and mended: the timer
gave no activity to nets behind a macro's clock-to-output arcs (611 pins a
partition, and every net that a partition drives at the top), ideal clocks
put a zero slew on every clock pin, and a pin counted as annotated whatever
rate the timer used. The first version read 30.18 mW for ``u_layer0``.

The run takes about 5.5 minutes: 4 minutes of simulation on one thread, and
14 to 16 s for each power run.

The tables by group, unit and register group, the SRAM accesses and the
list of measures are in the design specification, section Power. In short:
the SRAMs take 48.1 mW of the block, registers 48.9, the clock tree 24.5.
The video stations' 3,472 data bits are clocked on every cycle and load a
new value on 6.4 % of the edges; the four chain stages' data on 15 to 17 %;
the setup station's words on 0.9 %. Each SRAM makes 0.25 reads and 0.25
writes per output pixel (``mdbuf0`` 0.333 writes), the fewest that the
function needs.

The timer weighs an SRAM's clock energy by its enables' duties as if they
were independent, while read enable is the inverse of write enable; weighed
by the states counted in the run, the 16 SRAMs take 57.1 mW where the timer
gives 46.7. Sign-off reads the same way, so the figures compare, and the
revision does not change the SRAMs, but every block figure here is about
8 % low on this account. This is listed as an open item.
