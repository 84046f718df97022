Pekan-DCB bus plan
==================

Four buses cross the partitions from west to east: the sample chain, the four
layer video buses, the setup bus and the register ring. Every bus is
registered at both edges of every partition, so no path crosses more than one
40 um channel, and each partition pays for its own stations inside its four
chain stages. The partitions are identical, so every instance carries the
same stations and feedthrough slots, whether its position uses them or not.

Stations
--------

======== ======================================== ========================================== ==================
Bus      Top, west                                Each partition                             Top, east
======== ======================================== ========================================== ==================
Chain    chain source register beside u_layer0    C0 at the west pins, C3 at the east pins   R0 input station
Video    one skid buffer per layer bus            two-entry skid buffer on each input slot   none
                                                  (west) and each output slot (east)
Setup    engine output register                   setup station, one register each way       none
Ring     west node (node 0)                       ring port, one register (nodes 1 to 4)     east node (node 5)
Scan     first flop of each domain's chain        chain in at scan_in, lockup latch at       last flops, then
                                                  scan_out                                   scan_out
======== ======================================== ========================================== ==================

Feedthrough slots
-----------------

Layer n enters ``u_layer0`` at input slot n and moves one slot down in each
partition it crosses, so it reaches slot 0 of ``u_layer<n>``, where it is
consumed. Every input slot n above 0 passes to output slot n - 1 through the
partition's two stations.

========= ================================= =======================================
Layer     Slots on the way                  Stations from the top's port to slot 0
========= ================================= =======================================
0         u_layer0 slot 0                   top station, u_layer0 input station
1         u_layer0 slot 1, u_layer1 slot 0  3
2         slots 2, 1, 0 of u_layer0 to 2    5
3         slots 3, 2, 1, 0 of u_layer0 to 3 7
========= ================================= =======================================

A beat takes 1 + 2n cycles from ``layer<n>_`` to slot 0 of its partition. The
top ties the unused input slots of later partitions to idle and the last
partition's output slots to ready. So ``u_layer1`` carries two used slots of
its four, ``u_layer2`` one and ``u_layer3`` none.

Wires and repeaters
-------------------

Every west pin of a partition lies at the height of its east partner, on
Metal3 or Metal5, so each wire across a channel is straight and one channel
long. The partition buffers each input at its pin (input buffers and hold
buffers placed by its own flow), and the top's router takes the channel
segment on the same layer as the pins. The top routes no signal over a
partition, because TopMetal1 is blocked there and the partition routes only up
to Metal5. The top's west region drives ``u_layer0`` and the east region takes
``u_layer3`` directly.

Measured slack
--------------

The table gives, for each partition edge and bus, the worst slack in ns of the
paths that cross that edge, from the flat timing of both levels with their
extracted parasitics in all four placed contexts: setup at the slow corner and
hold at the slow and fast corners, in modes ``func`` and ``shift``
(``make checks-flat`` then ``make bus-table``). "No path" marks a bus that no
register uses at that edge.

.. include:: bus_plan_slack.rst

The scan rows include the half-cycle path from each partition's lockup latch
to the next partition's first scan flop, which is the smallest setup slack in
the functional session (+1.553 ns, into ``u_layer1``, run 041) and carries data only in shift.
