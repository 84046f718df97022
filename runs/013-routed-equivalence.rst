013: equivalence of the routed netlists with the RTL
====================================================

Sign-off's ``rtl`` check compares each final netlist with the RTL, but not
by a full proof: 110 of 10,430 compare points of the partition and 46 of
18,001 of the top rest on 20,000 random cycles (run 011). The equivalence
checker that proves the placed partition in CI was therefore run on both
routed netlists, with ``scan_en`` held at 0, the scan outputs left out, both
clocks named and the resets held for four cycles.

============ ============================== ===================================
Level        Target                         Result
============ ============================== ===================================
dcb_layer    ``make layer-final-equiv``     equivalent, 48 s, 4 SRAMs as boxes
pekan_dcb    ``make top-final-equiv``       no answer: the search ran out of
                                            its budget after 20 minutes
============ ============================== ===================================

The partition's verdict line::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0 ...; boxes, compared at their pins alone: 4

At the top the four partitions are boxes compared at their pins. The first
run found only the first partition's scan inputs to differ, since the RTL
feeds them from the scan ports and the stitched chain from the top's last
scan flops. The proof's copy of the netlist now feeds them from the scan
ports, which the scan path check of run 009 allows (they reach only ``SCD``
pins, deselected by ``scan_en``). The clock tree stage's 896 copies of clock
gates are allowed as such. The search then ended without an answer, with
2,966 registers of the reference not related. The top's equivalence rests on
sign-off's ``rtl`` and ``equiv`` checks, which passed, and stays open as a
full proof.
