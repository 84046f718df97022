Pekan-DCB design review
=======================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and the budgets. Each row
below is a case that failed under the plan as first written, with its fix
and the test or run that covers it. Rows R12 to R17 were found in the plan's
line sequencing after the first findings had been fixed. Rows R19 to R27
were found when the signed-off design was read as a block owner's
hand-off, and were closed in one rebuild of both levels. Rows R28 to R32
were found when release 1.0 was read as a block that goes on to the chip's
tape-out, and were closed in release 1.1. Rows R33 to R37 are the function
of release 1.2 (design specification, section Release 1.2), and their
tests are runs of the patched testbench in the copy that ``make
eco-source`` made then; rows R38 to R46 are release 1.2's ECO, whose stage
and targets live in its commit (58618c1) and left main with the fold. Rows
R47 to R57 are release 1.3, the full-layer revision that takes in release
1.2's change and brings the block's power down, and rows R58 to R62 (P1 to
P5) are the faults that the review of its plan found. Rows R63 to R69 are
release 1.4, the metal-only ECO of release 1.3's routed partition that
fixes the video writer's count (design specification, section Release
1.4), whose bench runs are those of the patched copy that ``make
eco-source`` makes, and rows R70 to R74 (W1 to W5) are the faults found in review of
that change. Rows R75 to R86 are the steps of release 2.0, the 150 MHz
speed grade (design specification, section 150 MHz speed grade), and rows
R87 to R96 (X1 to X10) are the faults that the review of its plan found. A
The Pekan-DCB design
specification, interface specification and integration guide hold every fix.

