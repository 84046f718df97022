017: Metal5 straps in the partition's grid
==========================================

The specification plans the partition's grid on Metal5 and TopMetal1. The
built grid has Metal1 rails and TopMetal1 straps only, after a first attempt
with Metal5 straps stopped with PDN-0179. This run made a different attempt on
the partition at the outline of RTL freeze (1317.12 x 1969.38 um, the frozen
netlist with ten scan chains): each Metal5 strap laid over a rail of its own
net, so that no strap covers the other net's stacked vias from the rails to
TopMetal1, and the grid joined Metal1 to Metal5 and Metal5 to TopMetal1 as well
as Metal1 to TopMetal1. The first row stands N, so the rails alternate VSS and
VDD up from the core's south edge. A VDD strap on the second rail and its VSS
partner one row above repeat every 8, 16 or 32 rows, 1.6 um wide (0.8 um was
also tried at 16 rows). The lines added to the grid stage were::

    add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {3.78 - $m5_width}] \
      -pitch [expr {$m5_pitch_rows * 3.78}] -offset [expr {3.78 - $m5_width / 2.0}] -starts_with POWER
    add_pdn_connect -grid core -layers {Metal1 Metal5}
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}

Result
------

Every variant stopped in the grid stage with PDN-0179, before placement, so
the attempt could not be judged at global route or by IR drop.

=============== ============= =====================================================
Strap pitch     Width (um)    Grid stage
=============== ============= =====================================================
8 rows          1.6           PDN-0179, 47 channels left on Metal1
16 rows         1.6           PDN-0179, 21 channels left on Metal1
16 rows         0.8           PDN-0179, 21 channels left on Metal1
32 rows         1.6           PDN-0179, 11 channels left on Metal1
=============== ============= =====================================================

::

    [WARNING PDN-0178] Remaining channel (346.3000, 71.6000) - (970.8200, 87.1600) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (346.3000, 128.3000) - (970.8200, 147.6400) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each channel spans the rows of the spine between the SRAM columns (x from
346.3 to 970.82 um) and about 16 to 19 um around one strap pair. None lies in
the middle band, whose rows run the whole core width, and none lies around the
first pair at the south edge. The count follows the number of strap pairs in
the spine, and the strap width does not change it, so spacing to the other
net's vias is not the cause. The grid tool finds the Metal1 rails near each
strap pair in the spine unconnected and cannot repair them.

Decision
--------

The partition keeps Metal1 rails and TopMetal1 straps. The departure in the
specification's floorplan section stays, now with this run's figures. The
grid stage of the signed-off partition is unchanged.
