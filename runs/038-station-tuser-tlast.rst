038: the video stations' TUSER and TLAST back on the free clock
===============================================================

Decision
--------

Release 1.3 as recorded in run 037 (commit a034920) failed the partition's
masked proof against release 1.2's RTL (``make equiv-release-layer``), and
with it CI. The proof's trace showed the SRAM's write pins parting within 8
cycles of reset. The video writer's ``count_after`` follows ``write``, which
reads the head beat's TUSER and TLAST also in cycles without a beat, and sets
``video_done`` from it. Release 1.2's input station loaded those bits on every
free slot; release 1.3's gated station held the last beat. So the gate changed
what a receiver reads, which the design specification forbids (section
Equivalence of release 1.3), and the fault is the gate's, not the proof's.

The gate was narrowed, not the writer changed: the writer's reading is
release 1.2's function, and a fix in the writer alone parts the releases the
other way (run 037). The skid buffer takes a parameter ``FREE_MSBS``, the top
bits of its output register that load on every free slot as without a gate.
Every video station of the partition sets it to 2 (TLAST and TUSER, station
bits 61:60): in the top, slot 0 of a partition is fed by output slot 0 of the
one before, so the output stations must pass the bits on as release 1.2 did.
The 60 data bits stay behind the gate. No flop is added: 14 flops a partition
move from the stations' gated clocks to the free clock.

The proof's miter meets a register that release 1.3 holds in parts (one part
behind a gate, one on the free clock, named ``name[msb:lsb]``) with release
1.2's whole register, part by part: the hold list holds the data part
``out_data[59:0]`` equal while ``out_valid`` is high, and the TUSER and TLAST
part is held equal always. The wrapper now shows ``vid_out_tuser`` and
``vid_out_tlast`` in every cycle, since both releases load them alike. The
writer's proposed fix and its two targets left the proof.

Proofs
------

On the working tree, commits 7e1afed and 1e18ec4, against release 1.2's RTL
(8a1f09b) without any patch::

   miter: 106 outputs and box pins, 13 cut results, 193 registers, 29 of them gated in release 1.3 alone, 30 held by their valids, 7 met in parts
   release-equiv: dcb_layer_masked is equivalent after 99 s
   release-equiv: PASS dcb_layer_masked is equivalent, as it must be
   release-equiv: dcb_layer_masked, release 1.2 from 8a1f09b, release 1.3 from rtl with tests/faults/gate_late_at_line_start.patch
   trace: output chain_out_data parts at step 8: release 1.2 0x0, release 1.3 0x20000000000000000000000000000000000
   release-equiv: PASS dcb_layer_masked is different, as it must be

The first run, with TUSER and TLAST still masked, passed in 122 s. ``make
equiv-release-open-gates`` held each gate of release 1.3 open: the chain,
merge, blend, setup-input and setup-pass gates stay equivalent (103 to 116 s
each) and the skid buffer's output gate is found different. The skid
buffer's skid-entry gate held open was not decided at first: the induction
failed and the SMT engine's bounded search for a trace stopped at step 9 of
20 at its 1,800 s limit. The trace task now runs on ABC's ``bmc3``, which
found that difference at step 10 in 190 s; with it the fault and all seven
open gates reach their verdicts (``make equiv-release-fault
equiv-release-open-gates``). The whole top's proof (``make
equiv-release-top``, 966 registers, 16 met in parts) ended undecided after
3,603 s, its two tasks each at the 1,800 s limit.

CI on a fresh clone of 1e18ec4 with an empty HOME, beside a sign-off run::

   ci: failed steps: none
   23 passed, 0 failed
   real	13m42.547s

Layouts and sign-off
--------------------

``make signoff`` from an empty build folder on the working tree of 7e1afed:
both levels laid out again from synthesis, the partition signed off PASS
with the record check passing, and the top signed off with one failure, the
record check, whose ``power_mw`` moved by more than 2 %::

   fail power_mw: 117.77, recorded as 115.39 (within 2.31)

