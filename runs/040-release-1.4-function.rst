040: release 1.4's function, run pauses and the narrowness proof
=================================================================

Release 1.3's video writer counts a word toward closing its bank whenever
``write`` is set, and on the line being written ``write`` follows ``room``
whether slot 0 holds a beat or not. When the bank lacks exactly one word and
the stream has a cycle without a beat at the writer's input, ``count_after``
reaches ``header_words``, ``video_done`` is set, and the line's last beat is
dropped with no status bit. The reader takes ``video_words`` as the line's
length, so the layer is transparent at the line's last two pixels. Release
1.4 counts only with ``write_valid`` (``eco/rtl-writer.patch``), and ring
nodes 1 to 4 read ID 0x0DCB1002 (``eco/rtl-id.patch``). Both patches, and
the bench patch, apply to a copy of release 1.3's sources (``make
eco-source``).

The bench patch
---------------

``eco/bench.patch`` changes the case generator and the reference model, not
``tb/``: the bench's sources can already pause a line once. The model reads
ID 0x0DCB1002 for nodes 1 to 4 (27 of 27 model tests pass). Its writer
outcome counts beats, so it already followed the specification and was not
changed.

Run ``pauses`` (18,014 cycles) has four full-frame layers, each nearer than
the one before, with bright translucent pixels over a dark matte, so a lost
beat of any layer changes the output. Every layer's stream pauses:

===================================================== ==================
Pause                                                 Can fail on 1.3
===================================================== ==================
1 cycle before the last beat of a full line           yes
2, 3, 5 and 8 cycles (layers 0 to 3) before the last  yes
beat of a full line
1 cycle before the bank's last word of a long line    yes
1 and several cycles before TLAST of short lines      no
before a field's TUSER beat, before a line's second   no
beat, after TLAST on lines queued at the port
===================================================== ==================

The rows that cannot fail on release 1.3 check that nothing else changed.
The generator refuses a paused line whose TLAST comes within 80 cycles of
the next line start, so every pause keeps clear of the port deadline; the
largest pause leaves about 300 cycles, and a 400-cycle pause was seen
refused (``CaseError: pauses: layer 3 line 2 at 5995 may miss its
deadline``). The run ends with ``check_layer_ids``, which reads the ID,
SCRATCH and the addresses next to the ID of every node across the ring.

The fault first
---------------

``make eco-bench-fault-rtl`` runs ``pauses`` on release 1.3's RTL and
``make eco-bench-fault-netlist`` on release 1.3's routed partition netlist
(``build/layer/9_final.v``, the kit's cell models, no timing) in all four
places. Both fail on the same cycles and values::

   BENCH FAIL: 16 ring errors; 6 pixel errors
   cycle 5901 line 5 pixel 126: expected Y 671 C 604 K 1023, seen Y 100 C 600 K 1023
   cycle 5902 line 5 pixel 127: expected Y 646 ..., seen Y 100 ...

The failing pixels are pixels 126 and 127 of lines 5, 6 and 11 (cycles
5901/5902, 6541/6542 and 9741/9742), where the output falls to the matte
(Y 100) because all four layers lose their last beat. Twelve ring errors
are the ID reads (0x0DCB1001 against 0x0DCB1002); four are status reads at
cycles 9962 to 10034 (0x2 against 0x6), where ``long_line`` is missing
because the early close held ``written`` at 63. The same run passes on the
patched copy (``make eco-bench-fixed-rtl``) and on the ECO netlist (``make
eco-bench-fixed-netlist``, run 041).

Sign-off's fault check plants ``tests/faults/eco_count_without_beat.patch``,
the patch with release 1.3's count, and run ``pauses`` catches it at both
levels: ``BENCH FAIL: 4 ring errors; 6 pixel errors``.

The probe
---------

``make eco-probe-pauses`` binds ``tests/probes/writer_gap_probe.sv`` into
each writer and counts the cycles with ``write && !write_valid &&
bank_open`` and the count at ``header_words``, outside sign-off, since the
bench does not reach inside the design:

========================================== ================ ===========
Runs (release 1.3's RTL)                   Layers 0 to 3    Verdict
========================================== ================ ===========
each of the 9 runs of the locked bench     0, 0, 0, 0       BENCH PASS
pauses                                     3, 3, 3, 3       BENCH FAIL
pauses on the patched RTL                  4, 5, 7, 10      BENCH PASS
========================================== ================ ===========

The locked bench never reaches the cycle, which answers release 1.3's open
question. On the patched RTL every cycle of each pause counts, because the
bank stays open. ``make eco-probe-selftest`` fails the count check on run
``lines``, which never reaches the cycle.

The narrowness proof
--------------------

``make eco-narrow`` runs release 1.3's partition RTL beside a copy with the
writer patch alone, with the release proof's miter and step clock: both
clocks, ``scan_en`` at 0, both resets held for the first four steps. No
output is masked; every output and every SRAM pin is compared in every
cycle, and each of the 193 registers is a lemma of the induction. The only
assumption, on release 1.3's writer, is ``!(write && !write_valid &&
bank_open && count_after == header_words)``. Without one more lemma the
induction started from a state no run reaches (the bank open and not
complete with ``written`` equal to ``header_words``), so release 1.3's
writer also asserts that ``written < header_words`` while the bank is open,
not complete and ``header_words`` is not 0; the lemma is proved, not
assumed.

=============================== =========================== ======== =====
Target                          Verdict                     Engine   Time
=============================== =========================== ======== =====
``eco-narrow``                  equivalent                  k-ind.   88 s
``eco-narrow-unassumed``        different at step 8         bmc3     29 s
``eco-narrow-wrong-fix``        different at step 8         bmc3     31 s
=============================== =========================== ======== =====

Without the assumption the trace opens a one-word bank while the field
start's beat is not yet valid: release 1.3 closes the bank and never writes
the beat. The wrong fix (``count_after`` of ``written + 2`` at a pause)
closes a two-word bank empty at the field start's pause, which the
assumption allows, so the equivalence is not vacuous. Each check was seen
to fail on a bad input: short time limits give undecided, the wrong fix as
the patch is found different, a false lemma gives ``lemma-broken``.

Bench figures
-------------

``signoff run`` of both ECO configurations with ``--only
lock,design,bench,coverage,mutants,faults`` on the patched copy:

==================== ================== ================== ================== ==================
Figure               Partition 1.3      Partition 1.4      Top 1.3            Top 1.4
==================== ================== ================== ================== ==================
Bench runs           9                  10                 9                  10
Lines, branches      100, 97.2 %        100, 97.2 %        99.8, 98.1 %       99.8, 98.1 %
Mutants, all         96.7 %             100 %              96.7 %             96.7 %
Mutants, control     90 %               90 %               95 %               95 %
Faults caught        2 of 2             3 of 3             4 of 4             5 of 5
==================== ================== ================== ================== ==================

Run ``pauses`` catches release 1.3's partition survivor 6 (a gated skid
entry), whose queued lines fill that entry. Partition survivors 95 and 108
and top survivors 5 and 100 remain, as in release 1.3; none was given a new
test.

Not checked: the probe runs in the four-state simulator only; the netlist
runs start from X without timing, and sign-off's gate simulation runs the
bench from random starts on the ECO netlist (run 041). The narrowness proof
covers the writer patch on RTL, not the ID patch or the netlist, which the
equivalence checker proves (run 041).
