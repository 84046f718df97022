Runs
====

Every run that decided something is listed here, with its record beside this
file. Figures are from the run named in the first column. Timing at synthesis
is the synthesis tool's own estimate; timing at placement is from the slow
corner (1.08 V, 125 C) with 5 % derates, 0.3 ns setup uncertainty and ideal
clocks.

===== ================== ============ ======== ======== ========== ========= ===== ============================
Run   Level              Stage        WNS (ns) TNS (ns) Hold (ns)  Overflow  DRC   Cells / area
===== ================== ============ ======== ======== ========== ========= ===== ============================
001   dcb_layer, S=3     synthesis    met      0        n/a        n/a       n/a   15,336
001   dcb_layer, S=4     synthesis    met      0        n/a        n/a       n/a   17,965
001   dcb_layer, S=5     synthesis    met      0        n/a        n/a       n/a   20,935
002   dcb_layer          placement    +0.842   0        -0.563 [1] 0         n/a   18,772 / 330,313 um2
003   pekan_dcb          placement    +0.53    0        n/a        n/a       n/a   17,738
004   dcb_layer          routed       -1.969   n/a      +0.086     0         0     20,363
007   dcb_layer          signed off   +1.531   0        +0.085     0         0     20,161 / 345,730 um2
008   pekan_dcb          signed off   +1.511   0        +0.092     0         0     24,291 / 554,720 um2
009   both, flat         flat timing  +1.355   0        +0.083     n/a       n/a   four partitions and the top
011   both               signed off   +1.531,  0        +0.085,    0         0     as runs 007 and 008
                                      +1.511            +0.092
017   dcb_layer          grid         n/a      n/a      n/a        n/a       n/a   Metal5 straps: PDN-0179
018   dcb_layer          signed off   +1.301   0        +0.106     0         0     19,839 / 347,269 um2
018   pekan_dcb          signed off   +1.445   0        +0.094     0         0     21,835 / 534,943 um2
019   both, flat         flat timing  +0.943   0        +0.073     n/a       n/a   four partitions and the top
022   dcb_layer          signed off   +1.320   0        +0.108     0         0     19,840 / 347,389 um2
024   dcb_layer          decap [2]    +1.314   0        +0.106     0         0     19,839 / 347,269 um2
024   pekan_dcb          decap [2]    +1.652   0        +0.057     0         n/a   22,034 / 537,033 um2
025   dcb_layer          signed off   +1.138   0        +0.102     0         0     20,129 / 352,623 um2, spares
025   pekan_dcb          routed       +1.646   0        +0.082     0         0     22,451 / 541,903 um2, spares
025   both, flat         flat timing  +0.995   0        +0.057     n/a       n/a   four partitions and the top
026   dcb_layer          signed off   +1.434   0        +0.111     0         0     20,356 / 356,372 um2
026   pekan_dcb          signed off   +1.657   0        +0.096     0         0     22,737 / 546,632 um2
026   both, flat         flat timing  +1.579   0        +0.059     n/a       n/a   four partitions and the top
030   dcb_layer          ECO, signed  +1.434   0        +0.111     0         0     20,356 / 356,372 um2, 4 spares
                         off                                                           used
030   pekan_dcb          signed off   +1.657   0        +0.096     0         0     22,737 / 546,632 um2, as 026
030   both, flat         flat timing  +1.579   0        +0.058     n/a       n/a   four partitions and the top
034   dcb_layer          signed off   +1.763   0        +0.092     0         0     20,869 / 358,765 um2, baseline
034   pekan_dcb          signed off   +2.116   0        +0.072     0         0     22,794 / 549,377 um2, baseline
036   dcb_layer          signed off   +1.657   0        +0.086     0         0     18,673 / 344,767 um2, gated
036   pekan_dcb          signed off   +1.682   0        +0.119     0         0     23,641 / 553,154 um2
036   both, flat         flat timing  +1.657   0        +0.041     n/a       n/a   four partitions and the top
038   dcb_layer          signed off   +1.529   0        +0.089     0         0     19,074 / 349,998 um2
038   pekan_dcb          signed off   +1.540   0        +0.126     0         0     23,643 / 554,751 um2
038   both, flat         flat timing  +1.553   0        +0.107     n/a       n/a   four partitions and the top
041   dcb_layer          ECO, signed  +1.529   0        +0.089     0         0     19,074 / 349,998 um2, 3 spares
                         off                                                           used
