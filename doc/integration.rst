Pekan-DCB integration guide
===========================

Pekan-DCB is a hard block in IHP SG13G2 that combines four warped video layers
into one output pixel per clock at 100 MHz. It takes the four layer streams,
the raster reference and the register ring on its west edge, and sends the
output pixels and the ring on its east edge. Inside, one hardened partition
(``dcb_layer``) is placed four times under the top (``pekan_dcb``). This guide
gives what you need to place the block in a chip, connect it, time it and
test it. The ports, registers and protocols are specified in the Pekan-DCB
interface specification, and the design in the Pekan-DCB design
specification. Release 2.0 runs the block at 150 MHz (section 150 MHz speed
grade).

Every table in this guide that comes from the layout (outline, pins, supply
shapes, currents, clock insertion delays, port budgets, scan chains and spare
cells) is generated from the hand-off folder by ``make integration-tables``,
and its header names the routed databases it was read from. The tables
committed here are those of release 1.4's hand-off folder (run 041).
When the block is rebuilt, regenerate them from the new hand-off folder
rather than editing them.

Outline and pins
----------------

.. include:: integration_tables.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

Every signal pin of the block lies on its edge, as follows. Positions are
the pin centres from the block's lower left corner, and each position range
spans the group from its first pin to its last. The LEF view in the
hand-off folder gives every pin's shape.

.. include:: integration_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

Blockages and keep-outs
-----------------------

The block's LEF obstructs each layer below over the share of the outline
given here. Route no chip signal or supply over the block, on any layer, and
reach each pin from outside the outline on its own layer.

.. include:: integration_tables.rst
   :start-after: .. blockages-start
   :end-before: .. blockages-end

The block needs no halo of its own. Its rows stop at its margins (8.16 um at
the west and east edges, 11.34 um at the south and north edges), and nothing
of it lies outside the outline. Your cells and fill next to the block must
keep the kit's spacing rules to the pin and strap shapes on its edge.

Power
-----

The block has one supply, VDD, and its ground, VSS. It has no power ring.
TopMetal2 carries the supply in straps that run east to west over the whole
block, one VDD and one VSS strap per pitch, and the strap ends on the west
and east edges are the block's supply pins. Feed the straps at both ends.
Inside, they join the partitions' TopMetal1 straps, which are the
partitions' own supply pins.

.. include:: integration_tables.rst
   :start-after: .. supply-start
   :end-before: .. supply-end

The grid uses the layers below. Metal5 is left to signals everywhere but
over the SRAMs, because the grid tool cannot keep the rails' stacked vias
under core straps on that layer (Pekan-DCB design specification, section
Departures from the estimates).

========= =============== ====================================================
Level     Layer           Use
========= =============== ====================================================
Partition Metal1          Rails of every row, joined to TopMetal1 by stacked
                          vias
Partition Metal4          The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``,
                          ``VSS!``)
Partition Metal5          Straps over each SRAM, one on every row of its supply
                          pins (2.2 um, 136 to an SRAM), joined down to the
                          pins and up to TopMetal1
Partition TopMetal1       North to south straps over the spine and the SRAMs'
                          supply pins (2.2 um), which are the partition's
                          supply pins
Top       Metal1          Rails of the top's own rows
Top       TopMetal1       North to south straps over the top's own rows
Top       TopMetal2       East to west straps over the whole block, joined to
                          both levels' TopMetal1, with the block's supply pins
                          at their ends
========= =============== ====================================================

The power and current below are from the sign-off power analysis of the
testbench's workload at the typical corner (1.20 V, 25 C). The top's figure
includes its four partitions and their SRAMs, so it is the current that your
grid must bring to the strap ends.

.. include:: integration_tables.rst
   :start-after: .. power-start
   :end-before: .. power-end

Sign-off counts the partition as measured in ``u_layer0`` for each of the
four instances. The instances differ, since each uses fewer video slots than
the one before it and the unused slots' stations stay unclocked from release
1.3 on. Measured each in its own instance on the same workload (run 038,
``make power-instances``), with the current at 1.2 V:

=================== ========== ============ =================================
Instance            Power      Current      Over one line's pixels
=================== ========== ============ =================================
Top's own logic     10.61 mW   8.8 mA       11.4 mW, 9.5 mA (decap run)
``u_layer0``        26.80 mW   22.3 mA      37.6 mW, 31.4 mA (decap run)
``u_layer1``        26.41 mW   22.0 mA      n/a
``u_layer2``        25.53 mW   21.3 mA      n/a
``u_layer3``        24.72 mW   20.6 mA      n/a
Block               114.06 mW  95.1 mA      n/a
=================== ========== ============ =================================