Both power goals hold (at most 30.09 and 130.88 mW). ``make signoff
SIGNOFF_FLAGS=--record`` then ran on the same build, with the layouts
unchanged, and recorded the figures committed in d9541b3::

   SIGNOFF PASS dcb_layer: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pekan_dcb: 31 passed; not applicable: frozen, rebuilt, record
   block_power: 114.062 mW is 87.1 % of release 1.2's 130.899 mW (bound 90 %)
   block_power: pass
   flat: func slow setup worst slack 1.553 ns between registers, 1.553 ns with ports, total negative 0.000 ns
   flat: func slow hold worst slack 0.361 ns between registers, 0.361 ns with ports, total negative 0.000 ns
   flat: func fast hold worst slack 0.107 ns between registers, 0.107 ns with ports, total negative 0.000 ns
   skew: PASS
   handoff-check: 8 passed, 0 failed
   decap: dcb_layer needs 3138 pF with C_i 327 pF; setting 3080 pF, placed 2833 pF, droop 7.62 % (limit 7 %)
   decap: FAIL dcb_layer placed 2833 pF is short of the 3138 pF that a pixel cycle needs
   decap: pekan_dcb needs 568 pF with C_i 484 pF; setting 610 pF, placed 610 pF, droop 6.75 % (limit 7 %)

It ended with exit 2 at the decap check, the listed miss. The skew between
the partitions' mean clock arrivals is 23 ps (slow) and 13 ps (fast) on
``clk``, 61 and 18 ps on ``ring_clk``. The floorplan check gave a start
utilization of 51.70 %. Scan shift and the scan path checks of both levels
passed. The drawn mutants that survive are those of run 036: partition 6, 95
and 108, top 5 and 100.

=============================== ============ ============
Figure                          Run 036      Run 038
=============================== ============ ============
Partition setup, hold (ns)      +1.657,      +1.529,
                                +0.086       +0.089
Top setup, hold (ns)            +1.682,      +1.540,
                                +0.119       +0.126
Partition, top ``power_mw``     26.28,       26.80,
                                115.39       117.77
Partition cell area (um2)       344,767      349,998
Hold buffers, partition and top 324, 1,093   617, 907
Partition clk buffers, gates    737, 42      735, 42
Partition clk wire, pin (pF)    10.32, 12.93 10.47, 13.64
Top clk, ring_clk buffers       975, 1,728   993, 1,771
=============================== ============ ============

``make power-instances``, in mW:

=================== ============ ========= ========= ========
Run                 Release 1.2  Run 036   Run 038   Change
=================== ============ ========= ========= ========
Top, own logic      10.540       10.292    10.608    +0.316
u_layer0            30.070       26.282    26.798    +0.516
u_layer1            30.294       25.894    26.413    +0.519
u_layer2            30.073       25.042    25.528    +0.486
u_layer3            29.922       24.214    24.715    +0.501
Block               130.899      111.724   114.062   +2.338
=================== ============ ========= ========= ========

By group over the block, the clock tree goes from 20.53 to 21.95 mW, hold and
repair buffers from 2.83 to 3.38 mW and the registers from 34.22 to 34.45 mW;
the clock gates (0.90 mW) and the SRAMs (48.10 mW) stay. The 14 flops a
partition that now load on every clock add little: the rise is mostly in the
clock tree's pin capacitance (more large buffers) and in the partition's hold
buffers, which the new clock trees made. The top's own logic, whose netlist
did not change, moved by 0.32 mW, within a rebuild's noise (run 024's
rebuild alone moved it from 10.72 to 11.55 mW). The cause of the
partitions' rise was not separated further; the bound holds with 3.7 mW to
spare.

``make correlate`` on these layouts asks more than four settings: placement
setup 0.710 ns (0.68) and hold 0.150 ns (0.125) and global-route setup
0.375 ns (0.315) in the partition, placement setup 0.505 ns (0.365) in the
top. The other four are within their settings. They stay a listed item.
