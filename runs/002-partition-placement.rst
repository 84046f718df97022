002: partition through placement
================================

The first full-size partition netlist (S = 3) was taken through the floorplan,
the scan swap, the grid and global placement with ``make layer-place``.

Cause and fix
-------------

The grid was first planned as Metal5 straps under TopMetal1. The grid step
stopped with PDN-0179: Metal5 runs parallel to the Metal1 rails and blocks the
stacked vias from the rails to TopMetal1. The partition grid is now Metal1
rails joined directly to TopMetal1 straps, and Metal5 is left to signals.

Straps drawn inside per-SRAM grids were left unconnected to the rest of the
grid (PSM-9098). They now belong to the main grid, at positions read from each
placed SRAM's VDD!, VDDARRAY! and VSS! shapes, and the per-SRAM grids only add
the vias down to the Metal4 pins. The grid stage fails unless every SRAM
supply extent carries at least two straps of its own net.

The early sign-off run could not read the placed DEF against sign-off's
default technology LEF (no ``viaTop1Array`` rule), so both configurations
name the kit's own technology LEF under ``[platform]``.

Figures
-------

========================================= ============================
Figure                                    Value
========================================= ============================
Standard cells after synthesis            15,351
Floorplan, (cells + SRAMs) / core         50.2 %
Scan flops swapped in                     2,963
Setup WNS, slow corner, ideal clocks      +0.842 ns, TNS 0
Hold WNS, fast corner, before the tree    -0.563 ns (SRAM data inputs)
Cells after placement                     18,772 (330,313 um2)
Global route usage, overflow              12.95 %, 0
Equivalence, placed netlist against RTL   equivalent, 14 s
Early sign-off (sdc, constrained, exc.)   21/21, 19/19, 3/3 pass
========================================= ============================

Not checked here: the clock tree, routing and hold after the tree.
