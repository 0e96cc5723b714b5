signoff-5 and signoff-6: whole sign-off runs on the layout with spares and decaps
==================================================================================

signoff-5 was one ``make signoff`` on the layout of spares-decap-1 (flow-1), with the sources of commit 7d11a91 but for a comment in flow/config.mk, which gave the same layout. It ran the sign-off command and then every own script, in 20 minutes on 8 jobs. Every check passed but the record:

::

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 10882, recorded as 10579 (within 212)
            fail power_mw: 57.511, recorded as 55.903 (within 1.12)
            fail wire_length_um: 4.0131e+05, recorded as 3.8385e+05 (within 7.68e+03)
    SIGNOFF FAIL sru (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record held release 1.0's figures. Each of the three moved beyond 2% for a known reason:

- Cell area, +2.9%: the 1,302 spare cells (162.7 um2) and the clock tree's extra leaf buffers for the spare flops, less the smaller netlist of window-1. Decaps, fill and taps are not counted.
- Power, +2.9%: the clock tree's power rose from 4.9 to 6.2 mW with the spare flops on ``clk``. Sequential, combinational and SRAM power stayed within 0.2 mW of release 1.0's, and leakage at 0.70 mW.
- Wire length, +4.5%: the spare flops' clock wires and the tie nets of the groups, on a layout placed and routed afresh from the netlist of window-1. How much each part adds was not measured.

The layout was kept, and signoff-6 ran the sign-off command with ``--record`` on it, in 16.3 minutes on 8 jobs:

::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its figures (commit d7f3829). Its check lines and main items, followed by the own scripts' lines of signoff-5 on the same layout, are in runs/excerpts/signoff-6.txt. The structure check passed with the spares in (no open output or tied input is a finding on its own), as did lvs, drc (258 rules, 0 beyond a stock block's), routing and the gate-level bench, so no spare or decap needed another connection or a pending row.

================================= ============== ==============
Figure                            signoff-4      signoff-6
================================= ============== ==============
Setup slack, func, SS             +39.9 ps       +38.4 ps
Hold slack, func and shift, FF    +7.5 ps        +7.4 ps
Setup slack, shift, SS            +862 ps        +862 ps
Clock skew, port skew             34.2, 14.1 ps  25.0, 9.5 ps
Static IR drop, VDD / VSS         0.71% / 0.65%  1.15% / 0.92%
Power on the workload, TT         55.9 mW        57.5 mW
Clock tree power                  4.9 mW         6.2 mW
Cells after synthesis             64,501         64,269
Placed cells (no fill or decap)   70,242         72,757
Standard-cell area                10,579 um2     10,882 um2
Wire length                       383,846 um     401,314 um
Router and DRC violations         0 and 0        0 and 0
Coverage, lines and branches      99.9%, 99.6%   99.9%, 99.6%
Mutants, all and control          27/30, 19/20   27/30, 19/20
SLVT share                        4.49%          4.02%
Stall-driven gating share         82.78%         81.93%
================================= ============== ==============

Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run. The surviving mutants are the four of release 1.0 (doc/plan.rst, "Verification").
