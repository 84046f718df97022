012: stricter antenna check of the flat GDS
===========================================

The partition's abstract carries no antenna figures, so a net that crosses
its edge can break the antenna rule in the flat GDS while the router's check
passes. The route stage of the top puts a diode beside each partition input
and beside each top gate that a partition drives (2,046 diodes). To see that
they hold, the flat GDS of run 008 was checked with a stricter form of the
kit's KLayout antenna deck. The kit's deck counts a diode as protection even
where only a higher metal joins it to the gate. In the stricter form a diode
protects a gate only in the ratios of the layers that already join the two,
and every other ratio is held to the limit without protection (200).

The deck ran all its rules on the whole flat GDS (152.6 million polygons)
in 21 minutes on one thread and reported no item in any of its 31 categories.

This check is not part of ``make`` or CI: the stricter deck is a run-time
copy of the kit's deck, changed outside the project. Sign-off's own antenna
check (``check_antennas`` on the routed wires) passed at both levels in runs
007, 008 and 011.
