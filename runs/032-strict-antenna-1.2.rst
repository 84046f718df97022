032: stricter antenna check of the release 1.2 GDS
==================================================

The ECO of release 1.2 rerouted 14 nets of the partition on Metal1 to
Metal3 with the router's antenna repair off, since a repair diode would be
a new cell. Sign-off's antenna check passed on both levels (run 030). The
merged top GDS of run 030 (``build/eco/top/pekan_dcb.gds``) was then checked
with the stricter form of the kit's antenna deck of runs 012, 020 and 028,
in which a diode protects a gate only in the ratios of the layers that
already join the two: the same run-time copy of the kit's ``antenna.drc``
with three substitutions, run with ``klayout -b -r strict.drc -rd
input=pekan_dcb.gds -rd topcell=pekan_dcb``.

The deck ran all its rules on the whole flat GDS in 18 min 34 s on one
thread and reported no item in any of its 31 categories.

As before, this check is not part of ``make`` or CI, since the stricter deck
is a run-time copy of the kit's deck changed outside the project.
