020: stricter antenna check of the flat GDS at the derived outline
==================================================================

Run 018 took the top's diodes off the partitions' inputs, which left 154 of
the 2,046 diodes of run 012, because each partition already has a diode of
its own beside the first gate of every loaded input. The flat GDS of run 018
was therefore checked again with the stricter form of the kit's antenna deck
that run 012 used, in which a diode protects a gate only in the ratios of
the layers that already join the two, and every other ratio is held to the
limit without protection (200). The deck was made as in run 012, from the
kit's ``antenna.drc`` with three substitutions, and run with
``klayout -b -r strict.drc -rd input=pekan_dcb.gds -rd topcell=pekan_dcb``.

The deck ran all its rules on the whole flat GDS (17.8 million Activ and 14.4
million GatPoly polygons, among the others) in 18 minutes on one thread and
reported no item in any of its 31 categories.

As in run 012, this check is not part of ``make`` or CI, since the stricter
deck is a run-time copy of the kit's deck changed outside the project.
