spares-decap-1: the layout with spare cells and decaps, from synthesis of the new window
========================================================================================

Two flow runs from synthesis at the fixed outline decided the layout of release 1.1. Both used the netlist of commit c319fd6 (window-1), 64,269 cells.

- flow-base: the flow as at release 1.0, to the ECO layout, to see what the new netlist alone brings.
- flow-1: the same with the spare groups of flow/spares.tcl after detailed placement (commit 799b6ff) and the decaps of flow/decap.tcl before detailed routing (commit 7d11a91).

Each ran on 8 threads and took under two minutes from the floorplan to the ECO layout. flow-1 was run twice, before and after a comment change in flow/config.mk, and gave the same ECO DEF byte for byte.

What the changes brought
------------------------

Nothing failed, so no closure round was needed. Each class that moved is listed with its cause.

- Timing: every stage met setup and hold at both corners in both runs. The spare flops hang on the ``clk`` tree, which made its mean insertion delay at SS 36 ps later at global route (343.2 against 307.4 ps) and 14 ps later after the ECO, and added leaf buffers. The slack did not suffer from it, because the latest paths sit between flops that moved together.
- Hold: the ECO fixed the same class as before, shift-mode hold on scan links (16 endpoints in both runs, 103 cells in flow-base, 149 in flow-1). Functional mode had nothing to fix in either run. The decaps left room: no repair had to remove one (the ECO's fallback never triggered).
- Routing: the global route's overflow fell from 11 to 9 tracks over the adjusted capacity, all on edges with free tracks, and detailed routing ended with 0 violations after the same five iterations. The decaps went in after global routing, so the router met them only at detailed routing, and it kept to the same count of iterations.
- Power: the clock tree's power on the workload went from 4.9 to 6.2 mW in sign-off (signoff-5), with the 124 spare flops and their leaf buffers on ``clk``. This is the cost of spare flops that an ECO can use with no clock wire (doc/plan.rst, "Spare cells").
- Static drop: 1.15% on VDD and 0.92% on VSS in signoff-5, against 0.71% and 0.65% at release 1.0. The worst node moved to the clock leaf buffers at (176.7, 32.1) um, south of the centre of the candidate band, where the extra clock current is drawn. It stays within the 3% per rail.
- Gating share: 81.93% (9,876 of 12,054 flops), down from 82.78% because the spare flops are counted among the flops that no stall gate drives.

Decaps and spares
-----------------

::

    Spares: 62 groups on a 8 x 8 grid, pitch 27.648 x 18.360 um
    Spares: 1302 cells, 162.7 um2, 1.25% of the core's free area of 13001.1 um2
    Spares: every point of the standard-cell area within 22.92 um of a group, worst at (110.86, 128.66)

    Decap: band        cells   area um2  free um2   share  cap pF
    Decap: west          8908     1944.4    2598.4   74.8%    31.4
    Decap: window        8518     1805.9    2609.4   69.2%    28.9
    Decap: centre       10844     2172.0    2945.4   73.7%    34.5
    Decap: candidate     5802     1108.9    1540.4   72.0%    17.5
    Decap: east          8809     1965.0    2666.3   73.7%    31.7
    Decap: total        42881     8996.2   12360.0   72.8%   143.9
    Decap: 15710 cells beside 3157 current sources (1237 clock, 20 stall, 232 broadcast, 1668 sram), 27171 spread over the rest

Before and after
----------------

Flow figures are the flow's own reports (SS setup, FF hold, extracted parasitics after routing). Sign-off figures of flow-1's layout are from signoff-5 and signoff-6 (runs/signoff-5.rst); flow-base was not signed off.

================================ ================== ==================
Figure                           flow-base          flow-1
================================ ================== ==================
Spare cells, decaps              none               1,302 and 42,881
Decap area, capacitance          none               8,996 um2, 144 pF
Setup at global route, WNS/TNS   +20.9 ps, 0        +22.5 ps, 0
Hold at global route (FF)        +8.2 ps            +8.2 ps
Overflow at global route         11 tracks          9 tracks
Setup after the ECO, WNS/TNS     +27.0 ps, 0        +32.1 ps, 0
Hold after the ECO (FF)          +8.4 ps            +7.9 ps
Router violations                0                  0
Cells after the ECO (flow)       70,695             72,486
Cell area after the ECO (flow)   17,975 um2         18,183 um2
Sign-off setup, hold                                +38.4 ps, +7.4 ps
Power on the workload (TT)                          57.5 mW
SLVT share                                          4.02%
Stall-driven gating share        82.78% (netlist)   81.93%
DRC violations                                      0
================================ ================== ==================

Not checked here: flow-base's layout was not taken through sign-off, so its power and drop are not known. No dynamic drop analysis was run on either layout.
