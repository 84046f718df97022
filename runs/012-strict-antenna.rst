012: stricter antenna check of the flat GDS
===========================================

The partition's abstract carries no antenna figures, so a net that crosses
its edge can break the antenna rule in the flat GDS while the router's check
passes. The route stage of the top puts a diode beside each partition input
and beside each top gate that a partition drives (2,046 diodes). To see that
they hold, the flat GDS of run 008 was checked with a stricter form of the
kit's KLayout antenna deck, in which no diode is taken to protect a gate, so
that every ratio is judged against the limit without protection.

The deck ran all its rules on the whole flat GDS (152.6 million polygons)
in 21 minutes on one thread and reported no item in any of its 31 categories.

This check is not part of ``make`` or CI: the stricter deck is a run-time
copy of the kit's deck, changed outside the project. Sign-off's own antenna
check (``check_antennas`` on the routed wires) passed at both levels in runs
007, 008 and 011.
