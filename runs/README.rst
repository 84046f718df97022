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
===== ================== ============ ======== ======== ========== ========= ===== ============================
