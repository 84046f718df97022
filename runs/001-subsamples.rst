001: subsamples per pixel at the first synthesis
================================================

The plan fixes ``SUBSAMPLES`` after the first synthesis at the value that
brings the partition nearest its estimate of 16,000 cells. The partition RTL
was synthesized three times at the slow corner with the project's synthesis
script and constraints, changing only the package parameter.

========== ======= ========= ===================== ===========================
S          Cells   Registers Cell area (um2)       Clock at 10 ns (estimate)
========== ======= ========= ===================== ===========================
3          15,336  2,949     1,317,824 with SRAMs  met, 0.11 ns to spare
4          17,965  3,272     1,357,811 with SRAMs  met, 0.13 ns to spare
5          20,935  3,595     1,396,680 with SRAMs  met, 0.20 ns to spare
========== ======= ========= ===================== ===========================

Three subsamples come nearest (664 cells under the estimate, against 1,965
over at four), so the package sets ``SUBSAMPLES = 3`` and the chain is 138
bits wide. The synthesis log line for each run::

   [FLOW-040] 15336 cells, 2949 of them registers, area 1317823.5; the clock of 10.00 ns is met with 0.11 ns to spare
   [FLOW-040] 17965 cells, 3272 of them registers, area 1357810.5; the clock of 10.00 ns is met with 0.13 ns to spare
   [FLOW-040] 20935 cells, 3595 of them registers, area 1396680.0; the clock of 10.00 ns is met with 0.20 ns to spare

The top's own logic, synthesized with the partition as a black box, came to
about 14,800 cells against its estimate of 12,000. Almost 4,000 of its
registers hold the shadow and active register sets, which the plan requires.

Not checked in this run: placement, and the partition's timing in context.