A cycle that carries pixels draws more than the workload's average, since a
third of the workload's cycles carry none: size the supply's response for the
pixel figure. All power figures read the SRAMs about 8 % low, because the
timer weighs their clock energy by their enables as if they were independent
(Pekan-DCB design specification, section Power).

The static IR drop budget of the block is 3 % of the supply per rail,
counted from the TopMetal2 strap ends. Because the drops of the two levels
add, 1.5 % is held inside the partitions and 1.5 % in the top's own grid,
and each level's sign-off run holds it to its share. The drop of your grid up
to the strap ends comes on top of the 3 % and is yours to budget.

The block carries its own decoupling, 11.9 nF in all (2.83 nF in each
partition, 0.61 nF in the top), in decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) that sit in the rows of both levels. It is sized from the
switched charge of a cycle that carries pixels, against a droop of 7 % of the
supply (Pekan-DCB design specification, section Decoupling). The top meets
that. A partition needs 3.14 nF at such a cycle, more than its rows hold,
and droops 7.6 %. Release 1.4 changes no cell, so its decap is release
1.3's. The cells were placed before detailed routing, where each level's
grid analysis showed the largest drop, and fill takes the rest of the rows.
Your own decoupling needs to cover only your grid and package.

=================== ========= ========= =========== ============= ============
Level               Needed    Set       Decap cells Placed        Placed area
                    (nF)      (nF)                  (nF)          (um2)
=================== ========= ========= =========== ============= ============
Partition, each     3.14      3.08      81,609      2.833         1,017,389
Top, own rows       0.57      0.61      17,770      0.610         219,281
Block               13.13     12.93     344,206     11.942        4,288,835
=================== ========= ========= =========== ============= ============

The need is that of a cycle that carries pixels (run 038), and the cells
and their capacitance are counted in the routed databases of release 1.3,
which release 1.4 keeps. A placed-cell count of the block leaves the decap
cells out, as it leaves out fill.

Clocks
------

=============== ======== ==================================================
Clock           Period   Notes
=============== ======== ==================================================
``clk``         10 ns    core clock, every pixel, video and raster port
                         (6.667 ns in release 2.0)
``ring_clk``    40 ns    register ring, asynchronous to ``clk``
both, shift     40 ns    scan shift
=============== ======== ==================================================

Both clocks enter on the south edge. The block needs no phase relation
between them, because every crossing inside it is synchronized. The top's
clock tree balances the registers of all four partitions with the top's own
registers, so the whole block presents one insertion delay per clock.

The insertion delay below runs from the clock port, with the
``sg13g2_buf_2`` driver that the constraints put on it, to the registers'
clock pins. Each figure is midway between the early and the late arrival of
the rising edge, and the mean over the registers is the arrival that the
port budgets count from. At the partition level the delay runs from the
partition's own clock pins.

.. include:: integration_tables.rst
   :start-after: .. insertion-start
   :end-before: .. insertion-end

The top drives each partition's clock pins ahead of the top's registers by
the partition's own insertion delay, as follows. A partition's registers
are clocked at its pin arrival plus its own delay from the table above.

.. include:: integration_tables.rst
   :start-after: .. partition-clocks-start
   :end-before: .. partition-clocks-end

Inside each partition the SRAM clock pins hang on a buffer of their own at
the clock root, so the SRAMs are clocked ahead of the partition's registers.
The early clock gives that time to the SRAM read paths.

.. include:: integration_tables.rst
   :start-after: .. sram-clocks-start
   :end-before: .. sram-clocks-end

Port budgets
------------

The block expects the outside delays below at its ports. Each entry is the
late and the early external delay (``set_input_delay`` or
``set_output_delay`` ``-max`` and ``-min``), counted from the mean clock
arrival at the block's registers, which the hand-off SDC names as a
reference pin. Your logic on the other side must meet them. The budgets
assume that every input is driven by an ``sg13g2_buf_2`` and every output
loaded with 20 fF, 5 % early and late derates on cells and wires, and a
clock uncertainty of 0.3 ns for setup and 0.05 ns for hold.

.. include:: integration_tables.rst
   :start-after: .. top-budgets-start
   :end-before: .. top-budgets-end