041   pekan_dcb          signed off   +1.540   0        +0.126     0         0     23,643 / 554,751 um2, as 038
041   both, flat         flat timing  +1.553   0        +0.107     n/a       n/a   four partitions and the top
047   dcb_layer_150      signed off   +0.817   0        +0.082     0         0     21,859 / 392,498 um2, ECO
                                                                                       of 1 net
047   pekan_dcb_150      signed off   +0.016   0        +0.051     0         0     24,911 / 615,221 um2
047   both, flat         flat timing  +0.557,  0        +0.097,    n/a       n/a   four partitions and the top
                                      +0.011            +0.051
                                      ports             ports
048   dcb_layer_150      signed off   +0.817   0        +0.082     0         0     21,859 / 392,498 um2, run
                                                                                       047's layout
048   pekan_dcb_150      signed off   +0.034   0        +0.063     0         0     25,100 / 615,994 um2
048   both, flat         flat timing  +0.535,  0        +0.114,    n/a       n/a   four partitions and the top
                                      +0.033            +0.027
                                      ports             ports
049   dcb_layer_150      signed off   +0.817   0        +0.082     0         0     21,859 / 392,498 um2, run
                                                                                       047's layout
049   pekan_dcb_150      signed off   +0.030   0        +0.074     0         0     24,913 / 622,913 um2
049   both, flat         flat timing  +0.537,  0        +0.114,    n/a       n/a   four partitions and the top
                                      +0.027            +0.058
                                      ports             ports
===== ================== ============ ======== ======== ========== ========= ===== ============================

[1] Before the clock tree, at the SRAM data inputs. From run 004 on, timing
is from extracted wires and propagated clocks at both corners. The miss of
run 004 is the path to ``scan_out[1]`` alone (see its record).

[2] With decap cells at both levels, checked by sign-off's drc, routing,
lvs, slack and ir checks alone. The cells and area leave the decaps out.

Verification runs:

===== ==================================================== ======================================
Run   Subject                                              Result
===== ==================================================== ======================================
005   Gate-level runs from a random start                  77 of 77 runs pass after the fix
006   Surviving mutants                                    28 of 30 all, 19 of 20 control
009   Skew between partitions, scan shift of both levels   64 ps slow, chains shift through
010   Surviving mutants of the partition                   29 of 30 all, 17 of 20 control
012   Stricter antenna check of the flat GDS               0 items
013   Equivalence of the routed netlists with the RTL      partition equivalent, top no answer
014   Reset pulses in test mode, mutants of both levels    top 29 of 30 all, 19 of 20 control,
                                                           partition 30 of 30 and 18 of 20
015   Equivalence of the routed top, in two steps          equivalent in 13 s, changed gate found
016   Cell growth of both levels by kind                   four kinds come from the flow
019   Skew between partitions, scan shift of both levels   52 ps slow, ten chains shift through
020   Stricter antenna check of the flat GDS, run 018      0 items
021   Release 1.0, clean checkout: make signoff, release   SIGNOFF PASS at both levels, all
                                                           project scripts pass
023   Routed timing of the flow against sign-off           clock arrivals within 21 ps,
                                                           margins from the spread
026   Skew between partitions, scan shift of both levels   49 ps slow, ten chains shift through
027   Release 1.1, clean checkout: make signoff, release   SIGNOFF PASS at both levels, all
                                                           project scripts pass
