034: baseline of release 1.3, the folded sources laid out again
=================================================================

Release 1.3 is a full-layer revision, so every measure of power is judged
against a rebuild of the folded sources with no power change, not against
release 1.2's layout. The baseline is commit 700edce: release 1.2's function
in the RTL, the layout and synthesis timing with the flow platform's
standard-cell and SRAM Liberty (revision 0.1.3, as sign-off), the
partition's outline fixed at release 1.2's 1317.12 x 1969.38 um, and
otherwise release 1.2's settings. Both levels were built from synthesis to
GDS and signed off in full.

Synthesis gives 15,729 cells for the partition, against 15,001 for release
1.2's netlist with the kit's 0.1.4 Liberty; the start utilization is 52.2 %
(check window 52 +- 0.5 %).

=============================== ============ ============ =============
Figure (sign-off)               Partition    Top          Release 1.2
=============================== ============ ============ =============
Setup WNS, slow                 +1.763 ns    +2.116 ns    +1.434, +1.657
Hold WNS, fast                  +0.092 ns    +0.072 ns    +0.111, +0.096
Placed cells                    20,869       22,794       20,356, 22,737
Wire length                     1.422 m      1.695 m      n/a, 1.854 m
Power on the workload           30.43 mW     132.09 mW    30.09, 130.89
Static IR drop                  0.044 %      0.301 %      0.045, 0.298
=============================== ============ ============ =============

Every check passed at both levels except ``record``, which compares the
figures with release 1.2's recorded ones (setup slack, synthesized cells,
and at the top wire length, beyond their tolerances, as a rebuild must), and
the top's ``levels``, which fails because the partition's run did. The runs
were not repeated with ``--record``, since the baseline is not a release.

Flow against sign-off
---------------------

``make correlate`` on these layouts compares the flow's wire models with
sign-off's parasitics on the worst 300 setup and hold endpoints. With the
same Liberty on both sides, the flow's extracted setup slack at the slow
corner reads 22 ps below sign-off's on average at the partition (sd 13 ps)
and 24 ps below at the top (sd 33 ps), and hold within 3 ps; under release
1.2 the flow read about 0.15 ns low from the Liberty alone. The repair
margins were set again from the same comparison:

=============================== ========== ========== ==========
Setting                         Needs (ns) Set before Set now
=============================== ========== ========== ==========
``LAYER_CTS_SETUP_MARGIN``      0.675      0.545      0.68
``LAYER_CTS_HOLD_MARGIN``       0.125      0.12       0.125
``LAYER_GROUTE_SETUP_MARGIN``   0.311      0.28       0.315
``LAYER_GROUTE_HOLD_MARGIN``    0.087      0.075      0.09
``TOP_CTS_SETUP_MARGIN``        0.361      0.84       0.365
``TOP_CTS_HOLD_MARGIN``         0.090      0.09       0.09
``TOP_ROUTE_SETUP_MARGIN``      0.437      0.56       0.44
``TOP_ROUTE_HOLD_MARGIN``       0.094      0.07       0.095
=============================== ========== ========== ==========

Power of the baseline
---------------------

Measured as release 1.2's (run 035), each partition in its own instance:
top 10.359 mW, ``u_layer0`` 30.412, ``u_layer1`` 30.632, ``u_layer2`` 30.424,
``u_layer3`` 30.282, block 132.108 mW, 100.9 % of release 1.2's 130.899 mW.
The rebuild alone moves the block by +0.9 %: the partition's clock tree
takes 0.28 mW more, with 842 tree buffers, and the synthesis with the other
Liberty gives 728 more cells. Over one line's pixels (84,620 to 103,620 ns of
the workload) sign-off measures the partition at 39.37 mW and the top's own
logic at 11.12 mW.