The resets have no clocked budget. They are asynchronous, and the bound of
20 ns from each reset port to every flop applies in test mode, where the raw
port drives the resets while the clocks run at 40 ns. In mode func the
scan ports of the ``clk`` chains keep only their hold check, because
``scan_en`` at 0 deselects every scan input. Sample ``scan_out`` only in
shift.

Each partition is timed inside the block against the budget below, one set
for all four instances. A path between two partitions has 4.0 ns inside each
of them, and the 2.0 ns left of the 10 ns period cover the channel, the
skew between partitions and the setup uncertainty. The early budget of 0 ns
is the fastest clock-to-output of a neighbour's register less the 100 ps
allowed for skew between partitions, so every partition pads its own inputs
for hold. The partition's budget SDC is in the hand-off folder.

.. include:: integration_tables.rst
   :start-after: .. partition-budgets-start
   :end-before: .. partition-budgets-end

Timing the block
----------------

You can time the block at the chip level through its Liberty views (slow,
typical and fast), which carry the insertion delays above, or time it alone
from its netlist, parasitics and SDC.

Each hand-off SDC holds the committed constraints of its level and mode as
the timer holds them after reading them the way sign-off does: with the
mode set, the clock tree built and the clocks propagated, in one session of
the slow, typical and fast corners. It therefore differs from the committed
constraints only in form:

- Each port budget names a fixed register clock pin as its reference pin,
  the one nearest the mean clock arrival at all three corners, where the
  committed constraints compute the reference with sign-off's SDC procedures.
- The functional mode holds ``scan_en`` and ``test_mode`` at 0 without the
  switch that lets the layout flow leave them free.
- The clocks are propagated, every collection is expanded to single ports,
  and each driving cell names no library, so each corner takes its own.

The clocks, uncertainties, derates, case analysis and exceptions are the
committed ones. The SDC is written again from the committed constraints at
every hand-off, so a change belongs in the committed constraints, never in
the hand-off SDC.

Three settings of the timer are not part of any SDC, and sign-off uses
them: on-chip variation analysis, and the recovery and removal checks and
the clock gating checks switched on. Read the standard-cell Liberty that
sign-off timed with, the flow platform's copy of the kit's Liberty
(``platforms/ihp-sg13g2/lib`` of the installed flow). The kit's own
``libs.ref`` copy of the standard cells is a later revision, which the open
items describe.

``make handoff`` ends with a check that does exactly this from the hand-off
folder, the kit's SRAM Liberty and that standard-cell Liberty alone. It links each level from its netlist, reads its
SPEF and SDC, times both modes at the slow and fast corners, and compares
the worst setup and hold slack with the sign-off figures that the folder
holds. It fails when a figure is more than 2 ps away or when a file of the
MANIFEST is missing or changed, and ``make handoff-fault`` shows it failing
on a folder with one SPEF left out.

Resets and test mode
--------------------

``rst_n`` and ``ring_rst_n`` are active low. You can assert them at any
time, without a clock, and release them without a synchronizer, because the
block synchronizes the release in each domain. Hold a reset low for at least
four cycles of its clock. Each reset works alone.

============== ==================================================================
Reset          Effect that the host sees
============== ==================================================================
``rst_n``      The output stops, every layer is disabled and every ``tready``
               drops. The ring keeps passing frames, the shadows keep their
               values and a pending commit stays pending.
``ring_rst_n`` The ring, its SCRATCH registers and the refused count are
               cleared, and a pending commit can be cancelled. The running
               field goes on with the active set.
============== ==================================================================

To bring the block up after power-up:

1. Hold ``test_mode`` and ``scan_en`` at 0, and ``rst_n`` and
   ``ring_rst_n`` low.
2. Start ``clk`` and ``ring_clk``, and release both resets after four cycles
   of each clock.
3. Write and commit a whole register set over the ring, as the interface
   specification describes in its register map. The shadow registers have no
   reset, and after ``rst_n`` the active set has every layer disabled, so
   write every register of the set before the first commit.
4. Clear the status bits after the first field.

``test_mode`` at 1 makes ``rst_n`` and ``ring_rst_n`` drive every flop's
reset directly, past the synchronizers, so a shift never toggles a reset.
Hold ``test_mode`` at 0 in mission mode.

Scan
----

Every flop of the block is a scan flop, and every flop but the spare flops
is on a chain. The chains are stitched by location after placement, one
clock domain per chain. Release 2.0 has 11 chains, 2 on ``ring_clk``
and 9 on ``clk`` (10 with 8 on ``clk`` before). Chain m runs from
``scan_in[m]`` on the west edge through the top's flops and the four
partitions, west to east, to ``scan_out[m]`` on the east edge. A ``clk``
chain may pass top flops between two partitions. Each partition's part of a chain, and the block's own, ends in a
lockup latch that opens while its clock is low, so the next stage gets half a
period of hold. The order of every flop is in the chain files of the hand-off
folder.

