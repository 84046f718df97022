010: surviving mutants of the partition
=======================================

The partition's mutant check draws its mutants in ``dcb_layer`` and runs
them in the top-level testbench, where the partition stands as
``dut.u_layer0``. It passed both bars with 29 of 30 mutants caught over all
modules and 17 of 20 in control logic, and left four survivors. None of them
can be reached by a legal input sequence at the top's ports, so no run was
changed and the figures stand.

=========== ================ ================ =====
Draw        Before           After            Bar
=========== ================ ================ =====
all         29 of 30         29 of 30         26
control     17 of 20         17 of 20         14
=========== ================ ================ =====

Each survivor was also applied by hand to a copy of the RTL, in every
instance of its module, and all seven runs pass on each copy in the
simulator. The tool's lines for the four survivors are::

  survivor 10 (all): rtl/layer/dcb_chain_station.sv:21: u_c0.out_sof is never reset
  survivor 95 (control): rtl/layer/dcb_video_writer.sv:116: u_walker.header_enable stuck at 1 in '!header_enable', in the logic of u_writer.stream_line
  survivor 107 (control): rtl/layer/dcb_line_reader.sv:106: '!header_load' stuck at 1, in the logic of u_reader.ready_next
  survivor 108 (control): rtl/common/dcb_skid_buffer.sv:36: u_stations.g_in[2].u_station.skid_valid is never reset

Why no test reaches them
------------------------

``u_c0.out_sof`` without reset (10)
  The flop copies ``chain_in_sof``, which the chain source drives from a
  flop on the top's reset branch. Both branches come from one register
  stage, so they are asserted and released together, and every reset in
  mode func spans at least three ``clk`` edges. From the first edge in
  reset the flop holds 0, as the original does. Before that edge its value
  reaches nothing: the merge registers it in reset, and the line reader reads
  ``chain_sof`` only together with ``c0_valid`` and ``c0_sol``, which are
  reset. The difference shows only with ``test_mode`` at 1 and an ``rst_n``
  pulse between two edges, as ``pix_tuser`` high while ``pix_tvalid`` is low,
  which is the case of ``u_c3.out_sol`` in run 006.

``stream_line`` advanced on a dropped beat (95)
  The mutant lets the writer count a TLAST beat of a disabled line into
  ``stream_line``, while ``synced`` is still cleared on the same edge.
  ``stream_line`` is read only through ``tracking``, which needs ``synced``,
  and ``synced`` is set only on the edge that loads ``stream_line`` afresh
  from a TUSER beat. The mutant is therefore equivalent. A k-induction proof
  of the original writer against the mutated one (outputs equal, ``synced``,
  ``waiting`` and the bank flag equal, and ``stream_line`` equal while
  synced) passes at depth 12. The same harness fails at step 4 when
  ``header_enable`` is stuck in ``synced`` as well, which does change the
  outputs. The tool's own proof gave up after its minute.

``ready_next`` without ``!header_load`` (107)
  The mutant sets ``ready_next`` for exactly one cycle, the one after a
  header load that finds a primed bank whose line is the next one due. It
  changes an output only if a chain line start reaches C0 in that cycle.
  Every header comes from the setup engine a fixed time after a line start:
  in ``u_layer0`` the header load follows the line start at C0 by 23 cycles,
  or 27 when a commit is taken (40, 57 and 74 cycles in the partitions
  further east). The next line start follows at least the line length plus
  256 cycles after the last, so at least 231 cycles pass between a header
  load and the next line start. Only a raster reference below its minimum
  period could place them one cycle apart. In the seven runs the shortest
  gap is 613 cycles, and no header load ever found such a primed bank.

``skid_valid`` without reset, input slot 2 (108)
  In reset ``out_valid`` is 0, so ``load_out`` is 1 and the next state of
  ``skid_valid`` is 0. The flop is cleared on the first edge in reset, long
  before the partition leaves it. Before that edge the only difference is
  which word ``out_data`` takes, while every valid in its path is held at 0,
  and the word is overwritten before it can be written or shown. As with
  survivor 10, a stale beat would leave the station only after an ``rst_n``
  pulse shorter than a clock period in test mode.

Weak points
-----------

- No run asserts ``rst_n`` while slot 2 of ``u_layer0`` holds a skid entry
  or while C0 holds a field start, so survivors 10 and 108 are not even
  exercised. They could not be caught there either.
- No run drops a TLAST beat of a disabled line while the writer of
  ``u_layer0`` is tracking, so survivor 95 is covered only by the proof.
- The proof of survivor 95 is kept in ``tests/mutants`` and runs in CI as
  ``make mutant-proof``, with its failing case on the wider mutant. The
  monitors behind the header-load delays of survivor 107 were run from the
  build folder and are not kept in the project.
- No run uses test mode with a functional raster, which is where survivors
  10 and 108 would show. The interface specification defines no pixel
  behaviour for that mode.