The test names are runs of the top-level testbench (``+test=NAME``). The
floorplan check is ``tests/check_floorplan.py``, which runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The host cannot see ``ref_sof``, so about one field in a thousand
       starts during a burst of coefficient writes and runs with a mix of old
       and new edges. The core also read multi-bit shadows of the ring domain
       directly, and a ring reset loaded reset values into the next field.
     - Serious
     - A COMMIT register with request and acknowledge through ``dcb_sync``.
       Shadows are held while a commit is pending, and a ring reset clears
       only the pending request.
     - ``commit``, ``reset_ring``, the crossing check of the sign-off run
   * - R2
     - Line 0 of each field was prepared during the last line of the previous
       field with the old set, so a moving layer's first line used old
       edges, a line length change cut line 0, and in 1080i line 0 used the
       old parity.
     - Serious
     - The write side takes the committed set when it prepares line 0 of the
       next field, and the parity is checked against ``ref_field``.
     - ``fields``
   * - R3
     - A partition had one scan input and output for two clock domains, so
       the ring flops were left off the chains or a chain mixed domains. The
       top's scan ports had no budget and were unconstrained.
     - Serious
     - Two chains per level, chain 0 for ``ring_clk``, a lockup latch per
       chain at each partition's east edge, and 16 ns budgets in mode shift.
     - Scan shift simulation at both levels, early sign-off run in mode shift
   * - R4
     - The reset stage flops feeding each partition were scan flops after the
       ``test_mode`` bypass, so shifting a 0 through them cleared whole
       partitions.
     - Serious
     - A ``test_mode`` multiplexer is the last element of every reset path.
     - Scan shift simulation, which checks that no reset pin moves
   * - R5
     - Metal1 rails and TopMetal2 both run east to west, so a TopMetal2 grid
       alone reached no row of the top's own regions, and a feed at the north
       and south edges carried no current.
     - Serious
     - Vertical Metal4 or TopMetal1 straps join the rails to TopMetal2 in the
       top's areas, and the supply enters at the TopMetal2 strap ends on the
       west and east edges.
     - Floorplan check at the top, grid and IR drop checks of the top's
       sign-off run
   * - R6
     - A line that ended early at beat 700 of 960 showed words 700 to 959
       from a line two lines before, wherever coverage was set.
     - Moderate
     - Each bank keeps its word count, and later words are transparent with a
       sticky status bit.
     - ``lines``
   * - R7
     - With a straight chain and one multiplier per channel, a layer at
       Y = 940 and K = 512 over a matte at K = 0 gave Y = 502, and
       anti-aliased edges darkened after the box average.
     - Moderate
     - The chain and the output are shaped, and each partition shapes its
       layer once per pixel.
     - ``matte``, reference model tests
   * - R8
     - A layer pixel with K = 0 still won the depth test and wrote its depth,
       so a farther layer of a later engine vanished there.
     - Moderate
     - A subsample is not selected when the layer's key is 0.
     - ``matte``, reference model tests
   * - R9
     - The partition budgets had no hold term, so no partition padded its
       inputs, and about 0.08 ns of fast-corner margin was left for skew
       between two partitions' clock trees.
     - Moderate
     - A separate minimum input delay in the partition budgets, and a top
       clock tree that balances the partitions' registers within 100 ps at
       every corner.
     - Flat hold in all four placed contexts at both corners (+0.083 ns),
       the balance report (90 ps at the slow corner) and the flat skew
       check (64 ps), runs 008 and 009
   * - R10
     - An SRAM's ``VDD!`` covers only 38.8 um next to its pin edge, so a
       regular 75.6 um strap pitch hit a given SRAM about half the time, and
       one miss fails all four instances.
     - Moderate
     - The macro grid places at least two straps of each supply across each
       SRAM's supply shapes, found by a query of the placed pins.
     - Floorplan check at the partition, grid, macro and LVS checks of the
       partition's sign-off run
   * - R11
     - The cell ceiling of 32,000 lets a partition twice the estimate pass
       the limits while it starts at 65 % utilization.
     - Moderate
     - No change, because synthesis settings alone move the count by half.
       ``SUBSAMPLES`` is set for the count nearest 16,000, the floorplan
       check holds 52 % start utilization, and the outline becomes an area
       goal at RTL freeze. The first synthesis at the slow corner gave
       15,336 cells at S = 3, 17,965 at S = 4 and 20,935 at S = 5, so S
       is 3.
     - Floorplan check, first synthesis of the partition
   * - R12
     - The write side kept its own line counter and parity and never
       realigned to the raster. After a ``clk`` reset an interlaced stream
       could run on the wrong parity for good, and after an early
       ``ref_sof`` every line was prepared with an offset.
     - Serious
     - Preparation follows the chain's line count, and the parity comes from
       ``ref_field`` as sampled at the last ``ref_sof``.
     - ``fields``
   * - R13
     - The plan gave no rule for a late line, so a bank could hold the video
       of one line and the masks of another.
     - Serious
     - The due line advances at every chain ``sol``. A late line is merged
       as transparent, its stream is discarded through TLAST, and the next
       bank takes the next due line.
     - ``lines``
   * - R14
     - A stream that resumed in mid-field after a ``clk`` reset had no rule
       and could be written as the wrong line.
     - Moderate
     - At line 0 the writer discards beats until TUSER, and a TUSER beat on
       another line waits until line 0 is due.
     - ``lines``
   * - R15
     - A ring reset between the two takes of a set (write side, then chain
       source at ``ref_sof``) gave the chain and the layers different sets.
     - Serious
     - The whole set, the chain source's part included, is copied into
       ``clk`` registers at the first take. The shadows have no reset.
     - ``commit``
   * - R16
     - Four writers and the setup engine had no common point at which to
       take a set, so partitions could prepare one line with different sets.
     - Serious
     - Only the setup engine takes the set. Line number and length travel in
       each line's header word, and a writer accepts a line only after its
       header.
     - ``commit``
   * - R17
     - A line completed just before its start could not reach C1 in time.
     - Moderate
     - Ready is sampled once at ``sol`` and needs the prefetch registers
       full. The port deadline D is published in the interface
       specification.
     - ``lines``
   * - R18
     - A TUSER beat for line 0 that arrived while the write bank already
       held a complete line 0, or after the swap and before the next
       header, was taken and discarded with the rest of its line instead of
       being held until the next header. In a field of one line every line
       carries TUSER, so an engine that sent ahead lost its lines.
     - Moderate
     - Fixed: the writer holds such a beat until a fresh line-0 bank is
       open, as it holds a TUSER beat on any other line.
     - ``lines``, whose fields of one line have sources that send ahead,
       and the CI step ``bench-fault-writer``, which runs it on a writer
       without the hold
   * - R19
     - No run pulsed a reset in test mode, where the bypass lets the port
       act on every flop and the pulse can fall between two clock edges.
       Test equipment checks the reset network this way, with the clocks
       stopped. A flop without its reset could then keep a field start or a
       video beat through the pulse, and four mutant survivors of runs 006
       and 010, each such a flop, could differ only there.
     - Moderate
     - No change to the design, which passes. Run ``reset_test`` stops both
       clocks, raises ``test_mode`` and pulses ``rst_n`` four times and
       ``ring_rst_n`` once, each alone and for 0.4 clock periods. It checks
       every output at its reset value while the clocks are held, reads
       every ring register back, and sends a ring frame and traffic in the
       first cycle after the release. The pixel checker fails ``pix_tuser``
       or ``pix_tlast`` without a pixel in every run.
     - ``reset_test`` at both levels, run 014, and the CI step
       ``bench-fault-reset``, which runs it on a resolve whose ``pix_tvalid``
       has no reset
   * - R20
     - The partition's outline came from the 0.35 mm2 cell estimate, while
       the frozen netlist has 0.257 mm2 of cells, so the partition started
       at 50.0 % utilization against the 52 % planned.
     - Minor
     - The floorplan stage derives the outline from the synthesized netlist
       at 52 % of the core, about 1.5 times as tall as wide, on whole sites
       and rows: 1317.12 x 1969.38 um, 52.0 %. The floorplan check's window
       is 52 +- 1 %, and it fails the old outline at 50.0 %.
     - Floorplan check (CI, case ``partition_utilization_low``), run 018
   * - R21
     - The top's channels were rounded up to whole sites, 40.32 um, over the
       40 um allowed.
     - Minor
     - Rounded down to 39.84 um (83 sites). The floorplan check fails a
       channel over 40 um.
     - Floorplan check (case ``top_channel_wide``), run 018
   * - R22
     - The partition's grid had no Metal5 straps, unlike the plan.
     - Minor
     - Straps laid only over rails of their own net were tried at 8, 16 and
       32 rows. Each stopped the grid stage with PDN-0179 in the spine's
       rows, so the grid keeps its TopMetal1 straps and the departure stays.
     - Run 017
   * - R23
     - The top's clk chain held 14,419 flops, so one scan load took 0.58 ms
       at 25 MHz.
     - Moderate
     - Ten chains, two on ``ring_clk`` and eight on ``clk``, each cut from
       its clock's flops in strips of equal count at each level and crossing
       the partitions west to east with a lockup latch at every
       ``scan_out``. The longest holds 1,805 flops, and the chains of one
       clock are within 1 % of each other.
     - Floorplan check's chain rules (stitched partition in CI, routed top
       by ``make top-final-chain-check``), scan shift simulation of both
       levels, scan path check, run 019
   * - R24
     - The routed top's equivalence proof gave no answer in 20 minutes, with
       2,966 registers unmatched.
     - Moderate
     - Two steps, the synthesized netlist against the RTL and the routed
       netlist against the synthesized one, so that registers match by name.
     - ``make top-final-equiv`` in ``make checks``, run 015
   * - R25
     - The top's scan stitch, GDS merge and stage set-up repeated the
       partition's.
     - Minor
     - One set of procedures serves both levels (``flow/common``).
     - Both levels rebuilt with them, run 018
   * - R26
     - Flat hold was tabled at the fast corner only, while the specification
       asks hold at both corners.
     - Minor
     - The flat sessions at the slow corner time hold too, and the summary
       and the bus plan's slack table give it in both modes.
     - ``make checks-flat`` with its self-test case, run 019
   * - R27
     - The partition grew from 14,982 synthesized cells to 20,161 placed and
       the top from 14,422 to 24,291, some of it from the flow.
     - Minor
     - Ties share up to eight SRAM pins, placement keeps no trial buffers,
       the top puts no diode at partition inputs, and a clock gate copy needs
       eight registers. The partition now places 19,839 cells and the top
       21,683.
     - ``make layer-growth top-growth``, runs 016 and 018
   * - R28
     - The partition's grid had no Metal5, where the plan puts it on Metal5
       and TopMetal1. Core straps stopped the grid stage with PDN-0179,
       because the grid tool counts a Metal5 strap of either net as an
       obstruction to the rails' stacked vias and cannot repair a rail
       with a layer that runs its own way.
     - Moderate
     - Each SRAM's macro grid lays a Metal5 strap on every row of its supply
       pins, joined down to them and up to the TopMetal1 straps (544
       straps), which takes the drop at the SRAM pins down by 40 %. Core
       straps that the grid tool accepts changed no drop and took routing
       resource, so the band and the spine keep their departure.
     - Run 022, sign-off's grid and IR checks
   * - R29
     - Neither level had decap cells, so only the idle nets' capacitance held
       the supply through a clock edge.
     - Moderate
     - The specification derives the decap from the switched charge per
       cycle and the allowed droop (2.44 nF per partition, 0.504 nF for the
       top's own logic). The route stages insert it where the grid analysis
       shows the drop, before detailed routing, which keeps rule M1.b clean.
     - Run 024, sign-off's DRC and LVS checks
   * - R30
     - No spare cells, so a functional fix after tape-out needed a respin.
     - Moderate
     - Clusters of gates, multiplexers, buffers and scan flops at a regular
       pitch (about 1.1 % of the partition's cells and 1.7 % of the top's),
       tied and held against optimization. The floorplan check holds their
       count, mix and reach.
     - ``make layer-final-chain-check top-final-chain-check`` with the case
       without spares, run 025
   * - R31
     - The layout tool read a long clock wire 0.2 ns faster than sign-off,
       and the repair margins were fixed figures.
     - Moderate
     - The flow's wire values gave every cut a tenth of the kit's
       resistance and left capacitance unscaled at the corners. Both now
       follow sign-off's extraction, and each repair margin is the measured
       spread of the stage's estimate against sign-off.
     - ``make correlate`` in ``make checks``, runs 023 and 026
   * - R32
     - ``make signoff`` from a clean checkout stopped at ``make checks``
       without pytest, which the README did not name.
     - Minor
     - ``requirements.txt`` lists the Python packages, ``make
       python-packages`` installs them, and ``make signoff`` checks them
       first.
     - Release 1.1 from an empty HOME, run 027
   * - R33
     - A layer at the far plane (Zl = 65535) never showed over the matte,
       whose depth is 65535, nor over a sample that an earlier layer took at
       65535, because release 1.1 selected only Zl < inZ.
     - Moderate
     - Release 1.2 selects Zl <= inZ, so a far layer shows over the matte and
       the later of two far layers is in front.
     - ``equal_depth`` (layers 0, 2 and 3 at the far plane), ``matte``
       (layer 3 at the background depth), sign-off fault
       ``eco_strict_compare``
   * - R34
     - Of two coplanar layers the earlier engine stayed in front, where the
       processor's order of layers puts the later engine in front.
     - Moderate
     - Zl <= inZ selects the later layer at equal depth, and it blends over
       the earlier one by its key.
     - ``equal_depth`` (four layers on one sloped plane), ``matte`` (layer 2
       level with layer 0), model test ``test_coplanar_layers``
   * - R35
     - With Zl <= inZ a transparent pixel of a coplanar layer could hide
       the layer at its depth.
     - Moderate
     - None needed: K = 0 is never selected, because the line reader clears
       the coverage mask where K = 0, as in release 1.1.
     - ``equal_depth`` (keyed runs of K = 0 on the coplanar and far layers),
       model test ``test_equal_depth``
   * - R36
     - At the edges of a layer a pixel holds subsamples at that layer's depth
       and others nearer or behind, so a later layer at the same depth must be
       selected in some subsamples of the pixel and not in the others.
     - Minor
     - None needed: depth is compared per subsample.
     - ``equal_depth`` (slanted edges of layers at depths 4000 and 1500
       under a full layer at 4000), model test ``test_equal_depth``
   * - R37
     - Software could not tell a die of release 1.2 from one of release 1.1.
     - Minor
     - The ID of ring nodes 1 to 4 reads 0x0DCB1001. It is bit 0 of the read
       data at address 0x00, in the ``ring_clk`` domain. Nodes 0 and 5 keep
       their IDs.
     - Every run reads the ID of nodes 0 to 5 across the ring at its start,
       and ``equal_depth`` reads them again during a line's output, with
       SCRATCH and the addresses next to 0x00 in nodes 1 to 4
   * - R38
     - The ID's new bit 0 must stay in the ring clock's domain. A patch gate
       taken from a cluster in the video logic, or joined to a ``clk``
       signal, would read the ID across a clock boundary.
     - Moderate
     - The AND gate for bit 0 comes from the cluster nearest the ring node
       (``spare7``, 68 um away) and joins two nets of the node's own read
       decode, both in ``ring_clk``.
     - Sign-off's crossings check on the ECO partition (4 of 4) and its
       gatesim runs, which read every node's ID on the routed ECO netlist,
       run 030; ring read path slack in the ECO report, run 030
   * - R39
     - The spare OR gates lie 90 to 180 um from their comparators, and the
       shared net ``_07291_`` grows from 30 to 462 um, which lengthens the
       compare's paths into the select and depth registers.
     - Minor
     - None needed: the paths through the new gates keep +3.116 ns of setup
       at the slow corner in the flow's timing, against +3.490 ns for the
       select registers' worst path, which does not pass through them.
     - ECO report and sign-off slack of the ECO partition, run 030
   * - R40
     - An ECO on a scan design can break a chain or take a spare flop that a
       chain or the clock tree needs.
     - Minor
     - The patch uses two-input gates only; no spare flop is touched, and the
       chains and the clock tree are those of release 1.1.
     - Scan shift and scan path checks on the ECO netlist, frozen
       ``clock_tree`` and ``base_layers``, run 030
   * - R41
     - Without a frozen check an ECO can move, resize or add cells, or
       reroute wires on masks that are meant to stay, without any check
       failing.
     - Major
     - Both levels have an ECO sign-off configuration with a ``[frozen]``
       table against release 1.1 and goals set before the ECO was run.
     - Sign-off frozen and goals checks of both levels, run 030
   * - R42 (E1)
     - The generic ECO round of the layout notes removes every core spacer
       cell, which in this kit includes ``sg13g2_decap_8``, so all 73,966 decap
       cells of a partition would go. Its plain detailed route also moves
       neighbours and clock trunks on the masks to be held.
     - Major
     - The ECO stage removes no filler and places nothing. A scratch session
       from the patched DEF holds every other net as special wiring, routes
       only the 14 changed nets on Metal1 to Metal3, and splices their wires
       back.
     - Frozen ``base_layers`` and the held layers Via3 to TopMetal1 at
       sign-off, and the ECO report's decap, filler, tie and clock buffer
       counts, run 030
   * - R43 (E2)
     - The top's floorplan and clock tree stamps hash the partition's
       Liberty, so views written from the ECO database would rebuild the
       top's whole layout, which would then no longer be release 1.1's.
     - Major
     - The top's layout stages keep the views of the ECO's start. Only the
       GDS merge, the top's sign-off, flat timing and the hand-off take the
       ECO's views and GDS.
     - The top's final database and DEF against release 1.1's SHA-256 in
       ``make eco-top``, and the top's frozen check, run 030
   * - R44 (E3)
     - 220 spares over 20,070 other cells are 1.096 %, so a patch of 20 gates
       would leave fewer than 1 %, and the mix rule would fail every cluster
       that gave a cell.
     - Moderate
     - The floorplan check reads the used spares from ``eco/patch.txt``. It
       holds used and free spares together to 1 % to 2 %, each cluster's
       free cells to the mix less its used ones, and the reach only of
       clusters with free cells.
     - ``make layer-eco-chain-check``, and the same check failing on the ECO
       layout with ``spare13_or2_1`` left off the list, run 030
   * - R45 (E4)
     - A bound on rerouted nets of "the patch's nets and the neighbours that
       the record names" grows with whatever the router moves, so it cannot
       fail.
     - Moderate
     - ``nets_rerouted`` is bounded at 14 before the run: the patch's four
       new nets, the six nets whose pins change and the four freed tie
       nets.
     - Goals of the partition's ECO sign-off run, run 030
   * - R46 (E5)
     - The start database cannot be shown equal to release 1.1's from a clean
       checkout, because the hand-off checksums lie in ``build/`` and the GDS
       and SPEF carry dates.
     - Moderate
     - ``eco/start.sha256`` holds the SHA-256 of release 1.1's final
       partition and top databases and DEFs from a clean build of its
       commit. The ECO stage stops when the rebuilt start differs.
     - ``make eco-start-selftest`` stopping on a copy with one byte changed,
       run 030, and the clean checkout of run 031
   * - R47
     - Release 1.2's change lives in patches against release 1.1's sources,
       so a full-layer revision would lay out release 1.1's function.
     - Major
     - The patches go into ``rtl/``, ``tb/``, ``model/`` and
       ``tests/gen_cases.py`` and nothing else; ``equal_depth`` joins the
       bench's runs. The ECO stage and its configurations leave main.
     - ``signoff lock`` with the locked bench, the bench at both levels, and
       the regenerated cases' checksums equal to release 1.2's copy, runs 033
       and 036
   * - R48
     - Clocking a skid buffer's 62-bit output and skid entry on every cycle
       costs as much in an idle slot as in a busy one (15.25 mW of the
       partitions' 120.4 mW, 6.4 % of edges loading a new value).
     - Major
     - Two clock gates a station (14 a partition), open when the output
       takes a beat or the entry fills; test enable on ``scan_en``.
     - The masked equivalence proof and its fault, scan shift of both
       levels, sign-off's gatesim, clocks and power, run 036
   * - R49
     - The chain's C0, C1, C2 and C3 data registers load on every cycle,
       though a third of the workload's cycles carry no pixel.
     - Moderate
     - One clock gate a stage, open on the stage's input valid.
     - As R48, run 036
   * - R50
     - The setup station's word and output registers load on every cycle
       for a bus that carries a word on under 1 % of them.
     - Minor
     - Two clock gates, open on the incoming valid and on the pass
       condition.
     - As R48, run 036
   * - R51
     - Gated data registers hold their last beat, or their power-up value,
       where release 1.2 passed on whatever came with valid low.
     - Major
     - The interface specification states which data outputs are defined
       only with their valid, as a change of release 1.3.
     - The masked equivalence proof (R58): in run 036 it found the video
       writer reading its head beat's TUSER and TLAST outside the valid, so
       those bits load on every free slot again; it passes in run 038
   * - R52
     - Enabling the SRAMs only when a new word is needed could save their
       read energy.
     - Minor
     - None needed: each SRAM reads 0.25 and writes 0.25 words per output
       pixel, the fewest that the function needs, and is enabled only on an
       access. The SRAMs' pins are unchanged.
     - The SRAM access counts of ``make power-analysis``, run 035
   * - R53
     - The flow timed with the kit's Liberty 0.1.4 and sign-off with the
       flow platform's 0.1.3, so the flow read setup about 0.15 ns low.
     - Moderate
     - Synthesis, layout, flat timing and the equivalence reference read the
       platform's Liberty; the repair margins were derived again.
     - ``make correlate`` on the baseline (22 and 24 ps mean setup
       difference), run 034
   * - R54
     - Gating the top's input stations moved the top's boundary registers
       107 ps apart at the fast corner.
     - Moderate
     - The top's stations keep a free clock (``GATED = 0``); 2 mW of the
       block are left unsaved.
     - ``make top-balance``, run 036
   * - R55
     - The partition's tree built leaves of under four sinks under a 60 um
       cluster bound, and gated branches added 174 buffers.
     - Minor
     - Clusters of up to 8 sinks over 120 um (``LAYER_CTS_CLUSTER_UM``).
     - Sign-off's power of ``u_layer0`` at 60, 120 and 200 um, run 036
   * - R56
     - A goal on power alone lets the measured window move, and sign-off's
       figure counts ``u_layer0`` four times.
     - Major
     - Goals on ``power_mw`` at release 1.2's figures and on ``workload_ns``
       at 172,471 ns at both levels, set before the first layout of a
       measure; the block's power from its five runs in ``make
       block-power``.
     - Sign-off goals of both levels, and ``make block-power`` (85.4 % in
       run 036, 87.1 % in run 038)
   * - R57
     - A reset synchronizer's first stage was not known to the scan stitch,
       so a chain part could end on it.
     - Moderate
     - The stitch also keeps every stage named ``meta`` of the two-flop
       synchronizer off a chain's end.
     - Sign-off's crossings check of the top, run 036
   * - R58 (P1)
     - Valid-based clock gating cannot pass an equivalence proof on raw
       outputs: a gated station holds the line's last pixel through
       blanking, and gated registers keep their power-up value.
     - Major
     - The proof runs through a wrapper outside ``rtl/`` that masks each
       data output with its valid in both designs, with the SRAMs compared
       at their unchanged pins; a gate opening a cycle late at a line's
       start must fail it.
     - ``make equiv-release-layer``, runs 036 and 037: the partition's proof
       found a difference, since the video writer reads its head beat's
       TUSER and TLAST outside the valid and the gated stations held them.
       Run 038: with those two bits back on the free clock the partition's
       proof against release 1.2's RTL passes, and ``make
       equiv-release-fault`` finds the late gate different
   * - R59 (P2)
     - The top's power counts one instance four times, so savings in
       ``u_layer1`` to ``u_layer3`` never show.
     - Major
     - The target is on the block with each partition measured in its own
       instance, at most 90 % of release 1.2's measured the same way.
     - ``make block-power`` and ``make block-power-selftest``, runs 035 and
       036
   * - R60 (P3)
     - Decap derived from a gated average is too small for a cycle that
       carries pixels.
     - Major
     - The switched capacitance comes from a power run over one line's
       pixels; the target is never below release 1.2's unless that charge
       falls. The partition's rows hold 2.83 nF of the 3.14 nF needed, a
       listed miss (7.6 % droop, release 1.2 8.6 %).
     - ``make decap-check``, runs 036, 038 and 039
   * - R61 (P4)
     - Release 1.2's rebuild had no checksum to compare against.
     - Moderate
     - ``releases/release-1.2.sums`` from run 031's clean build;
       ``make release-1.2-check`` rebuilds the commit and stops on a
       difference.
     - The comparison, and ``make release-sums-selftest`` stopping on a
       changed copy, run 033
   * - R62 (P5)
     - A listed power goal cannot end at SIGNOFF PASS.
     - Minor
     - With a listed goal the release is recorded from full runs and the
       README says that it is not signed off. No goal is listed: both
       levels pass with their power goals.
     - The release run records, run 037 (withdrawn) and run 039
   * - R63
     - A cycle without a beat at slot 0 while the write bank lacked exactly
       one word set ``video_done``, because ``count_after`` followed
       ``write``. The bank closed one word short, the line's last beat was
       dropped with no status bit, and the layer was transparent at the
       line's last two pixels, in every release up to 1.3.
     - Major
     - ``count_after`` follows ``write_valid``, so a word counts toward the
       bank's end only with a beat. The patch moves five loads of the count
       select to the inverted write strobe, with no spare cell.
     - ``pauses`` (a pause before a line's last beat): fails on release
       1.3's RTL and passes on the patched copy, run 040
   * - R64
     - A fix at the count must leave pauses elsewhere alone: before other
       beats of a line, where the bank lacks more than one word, and around
       a field's start, where a TUSER beat is held until a fresh line-0 bank
       opens and is then written to word 0.
     - Moderate
     - None needed: the patched count differs from release 1.3's only in a
       cycle without a beat, and the hold and ready rules, the line tracking
       and every status event are unchanged.
     - ``pauses`` (pauses before other beats of a line and before and after
       a field's first beat), run 040
   * - R65
     - Software must tell a die that drops beats from one that does not.
       The ID's changed bits must stay in the ring clock's domain, since a
       patch gate joined to a ``clk`` net would read the ID across a clock
       boundary.
     - Moderate
     - The ID of ring nodes 1 to 4 reads 0x0DCB1002. Bit 0 falls by moving
       one pin of the node's own read logic to a copy of its capture strobe,
       and bit 1 rises through ``spare7_or2_1`` and ``spare7_mux2_1`` of
       cluster 7, beside the node, on nets of the node's capture strobe,
       address decode and read data, all in ``ring_clk``. Nodes 0 and 5 keep
       their IDs.
     - Every run reads the ID of nodes 0 to 5 across the ring at its start,
       run 040; sign-off's crossings check and gatesim runs on the ECO
       partition, which read every node's ID on the routed ECO netlist, and
       the ring read path in the ECO report, run 041
   * - R66
     - The spare OR gate of cluster 8 and its wires, about 150 um each way,
       lie on the count select's path into ``video_done``, the status
       events and ``written``.
     - Minor
     - None needed: the ``video_done`` path keeps +2.724 ns of setup slack
       at the slow corner (+3.865 ns before) and +0.287 ns of hold at the
       fast corner, and the worst path through the new gate +1.698 ns; the
       partition's worst setup slack is unchanged.
     - ECO report and sign-off slack of the ECO partition, run 041
   * - R67
     - An ECO on a scan design can break a chain or take a spare flop that a
       chain or the clock tree needs.
     - Minor
     - The patch uses combinational spares only (two OR gates and a mux), no
       spare flop is touched, and the chains and the clock tree are those of
       release 1.3.
     - Scan shift and scan path checks on the ECO netlist, frozen
       ``clock_tree`` and ``base_layers``, run 041
   * - R68
     - Without a frozen check against release 1.3 the ECO could move,
       resize or add cells, or change masks that must stay, without any
       check failing.
     - Major
     - Both levels have an ECO sign-off configuration with a ``[frozen]``
       table against release 1.3 and goals set before the ECO was run. The
       ECO stage starts only from release 1.3's databases, held to their
       checksums.
     - Sign-off frozen and goals checks of both levels, run 041
   * - R69
     - A test that shows the fix where it must differ does not show that it
       differs nowhere else.
     - Moderate
     - Release 1.3's partition RTL is proved equal to the copy with the
       writer patch on every output and SRAM pin in every cycle, under one
       assumption that excludes the closes from a count without a beat.
     - ``make eco-narrow``, and ``make eco-narrow-unassumed`` finding the
       dropped beat without the assumption, run 040
   * - R70 (W1)
     - Every die so far carries the fault, not only those of releases 1.2
       and 1.3: the writer is the same in releases 1.0 to 1.3.
     - Serious
     - The integration guide lists every layer ID below 0x0DCB1002
       (releases 1.0 to 1.3) as carrying the fault, with the rule that a
       source must keep on those dies.
     - The writer's source is the same file in the commits of releases 1.0
       to 1.3 (28969cc, 636990d, 58618c1, d9541b3), and ``pauses`` fails on
       release 1.3's RTL, run 040
   * - R71 (W2)
     - The symptom was described as a dropped beat, which reads as a stale
       word. The reader takes the short word count as the line's length, so
       the layer is transparent at the line's last two pixels, and no status
       bit is set.
     - Moderate
     - The documents give the symptom as two transparent pixels at the
       line's end, where the layers behind or the matte show, with no status
       bit.
     - The first failing pixels in the record of ``pauses`` on release 1.3,
       run 040
   * - R72 (W3)
     - A pause delays TLAST, so a line already on the port deadline becomes
       late, and a test that pauses near the deadline would fail for that
       reason and not for the count.
     - Moderate
     - The rule holds while the line's TLAST meets the port deadline, and
       the interface specification says so.
     - ``pauses`` keeps every pause clear of the deadline, run 040
   * - R73 (W4)
     - The narrowness proof's assumption must not hide the cycles that it
       judges.
     - Major
     - It assumes only ``!(write && !write_valid && bank_open && count_after
       == header_words)`` on release 1.3's writer, and nothing on the
       patched copy.
     - ``make eco-narrow-wrong-fix``: a fix that closes the bank two words
       short at a pause is found different under the assumption, run 040
   * - R74 (W5)
     - A metal-only ECO cannot add decap, so release 1.4 cannot pass the
       decap check, and a done condition that asks for it cannot be met.
     - Moderate
     - The decap check stays in ``make signoff`` as a listed failure with
       its figure: 2.83 nF placed against 3.14 nF needed, 7.6 % droop at a
       pixel cycle.
     - ``make decap-check``, runs 041 and 042
   * - R75
     - A speed grade laid out before its documents has no clock, memory rule,
       line budget, deadline, pause bound, latency or ID to be verified
       against.
     - Major
     - The design specification, interface specification and integration guide
       each have a section 150 MHz speed grade, and this table a row for each
       step and finding, before any RTL or layout change for the grade.
     - Sign-off's lock step on ``signoff/dcb_layer_150.toml`` and
       ``signoff/pekan_dcb_150.toml`` against the locked limits, passed in
       every run of run 044
   * - R76
     - Paths fixed at 150 MHz by guess can miss a class that fails, or treat a
       path whose cause lies in a constraint or the floorplan.
     - Major
     - Before any RTL change, release 1.4's routed netlists of both levels are
       timed flat at 6.667 ns at the slow corner, and every failing path is
       sorted by class.
     - Run 043: 2,042 failing endpoints in eight classes, the work list
   * - R77
     - Release 1.4's writer fix lived in patches on release 1.3's sources, so a
       full-layer revision would lay out the writer that drops a line's last
       beat, with an ID that does not tell it apart.
     - Major
     - The count on ``write_valid`` is in the RTL, the testbench, the reference
       model and the case generator, and ring nodes 1 to 4 read 0x0DCB2000.
       Nodes 0 and 5 keep their IDs.
     - ``pauses`` and the ID read at the start of every run, all ten runs on
       the RTL at 100 MHz (commit 63d8302), and all twelve runs at 6.667 ns in
       sign-off's bench and gatesim checks of both levels (run 044)
   * - R78
     - An SRAM read in one cycle, or accessed on two consecutive cycles, fails
       in silicon at 6.667 ns but passes every simulation on the kit's model.
     - Major
     - The memory rule: every simulation on the project's own model of the
       SRAM, an RTL assertion in every RTL run, and the rule proved on the RTL
       by the model checker.
     - The bench on the project's model with the assertion (every run of run
       044), ``make memory-rule-proof`` (a full proof) with its fault, and
       sign-off's faults check catching ``sram_capture_early`` and
       ``sram_back_to_back`` (run 044)
   * - R79
     - Each failing class needs a fix at its cause that keeps the function and
       the latency, and a trial judged on placed slack reads up to its stage's
       margin too much.
     - Major
     - Each class of run 043 is fixed at its cause. The scan half-cycle path is
       a false path for setup in func, C1 stays one cycle, a fifth partition
       stage comes only where a path demands it, and a trial passes when its
       placed slack less its stage's setup margin is within 5 % of the period.
     - ``make checks-flat`` in both modes, ``make layer-final-equiv
       top-final-equiv`` with ``scan_en`` at 0 and ``bench_chain_latency_cycles``
       of 20 (run 044). The trial measure read -1.132 ns at the partition, a
       miss, and +0.192 ns at the top (run 044)
   * - R80
     - At 1080p60 the write side takes about 2130 of the 2176 to 2222 cycles of
       a line, so the line budget must be shown in a run.
     - Moderate
     - The line budget of the design specification and the deadline and pause
       bound of the interface specification.
     - ``workload``, ``min_line`` (1920 pixels at 2176 cycles) and
       ``raster1080p60`` (2222 cycles, pauses up to the bound) at 6.667 ns, on
       the RTL and the routed netlists of both levels (run 044)
   * - R81
     - Constraints at 10 ns, a blanket multicycle, or logic between a port and
       its register would hide or fail paths at 6.667 ns.
     - Major
     - The SDC at 6.667 ns with a two-cycle exception for each SRAM's
       ``A_DOUT`` pins and its reason, the partition's budgets (4.0 ns
       outside), the west inputs registered next to the pins,
       ``layer<n>_tready`` and ``pix_`` from registers, and the SRAM clock's
       lead only as far as hold needs.
     - Sign-off's timing and budget checks of both _150 configurations,
       ``make checks-flat`` and ``make clock-tree`` (run 044)
   * - R82
     - At 52 % the rows hold about 2.85 nF of decap, which allows about 239 pF
       switched per pixel cycle, 8 % below release 1.4, and windows in
       nanoseconds measure other cycles at 6.667 ns.
     - Major
     - The outline from the first synthesis at 52 %, the charge budget and its
       levers (half-rate memory side behind clock gates, gated idle stations
       and feedthrough slots, fewer repair buffers), power goals at release
       1.4's energy per pixel, and the windows in cycles.
     - The floorplan check (CI, 51.9 %), sign-off's power goals, ``make
       block-power`` and ``make decap-check`` at 150 MHz (run 044: the
       partition misses at 7.78 % droop, the top covers its pixel cycle at
       6.65 %)
   * - R83
     - Targets met one at a time can still fail together.
     - Moderate
     - A first full pass of both levels through sign-off at 150 MHz, with flat
       timing and the project's scripts.
     - Full runs of ``signoff/dcb_layer_150.toml`` and
       ``signoff/pekan_dcb_150.toml`` and ``make checks`` (run 044)
   * - R84
     - An RTL frozen before its routed timing is known must change after
       freeze.
     - Moderate
     - The RTL is frozen when the first full pass gives routed setup at
       sign-off within 5 % of the period at both levels and flat. The area
       goals follow from the frozen netlist.
     - The freeze commit 9200c04, named in the README with run 044
   * - R85
     - A new memory side and pipeline can leave lines and branches untested and
       mutants alive, and CI can grow past 20 minutes.
     - Moderate
     - Coverage and mutants at both _150 configurations, survivors met by
       better tests, and CI on every landing.
     - Sign-off's coverage and mutants steps of both _150 configurations
       (runs 044 to 046), and CI on a fresh clone (run 044)
   * - R86
     - Work on release 2.0 changes the sources from which release 1.4 was
       built.
     - Major
     - Release 1.4 stays the current release until release 2.0 is signed off,
       and is rebuilt from its own commit (01ec0a8) against the checksums of
       run 042's clean build.
     - ``make release-1.4-check`` against ``releases/release-1.4.sums``, and
       ``make release-1.4-selftest`` stopping on a changed netlist
   * - R87 (X1)
     - The testbench toggles ``ring_clk`` after every second falling edge of
       ``clk``, so the ring runs at four core periods, 26.7 ns at 6.667 ns.
       Every run then clocks the ring faster than its SDC, sign-off's bench
       check fails, and the 6 to 1 relation of the commit and status crossings
       is never simulated.
     - Serious
     - The testbench takes the ratio as ``+ring_ratio``, 4 by default, the 150
       MHz runs pass 6 (40.0 ns), and the case generator's ring phases follow
       the ratio.
     - Every run at 6.667 ns with the ring at 40.008 ns in sign-off's bench,
       gatesim and power checks (run 044). Locking the testbench again is
       left to closure
   * - R88 (X2)
     - At 52 % the partition's rows hold about 2.85 nF, while release 1.4
       already needs 3.14 nF. With 10 % more energy per pixel the need grows to
       about 3.49 nF, and no lever was named.
     - Serious
     - A charge budget of about 239 pF per pixel cycle against release 1.4's
       261 pF, the levers of R82, and power goals at release 1.4's energy per
       pixel (40.2 and 176.7 mW, block 171.1 mW).
     - ``make decap-check`` at both levels and ``make block-power`` in the
       first full pass (run 044: the partition misses at 7.78 % droop, the
       top covers its pixel cycle at 6.65 %)
   * - R89 (X3)
     - The flow reads up to its stage's setup margin more slack before routing
       than sign-off (0.68 ns at the partition's placement), so a trial placed
       at -0.333 ns can end near -1.0 ns at sign-off, for RTL to fix after
       freeze.
     - Serious
     - A trial passes when its placed slack less its stage's margin is within 5
       % of the period, and RTL freeze waits for routed setup at sign-off
       within 5 % at both levels and flat.
     - The first full pass's sign-off timing before the freeze commit (run
       044)
   * - R90 (X4)
     - Release 1.4's worst flat path in func (+1.553 ns) runs from a
       partition's lockup latch to the next partition's first scan flop in half
       a cycle, with 3.15 ns of delay. At 6.667 ns half a cycle is 3.333 ns,
       and the slack into ``u_layer1`` to ``u_layer3`` is about -0.11 ns.
     - Serious
     - The path carries data only in shift. In func it is a false path for
       setup through the partitions' scan inputs, with its reason, and it stays
       timed in shift.
     - Flat timing in both modes and the equivalence proofs with ``scan_en`` at
       0 (run 044). The exception was moved to the partitions' scan outputs,
       since the top's chains pass top flops between partitions
   * - R91 (X5)
     - The kit's SRAM model sets ``A_DOUT`` at the access edge, so an early
       capture or reads on consecutive edges give the right pixels in
       simulation, where silicon gives data only 7.35 ns after the edge at the
       slow corner. Mutants and netlists run without assertions, so the rule's mutants
       would survive.
     - Serious
     - Every simulation uses the project's own SRAM model, which drives the
       inverse of the held word until the edge after an access and corrupts the
       data on accesses at consecutive edges. The assertion and the proof stay.
     - The two mutants of R78 caught by the bench in sign-off's faults check
       (run 044)
   * - R92 (X6)
     - The write side takes about 2130 of the 2176 cycles of the minimum line
       period, so a source may pause for only about 45 cycles per line there
       and about 90 at 2222, against about 1,800 at 1080i and 100 MHz, and
       beats now queue in the stations at the writer's rate.
     - Minor
     - The interface specification gives the deadline as it now counts and the
       pause bound per line.
     - ``raster1080p60`` with its pauses within the bound (run 044)
   * - R93 (X7)
     - The plan's fallback for a long write side, a bank started as soon as the
       reader frees it, would need the write side two lines ahead with two
       banks.
     - Minor
     - Removed. The write side fits in one line period, and the banks swap at
       each line start as before.
     - ``workload`` and ``min_line`` at the minimum line period, 6.667 ns (run
       044)
   * - R94 (X8)
     - The reason for two-cycle reads was given as timing, where a lead of
       about 1.8 ns on the SRAM clock would time a one-cycle read.
     - Minor
     - The reason is that the datasheet states a 7.35 ns access and no cycle
       time. The SRAM clock's lead is kept only as far as the SRAM inputs' hold
       needs.
     - The SDC's exception comments and ``make clock-tree`` (run 044)
   * - R95 (X9)
     - The power and decap windows are given in nanoseconds, so at 6.667 ns
       they cover other cycles of the workload.
     - Minor
     - The windows are given in cycles of ``clk``.
     - The generated inputs of ``make power-instances`` and ``make
       decap-check`` at 150 MHz (run 044)
   * - R96 (X10)
     - A new ID on every node would change node 0's 0x0DCB0000 + S, which
       software decodes, and node 5's, which every release keeps.
     - Minor
     - Only nodes 1 to 4 take a new ID, 0x0DCB2000.
     - The ID read across the ring at the start of every run, all ten runs at
       100 MHz (commit 63d8302) and all twelve at 6.667 ns (run 044)
