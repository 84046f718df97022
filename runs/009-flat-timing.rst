009: flat timing, skew and scan shift of both levels
====================================================

The routed partition of run 007 and the routed top of run 008 were checked
together with the project's own scripts: ``make checks-flat checks-skew
checks-flat-faults`` for flat timing and skew, ``make checks-scan-layer
checks-scan-faults`` and ``make checks-scan-top`` for the scan shift
simulations. Flat timing reads the top's netlist with the partition's netlist
in each of its four places and each level's extracted parasitics
(``read_spef -path`` for every instance), one session for each mode and
corner.

Flat timing
-----------

====== ====== ====== ================================ ======================
Mode   Corner Check  Worst slack between registers    Worst slack with ports
====== ====== ====== ================================ ======================
func   slow   setup  +1.355 ns                        +1.355 ns
func   fast   hold   +0.083 ns                        +0.083 ns
shift  slow   setup  +5.801 ns                        +2.924 ns
shift  fast   hold   +0.083 ns                        +0.083 ns
====== ====== ====== ================================ ======================

Every loaded net had parasitics. The slack of every bus at every partition
edge is in the bus plan document, section Measured slack, which
``make bus-table`` generated from this run. Against the sign-off runs,
flat setup is 0.16 ns below the top's own figure, because the top's run
reads the partitions through their timing views, and flat hold is 2 ps
below the partition's own run.

Skew between partitions
-----------------------

Mean register arrivals (ns) from the flat sessions:

======= ======== ========= ========= ========= ========= ======= ================
Corner  Clock    u_layer0  u_layer1  u_layer2  u_layer3  top     Largest distance
======= ======== ========= ========= ========= ========= ======= ================
slow    clk      2.730     2.743     2.681     2.679     2.714   64 ps
slow    ring_clk 2.782     2.817     2.767     2.762     2.784   54 ps
fast    clk      1.058     1.071     1.041     1.040     1.045   31 ps
fast    ring_clk 1.066     1.099     1.083     1.088     1.084   34 ps
======= ======== ========= ========= ========= ========= ======= ================

The check's limit is 100 ps. Inside each partition the registers spread by
156 ps at the slow corner (54 ps fast), which the partition's own sign-off
run judges.

Failing cases
-------------

Each check was also run on a bad input and failed as it must:

- a slow link into ``u_layer2`` (flat timing, -7.742 ns on the chain into
  ``u_layer2``, and 23 nets without parasitics)
- a late clock into ``u_layer2`` (skew, 1288 ps against ``u_layer0``)
- a broken chain link (scan shift, ``FAIL chain 1`` at the first bit)
- a reset pin that toggles in shift (scan shift, ``FAIL reset pin``)

Scan shift
----------

The partition's shift simulation passed both chains (chain 0 on
``ring_clk``, 135 flops, and chain 1 on ``clk``, 2,828 flops) with every
reset pin held. The top's shift simulation on the routed top with the routed
partition in all four places took 53 minutes on two threads::

   scan: pekan_dcb chains of 2790 and 14419 flops, 17209 flops with a reset pin
   scan: chain 0, 5612 bits compared, 0 mismatches
   scan: chain 1, 28870 bits compared, 0 mismatches
   scan: 17209 reset pins watched, 0 not high at the start, 0 changes during shift
   scan: PASS

Scan paths
----------

The functional mode's setup false paths on chain 1's scan ports rest on the
netlist's structure, which ``make checks-scan-paths`` checked afterwards on the
same routed levels::

   scan_paths: dcb_layer scan_in[1] reaches 1 scan inputs
   scan_paths: dcb_layer 2963 scan flops and 0 partitions take scan_en
   scan_paths: pekan_dcb u_layer0/scan_out[1] reaches 1 scan inputs
   scan_paths: pekan_dcb 5357 scan flops and 4 partitions take scan_en
   scan_paths: PASS

Its self-test fails on a scan input that reaches a D pin, an inverted scan
enable and a partition's scan output that reaches logic.

Not run here: the flat check of the typical corner, which no limit names.
