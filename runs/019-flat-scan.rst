019: flat timing, skew and scan shift at the derived outline
============================================================

The routed partition and top of run 018 were checked together with the
project's own scripts, as in run 009: ``make checks-flat checks-skew
checks-flat-faults`` for flat timing and skew, ``make checks-scan-layer
checks-scan-faults checks-scan-top`` for the scan shift simulations, and
``make checks-scan-paths-top top-final-chain-check`` for the structure of
the chains. Flat timing reads the top's netlist with the partition's netlist
in each of its four places and each level's parasitics from its sign-off run,
one session for each mode and corner. The sessions at the slow corner now
time hold as well as setup.

Flat timing
-----------

====== ====== ====== ================================ ======================
Mode   Corner Check  Worst slack between registers    Worst slack with ports
====== ====== ====== ================================ ======================
func   slow   setup  +0.943 ns                        +0.943 ns
func   slow   hold   +0.280 ns                        +0.280 ns
func   fast   hold   +0.073 ns                        +0.073 ns
shift  slow   setup  +4.680 ns                        +2.751 ns
shift  slow   hold   +0.280 ns                        +0.280 ns
shift  fast   hold   +0.073 ns                        +0.073 ns
====== ====== ====== ================================ ======================

Every loaded net had parasitics. The bus plan document's section Measured
slack was generated from this run (``make bus-table BUS_TABLE_RUN=019``),
now with hold at both corners. The worst flat hold, +0.073 ns, lies in the
top's own logic, between two registers of the setup engine
(``gen_coef[3].coef[53]`` to ``phase[2]``).

A first flat run, on the top built before the last fixes of run 018, missed
hold at the fast corner by
54 ps, on scan paths between shadow words of the west ring node
(``gen_word[2].word[29]`` to ``gen_word[1].word[29]``, ``SCD``). Sign-off
found the same paths 21 ps short. The capture clock crossed a 700 um gated
tree: folding every small clock gate group into the nearest larger one had
left one gate for registers from y = 338 to 1,507 um. The layout tool timed
the 4.6 kohm root wire of that tree 0.2 ns faster than sign-off's
extraction did, so its hold repair saw +0.134 ns there. Small groups now
join only a larger group in a tile beside them (run 018), and the miss is
gone.

Skew between partitions
-----------------------

Mean register arrivals (ns) from the flat sessions:

======= ======== ========= ========= ========= ========= ======= ================
Corner  Clock    u_layer0  u_layer1  u_layer2  u_layer3  top     Largest distance
======= ======== ========= ========= ========= ========= ======= ================
slow    clk      2.626     2.616     2.607     2.606     2.610   20 ps
slow    ring_clk 2.548     2.562     2.540     2.592     2.550   52 ps
fast    clk      1.021     1.028     0.998     0.995     1.013   33 ps
fast    ring_clk 0.953     0.964     0.945     0.984     0.987   43 ps
======= ======== ========= ========= ========= ========= ======= ================

The limit is 100 ps. The faults of ``make checks-flat-faults`` (a slow link
into ``u_layer2`` and a late clock at ``u_layer2``) failed the timing and
skew summaries as they must.

Scan shift
----------

========= ====== =========================================== =========== ==========
Level     Chains Flops per chain                             Shift       Simulation
========= ====== =========================================== =========== ==========
dcb_layer 10     67, 68 (ring_clk); 353 or 354 (clk)         1,094 cycles 20 s
pekan_dcb 10     1,392, 1,398 (ring_clk); 1,799 to 1,805     5,447 cycles 7 min 27 s
                 (clk)
========= ====== =========================================== =========== ==========

Each chain shifted a walking one and an alternating pattern through, with no
mismatch, and no flop's reset pin moved during the shift (2,963 and 17,209
reset pins watched). One load of the top takes 1,805 cycles, 45 us at
25 MHz, against 14,419 cycles before (run 009). The broken-link and
toggling-reset faults of the partition failed as they must. The top's shift
took 53 minutes in run 009; it now runs in CI on the stitched top, where it
took 6 min 40 s.

The scan path check passes at both levels: every ``scan_in`` bit and every
partition's ``scan_out`` bit reaches exactly one scan input, and all 5,357
scan flops of the top and the four partitions take ``scan_en``. The
floorplan check's chain rules pass on the stitched partition and on the
routed top, with the partitions' segments counted.

What was not checked
--------------------

- Capture mode is not constrained, so the chains' capture paths were timed
  only in mode func.
- The shift simulation runs without delays, one pattern pair per chain.