.. include:: integration_tables.rst
   :start-after: .. scan-start
   :end-before: .. scan-end

To shift, hold ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` and
``ring_rst_n`` high, and run both clocks at 40 ns, which is the period that
mode shift is timed at. Each chain shifts on its own clock. The clock gates
take ``scan_en`` as their test enable, so every gated register shifts.
Sample ``scan_out`` only in shift, because in mode func it follows
functional flops.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a functional fix after
tape-out needs new metal masks only. Each cluster contains one each of
``inv_1``, ``inv_4``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``,
``xor2_1``, ``mux2_1``, ``buf_4`` and the scan flop ``sdfrbpq_1``, which
is the flop that the logic uses. The clusters are placed after global
placement, one at the centre of each tile of the rows, with tiles of at
most 300 um square in the partition and 450 um square in the top. In the
partition they lie over the spine and the band, and in the top over the
west and east regions, the channels and the strip south of the partitions.
Every partition instance carries its own clusters. No point of a level's
rows lies further from a cluster than half a tile's diagonal plus 20 um
for legalization, which is 232 um in the partition and 338 um in the top.
The floorplan check holds every cluster to this mix and reach, and the
spares of each level to 1 % to 2 % of its other cells.

.. include:: integration_tables.rst
   :start-after: .. spares-start
   :end-before: .. spares-end

The position of a cluster is the mean of its cells' lower left corners,
from the level's lower left corner. A spare is named ``spare<n>_<cell>``
after its cluster n, for example ``spare12_mux2_1``. Its outputs are open
and its inputs are tied by tie cells of its own cluster
(``spare<n>_tiehigh_<k>`` and ``spare<n>_tielow_<k>``), each driving at
most eight pins. The reset of the flop and the inputs of ``nand2_1`` and
``and2_1`` are tied high and every other input low, which keeps each
spare at a constant output. The clock of the spare flop is tied low, so
the flop is on no clock tree and on no scan chain. Every spare is held
against resizing and removal in the layout flow, and the routed databases
hold every cluster complete.

To use a spare, move its input pins from the tie net to the nets of the
fix, connect its output, and route only the changed nets. A spare flop
takes its clock from a nearby leaf net of the clock tree, and its hold must
then be checked again.

Release 1.2 used four spares of the partition for its metal-only ECO.
Release 1.3 was laid out anew, so every spare of both levels was free again.
Release 1.4's ECO uses three spares of the partition: the ``or2_1`` of
cluster 8, the nearest to the video writer, for the writer's fix, and the
``or2_1`` and ``mux2_1`` of cluster 7, beside the ring node, for bit 1 of
the ID. Each of the four instances carries the same patch (run 041):

===================== ===================== ===========================================
Clusters              Used                  Free
===================== ===================== ===========================================
Partition, cluster 7  ``or2_1``, ``mux2_1`` 8 (``inv_1``, ``inv_4``, ``nand2_1``,
                                            ``nor2_1``, ``and2_1``, ``xor2_1``,
                                            ``buf_4``, ``sdfrbpq_1``)
Partition, cluster 8  ``or2_1``             9 (the other nine of the mix)
Partition, other 20   none                  200, all ten in each
Partition, all 22     3                     217 of 220
Top, all 38           none                  380
===================== ===================== ===========================================

The lines of the patch are in the hand-off folder
(``eco/dcb_layer_patch.txt``).

150 MHz speed grade (release 2.0)
---------------------------------

Release 2.0 runs the block at 150 MHz, so that it takes a raster at
148.5 MHz (1080p50 and 1080p60) at one pixel per clock. It is a full-layer
revision of both levels with release 1.4's function. Its layout of run 049
gives SIGNOFF PASS at both levels, but it is not yet released.
Release 1.4 stays the current release until it is, and the tables of this
guide stay release 1.4's until release 2.0's hand-off folder replaces them. What changes for integration:

- ``clk`` runs at 6.667 ns in mode func. ``ring_clk`` and the scan shift stay
  at 40 ns, and the two clocks stay asynchronous.
- The port budgets are the same in nanoseconds (5.0 ns west, 4.0 ns east,
  18 ns on the ring), counted as before from the mean clock arrival at the
  block's registers. Your side of each port keeps its budget, and the block
  has less time inside. It registers every west input next to its pin and
  drives ``layer<n>_tready`` and every ``pix_`` output from registers.
- Inside each partition an SRAM is accessed in at most one of any two
  consecutive cycles, and its read data are taken two cycles after the
  read, because the SRAM's access time exceeds the period. You see this only
  as the video writer's rate.
- The video writer writes at most one beat every two cycles, which is one
  pixel per clock, and takes a beat that it discards in one cycle. A source
  may send faster, and ``layer<n>_tready`` then falls while the stations are
  full. No beat is lost.
- The line period must still be at least the line length plus 256 cycles,
  2176 cycles for 1920 pixels. A 1080p60 line is 2222 cycles.
- The port deadline counts at the writer, so it depends on the beats that
  are still to be written when TLAST arrives. A line's pauses have little
  room. At the minimum line period a source may pause for about 45 cycles
  per line in all, and at 2222 cycles about 90, where 1080i at 100 MHz
  leaves about 1,800. The Pekan-DCB interface specification, section
  150 MHz speed grade, gives the deadline and the exact bound.
- The latency from ``ref_sol`` to the first pixel stays at most 24 cycles.
  The Pekan-DCB design specification, section 150 MHz speed grade, gives
  its count.
- Ring nodes 1 to 4 read the layer ID 0x0DCB2000, which tells you the speed
  grade (section Dies of earlier releases). Nodes 0 and 5 keep their IDs.
- The block's power at 150 MHz is held to release 1.4's energy per pixel,
  at most 171.1 mW for the block with each partition measured in its own
  instance, which is about 143 mA at 1.2 V. Size your grid and the supply's
  response for the figures of release 2.0's hand-off folder.
- The outline, the pin positions, the clock insertion delays, the SRAM
  clock lead, the decap and the spare cells follow release 2.0's layouts.
  The ports and their edges are release 1.4's. Regenerate the tables of this
  guide from release 2.0's hand-off folder.

Release 1.4
-----------

Release 1.4 is a metal-only ECO of release 1.3's routed partition. The
video writer counts a word toward the end of its bank only in a cycle in
which it takes a beat, and ring nodes 1 to 4 read ID 0x0DCB1002. What
changes for integration:

- A layer source may pause before any beat of a line, the last beat
  included, as long as the line's TLAST still meets the port deadline
  (Pekan-DCB interface specification, section Pauses). Dies of earlier
  releases need the rule in section Dies of earlier releases.
- No cell is added, removed, moved or resized, and the block's outline,
  pins, supply shapes and blockages are release 1.3's. The top's own layout
  does not change, and its four instances take the new partition.
- The partition's masks that change are Metal1, Via1, Metal2, Via2 and
  Metal3, in the partition's GDS and in the block's GDS merged with it (run
  041). Every other mask is release 1.3's.
- The hand-off folder holds the ECO partition's netlist, parasitics, timing
  views and GDS, the block's GDS merged with it, the top's timing views
  written again on the ECO partition's, and the patch's lines.
- The partition's decap is release 1.3's and still falls short at a cycle
  that carries pixels (see Power above).

Dies of earlier releases
------------------------

Every die made before release 1.4 carries a fault in the video writer. You
can tell the dies apart by the ID register of ring nodes 1 to 4 (address
0x00, one node in each partition), read over the ring as the Pekan-DCB
interface specification describes in its register map. Nodes 0 and 5 read
0x0DCB0003 and 0x0DCB5000 in every release, so they do not tell the dies
apart.

=========== ============ ==============================================
Layer ID    Releases     Video writer
=========== ============ ==============================================
0x0DCB1000  1.0 and 1.1  drops a line's last beat at a pause
0x0DCB1001  1.2 and 1.3  drops a line's last beat at a pause
0x0DCB1002  1.4          a pause before any beat is safe
0x0DCB2000  2.0          a pause before any beat is safe, within the
                         pause bound of the 150 MHz speed grade
=========== ============ ==============================================

On a die whose layer ID is below 0x0DCB1002, the write bank of a partition
closes one word short when its slot 0 has no beat for a cycle while the bank
lacks exactly one word of the line. The line's last beat is then discarded,
no status bit is set, and the layer is transparent at the line's last two
pixels, where the layers behind it or the matte show. The stations between
the port and slot 0 are skid buffers that pass beats at full rate, so a
pause at ``layer<n>_`` reaches slot 0 unless beats already wait in the
stations. On those dies a layer source must therefore:

- keep ``layer<n>_tvalid`` asserted from the transfer of each line's
  second-to-last beat until its last beat transfers. Present the last beat
  in the cycle after the second-to-last one transfers, and hold it until
  ``layer<n>_tready`` takes it, as AXI4-Stream requires.
- not use a line length of 2 pixels. A line of one beat lacks one word from
  the moment its header arrives, so no rule at the port covers it.

Pauses before any other beat and between lines are safe on every die, and
so is a wait for ``tready``, since the stations then hold the beats. A
source that cannot keep the rule should be paired only with dies of release
1.4 or later (0x0DCB1002 or 0x0DCB2000).

Release 1.3
-----------

Release 1.3 is a full-layer revision of release 1.2: the function is release
1.2's, and every mask is new. The block's outline, ports, pin places, supply
pins and partition outline are release 1.2's. What changes for integration:

- The data outputs of the pixel stream, the sample chain, the video slots
  and the setup bus are defined only while their valid is high; between
  beats they hold their last value (Pekan-DCB interface specification,
  section Data defined only with a valid).
- The block draws 14.6 % less power on the workload, and a partition's
  decap is larger (see Power above).
- The hand-off folder holds one SDC for each level, mode and corner, since
  the port budgets' reference pins follow the registers' mean arrival at
  each corner.

Fill and density
----------------

The block has no metal or active fill, and its GDS has not been checked
against the kit's density rules, so both are left to the chip's fill. The
LEF obstructs every layer over the block, so a fill step that reads the LEF
leaves the block empty. Run the chip's fill on the merged GDS with the
block's area included, so that every window over the block meets the rules
of the kit's density deck:

============= ========================================== ==============
Rule          Layer and window                           Density
============= ========================================== ==============
AFil.g, g1    Activ, whole chip                          35 % to 55 %
AFil.g2, g3   Activ, any 800 x 800 um window             25 % to 65 %
GFil.g        GatPoly, whole chip                        at least 15 %
Mn.j, k       Metal1 to Metal5, whole chip               35 % to 60 %
MnFil.h, k    Metal1 to Metal5 with fill, any 800 x 800  25 % to 75 %
              um window
TM1.c, d      TopMetal1, whole chip                      25 % to 70 %
TM2.c, d      TopMetal2, whole chip                      25 % to 70 %
============= ========================================== ==============

Hand-off folder
---------------

``make handoff`` builds the hand-off folder (``build/handoff``) from the
routed databases and the sign-off runs, then runs its check. Every file is
listed with its SHA-256 checksum in ``MANIFEST``.

================= ==================================================================
Folder            Content
================= ==================================================================
``odb``, ``def``  routed databases of the partition and the top. The DEF is the
                  exchange format; the ODB is the layout flow's own database
``gds``           the flat GDS of the block, partitions merged, and the
                  partition's own GDS
``lef``           abstracts of the block and of the partition
``lib``           Liberty views of both levels at the slow, typical and fast
                  corners
``netlist``       Verilog netlists of both levels with scan, fill cells left out
``spef``          the parasitics that sign-off extracted for each level, one
                  SPEF for each corner
``sdc``           constraints of both levels in modes func and shift, one file
                  for each corner (``LEVEL_MODE_CORNER.sdc``)
``budgets``       the partition's port budgets
``scan``          the order of every scan chain at each level
``timing``        the clock insertion delays of both levels
``reference``     the sign-off figures the check compares with
``doc``           the bus plan with its measured slack
``eco``           the lines of release 1.4's gate-level patch of the partition
================= ==================================================================

Open items
----------

- The block has no fill, and its densities were not measured. The chip's
  fill must bring every layer within the rules above.
- Sign-off timed the cells with an earlier revision of the standard-cell
  Liberty (0.1.3) than the kit's own ``libs.ref`` copy (0.1.4). On the
  layouts of run 011, the hand-off check's sessions read with the later
  revision 147 ps (partition) and
  250 ps (top) less setup slack at the slow corner, and 33 ps and 34 ps less
  hold slack at the fast corner. Every slack stays positive, but no sign-off
  run used that revision.
- Only modes func and shift are constrained. The capture cycle of a scan
  test is not timed, so run it no faster than the shift clock until a capture
  mode is added.
- The partition's grid has Metal5 straps over its SRAMs only. Core straps
  over the band and the spine stopped the grid stage or changed no drop
  (runs 017 and 022), so the rails join TopMetal1 directly.
