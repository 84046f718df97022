003: top through placement
==========================

The top was floorplanned and placed around four instances of the partition's
placed abstract, with the partition's slow timing view, by ``make top-place``.

Cause and fix
-------------

The plan gives the west region about 200 um. The top's own cells, counted as
scan flops at 60 % density, need 0.41 mm2, so the generator derives 336 um.
The die stays 5.94 mm wide and comes out 2.08 mm tall.

Left free, the placer put the reset synchronizers and stages in the east
region, and every reset path crossed the die twice. They are now held in a
small region next to the reset pins in the west region.

Without blockages, register pairs of the west region spread along the 40 um
channels and one path missed by 5.9 ns. Soft blockages over the channels keep
them for repeaters.

Figures
-------

=========================================== ==========================
Figure                                      Value
=========================================== ==========================
Die                                         5938.56 x 2075.22 um
Top cells, synthesized / placed             14,427 / 17,738
Setup WNS clk, slow corner, ideal clocks    +0.53 ns, TNS 0
Setup WNS asynchronous group (func view)    +3.34 ns
Electrical violations                       0
IR drop of the top's own cells (13 mW)      0.20 % VDD, 0.11 % VSS
=========================================== ==========================

Not checked here: paths inside the partitions (their view carried no arcs on
the scan pins yet), the clock tree and routing.
