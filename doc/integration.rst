Pekan-DCB integration guide
===========================

Pekan-DCB is a hard block of about 5.94 x 2.08 mm in IHP SG13G2. It takes
four layer streams from the transform engines on its west edge, a raster
reference and the register ring, and sends one output pixel per clock to the
output processor on its east edge. This guide gives what you need to place
it in the chip, connect it and bring it up. The ports, registers and
protocols are specified in the Pekan-DCB interface specification, and the
design in the Pekan-DCB design specification.

Clocks
------

=============== ======== ==================================================
Clock           Period   Notes
=============== ======== ==================================================
``clk``         10 ns    core clock, every pixel, video and raster port
``ring_clk``    40 ns    register ring, asynchronous to ``clk``
both, shift     40 ns    scan shift
=============== ======== ==================================================

Both clocks enter on the south edge. The block needs no phase relation
between them, because every crossing inside it is synchronized. The video
ports, the raster reference and the output pixels are timed on ``clk``, and
the ring ports on ``ring_clk``. The external delays that the block assumes
at its ports are listed in the interface specification, section Top ports.
Your logic on the other side must meet them. The clock insertion delay of
the block comes with its timing views.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. You can assert them at any
time, without a clock, and release them without a synchronizer, because the
block synchronizes the release itself. Hold a reset low for at least four
cycles of its clock. Each reset works alone.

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

After either reset, and after power-up, write and commit a whole set as
described below. The shadow registers have no reset, so their value after
power-up is undefined until the host writes them. The first access after a
reset is described in the interface specification, section Conflicts and
special cases.

The first field after a ``clk`` reset can be partly transparent. Until
the first ``ref_sof``, the block prepares line 0 at every line start, so a
line 0 that an engine delivers early can be cleared again. In interlaced
mode a raster that starts on the top field also sets ``parity_error`` once,
so clear the status bits after the first field.

Programming sequence
--------------------

Registers are reached by 6-byte frames on the ring. Node 0 holds the raster,
matte and layer registers, and nodes 1 to 4 hold the partitions' status.
To load a new set of coefficients:

1. Read COMMIT at node 0 until it reads 0.
2. Write RASTER, MATTE_YK and MATTE_C, and the 16 registers of each layer
   that you use. Write CONTROL with enable 0 for every layer that you do not
   use.
3. Write COMMIT with bit 0 set.
4. Read COMMIT until it reads 0. The set is then active, from the field that
   starts after its line 0 was prepared.
5. Read STATUS at node 0. A refused write count other than 0 means that a
   write arrived while a commit was pending. Clear the count with
   STATUS_CLEAR bit 8 and load the whole set again.

A read of a shadow register returns its defined fields and 0 in every other
bit. Compare only those fields when you check a write, because RASTER
bit 0, for example, always reads 0.

A whole set is 67 writes. Back to back at 25 MHz the frames take about
16 us, well within one field. You can write the shadows at any time,
because a field only ever uses a committed set.

Read STATUS of nodes 0 to 4 once per field to watch for late or short lines,
misplaced TUSER, parity errors and raster overruns, and clear the bits with
STATUS_CLEAR.

Video engines and raster
------------------------

Each engine must honour ``tready``, set TUSER on the first beat of line 0
and TLAST on the last beat of every line, and deliver each line before its
port deadline. The deadline is counted from the ``clk`` edge that samples
the line's ``ref_sol``, and it is 6 cycles earlier for ``layer0_`` than for
``layer3_``. The interface specification, section Port deadline, gives it
for each port. An engine may send the next line as soon as ``tready``
allows, because the block holds back beats that arrive early. The raster reference must
give a line period of at least the line length plus 256 cycles, which a
1080-line raster at 74.25 MHz meets with a wide margin.

Scan
----

=============== ================================================================
Port            Use
=============== ================================================================
``scan_en``     1 while shifting
``test_mode``   1 in every test mode, so that ``rst_n`` and ``ring_rst_n``
                drive the flops' resets directly
``scan_in[0]``  chain 0, the ``ring_clk`` flops, west edge
``scan_in[1]``  chain 1, the ``clk`` flops, west edge
``scan_out``    chain outputs, east edge
=============== ================================================================

Shift both clocks at 40 ns. The chains are stitched after placement, so
their lengths and order come with the final netlist. ``scan_out`` follows
functional flops in mode func, so the chip must sample it only in shift, and
its constraints time it for setup in mode shift alone.

Hand-off views
--------------

The repository's Makefile builds every view from the routed databases with
``make handoff``, into ``build/handoff`` with a list of checksums. The README
says which run they come from and whether it is signed off.

=============== ==================================================================
View            Content
=============== ==================================================================
GDS             flat layout of the block, partitions merged, and the partition's
                own GDS
LEF             abstracts of the block and of the partition, with outline, pins
                and obstructions
Liberty         timing views of the block and of the partition for the slow,
                typical and fast corners, each written in a session of its own
Netlist         Verilog netlists of the top and the partition with scan, fill
                cells left out
SPEF            extracted parasitics of the top and the partition, one extraction
                each, which timing tools read at every corner
SDC             constraints for modes func and shift at both levels
Budgets         the partition's port budgets
Bus plan        stations of the chain, the video buses, the setup bus and the
                ring, with their slack on the routed design
=============== ==================================================================

Floorplan and power
-------------------

======== ======================================================================
Edge     Pins
======== ======================================================================
West     ``layer<n>_*``, ``ref_*``, ``ring_in_*``, ``scan_in``
East     ``pix_*``, ``ring_out_*``, ``scan_out``
South    ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
         ``test_mode``
======== ======================================================================

The west pins lie between y = 910 um and 1207 um, and the east pins between
910 um and 1000 um, on Metal3 and Metal5. ``clk`` and ``ring_clk`` enter
near x = 3090 um on the south edge, and the resets and test controls near
x = 169 um to 184 um. The LEF view gives the position of every pin.

The block routes its signals up to TopMetal1. TopMetal2 carries its supply
in straps 10 um wide at a 50 um pitch, one VDD and one VSS strap per pitch,
which run east to west over the whole block. Connect VDD and VSS at the
strap ends on the west and east edges of the block. Route no chip signal
over the block.

The block's static IR drop budget is 3 % of the supply per rail, measured
from the TopMetal2 strap ends, of which 1.5 % is held inside the partitions
and 1.5 % in the block's own grid. The drop of the chip grid up to the strap
ends comes on top of it and is yours to budget.