028   Stricter antenna check of the flat GDS, run 026      0 items
029   Release 1.2's function on the patched copy           bench passes on it, fails on release
                                                           1.1's RTL and routed netlist
030   ECO equivalence, frozen check, spare rule, scan      proved equal, 0 changes on held items,
                                                           52 ps fast, chains shift through
031   Release 1.2, clean checkout: make signoff, release   SIGNOFF PASS at both levels, all
                                                           project scripts pass
032   Stricter antenna check of the flat GDS, run 030      0 items
033   Release 1.2 rebuilt from its commit, checksums       9 of 9 files equal, the check stops on
                                                           a changed copy
035   Power of release 1.2 and the baseline per instance   130.899 and 132.108 mW, within 0.1 %
                                                           of sign-off
036   Measures, block power, equivalence with release 1.2  111.724 mW (85.4 %); masked proof
                                                           finds a difference: open
037   Release 1.3, clean checkout: make signoff, release   SIGNOFF PASS at both levels with
                                                           --release; decap a listed miss
038   Video stations' TUSER and TLAST on the free clock    masked proof against release 1.2
                                                           passes; 114.062 mW (87.1 %)
039   Release 1.3 (d9541b3), clean checkout: make          SIGNOFF PASS at both levels with
      signoff, release                                     --release; decap a listed miss
040   Release 1.4's function: run pauses, the probe, the   fails on release 1.3, passes on 1.4;
      narrowness proof                                     proof equivalent in 88 s
041   Release 1.4's metal-only ECO of release 1.3's        0 cells changed, 11 nets, Metal1 to
      partition, sign-off, closure                         Metal3; SIGNOFF PASS, 114.06 mW
042   Release 1.4 (01ec0a8), clean checkout: make          SIGNOFF PASS at both levels with
      signoff, release                                     --release; decap a listed miss
043   Release 1.4 timed flat at 6.667 ns, paths first      2,042 endpoints fail in 8 classes;
                                                           worst -1.561 ns (writer)
044   Release 2.0's first full pass at 150 MHz, RTL        SIGNOFF PASS at both levels, flat
      freeze                                               +0.350 ns; partition decap a miss
045   Surviving mutants of the 150 MHz partition           30 of 30 all, 19 of 20 control;
                                                           survivor 96 proved equivalent
046   The top's mutant survivors at 150 MHz                29 of 30 all, 19 of 20 control; both
                                                           survivors out of reach, no run changed
047   Release 2.0 after two RTL and two flow faults,       SIGNOFF PASS at both levels, flat
      second full pass                                     +0.557 ns; partition decap a miss
048   A line 0 sent at its own field start: the top's      SIGNOFF PASS at both levels, flat
      line-start tag, top laid out again                   +0.535 ns; partition decap a miss
049   A commit held through a clk reset: the take in the   SIGNOFF PASS at both levels, flat
      line-start cycle, top laid out again                 +0.537 ns; partition decap a miss
===== ==================================================== ======================================

Pictures
--------

``pictures/dcb_layer.png`` is the routed partition of run 038 (release 1.3,
rebuilt byte for byte in run 039),
drawn from its DEF by ``make layer-routed-picture``. ``pictures/pekan_dcb.png``
is the flat GDS of run 038 with the kit's layer colours, drawn by ``make
top-routed-picture``.
``pictures/dcb_layer_eco.png`` is release 1.4's ECO partition of run 041 with
the 11 rerouted nets drawn over it in white, by ``make eco-picture`` (rebuilt
byte for byte in run 042): the ring
node's patch on the left, the writer's on the right.
``pictures/dcb_layer_150.png`` and ``pictures/pekan_dcb_150.png`` are release
2.0's routed partition of run 047 (unchanged in runs 048 and 049) and flat GDS
of run 049, drawn by ``make layer-routed-picture`` and ``make top-routed-picture``. All five are copies of
the generated files under ``build/``.
