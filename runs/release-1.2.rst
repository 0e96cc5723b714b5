release-1.2: release of commit 79cc5db
======================================

Release 1.2 of ``sru`` is commit 79cc5db. It adds STATUS bit 4, STALLED, and reads ID as 0x5352_0002, as a metal-only ECO of release 1.1's layout on 20 spare cells (eco-1). The bench now draws its random columns in a fixed order, so that both simulators run the same columns, and checks the ``rec_ready`` rule for stalls caused elsewhere that the interface now states. Release 1.1 stays buildable and signed off from its commit and, with unchanged scripts, from this one.

From a clean checkout of commit 79cc5db, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt synthesis and release 1.1's layout to its GDS, made the patched copy, synthesized it, applied the metal-only ECO, ran the sign-off of ``sru`` (release 1.1's layout) and of ``sru_eco`` (release 1.2) and every own script on both layouts, in 45.8 minutes on 8 jobs. The check lines are in runs/excerpts/release-1.2.txt:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11926 flops, every bit out as expected, 124 spare flops off the chains
    PASS clock_gating: 9876 of 12054 flops behind stall-driven gates, 81.93% (at least 80%), 124 of the flops spares
    check_floorplan: 37 checks, 0 failed
    PASS  frozen       11 of 11 items passed, 208 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11926 flops, every bit out as expected, 123 spare flops off the chains, used spares off the chains as functional flops: spare_4_4_flop1
    PASS slvt_share: 2925 of 72960 standard cells are SLVT, 4.01% (at most 28%, 172319 physical-only cells left out), 1302 spare cells, 0 of them SLVT (none allowed)
    PASS clock_gating: 9876 of 12054 flops behind stall-driven gates, 81.93% (at least 80%), 123 of the flops spares, used spares counted as functional flops: spare_4_4_flop1
    PASS +test=workload ... PASS +test=random,+seed=3     (12 runs of the patched bench on the ECO netlist, the simulator)
    reset_x: passed, 780 checks                            (release 1.1's RTL, then the patched RTL)
    check_floorplan: 37 checks, 0 failed

``frozen`` is judged against release 1.1's DEF of the same build: no cell added, removed, resized or moved, base layers, placement, ports, pins, pin order, outline and clock tree unchanged, and V7 to M9 untouched, with 41 nets rerouted. The record rows of both configurations were written by signoff-7 and signoff-8, the first of ``sru_eco`` and, for ``sru``, after the bench's new draws moved the workload's power from 57.51 to 57.34 mW (commit 79cc5db says so).

``make views`` then wrote release 1.2's views and read them back, the core grid's reach included, in 32 seconds (24 checks, 0 failed, 273 and 277 V7 cuts a pin). ``make views VIEW_LAYOUT=eco`` wrote release 1.1's views from the same build. ``make views-digest`` gives the first 16 hex digits of each SHA-256:

================ ================== ================== ==================
View             release-1.1 table  1.1, this build    1.2, this build
================ ================== ================== ==================
sru.gds          ac8397121214e91f   30b3a803e815df82   99ff3646800854fa
sru.gds, dates   (not recorded)     8cff8d94055fa947   9ec9948063dc14a5
zeroed
sru.lef          cb4740bce70b7f75   cb4740bce70b7f75   cb4740bce70b7f75
sru.v            29b208f80accf38a   29b208f80accf38a   a960e806925cd760
sru_slow.lib     5b3a2e49ac70f84b   5b3a2e49ac70f84b   b0e355121666fd49
sru_typical.lib  7a075b9c16c0271b   7a075b9c16c0271b   8a29a2df588e95b5
sru_fast.lib     40370b87a0bb6375   40370b87a0bb6375   ec9f7ca1bd5bccb3
sru_func.sdc     893e7e1613a7942d   893e7e1613a7942d   893e7e1613a7942d
sru_shift.sdc    7a520414e1e6d96d   7a520414e1e6d96d   7a520414e1e6d96d
================ ================== ================== ==================

Every rebuilt view of release 1.1 equals release 1.1's table but the GDS, whose library and structure records carry the date of the merge. Two builds of release 1.1's GDS made an hour apart this session, 30b3a803 and d288501b, both give 8cff8d94 with the dates zeroed, and so do the 1.2 views built twice (9ec99480). Release 1.1's own GDS is not kept, so its digest without dates was not computed. The LEF of release 1.2 equals release 1.1's byte for byte: pins, obstructions and supply straps are unchanged. The netlist and the Liberty views differ, by the new cells' connections and the timing of the AXI read data.

The release run of the sign-off command on the ECO configuration (``signoff run signoff/sru_eco.toml --release``) on the same build followed, in 33 minutes on 8 jobs beside the views:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

================================= ========================== ==========================
Figure                            Release 1.1 (2dda9fc)      Release 1.2 (79cc5db)
================================= ========================== ==========================
Setup slack, func, SS, 943 ps     +38.4 ps                   +38.4 ps
Setup slack, func, TT and FF      +165.8 and +224.7 ps       +166.8 and +225.0 ps
Hold slack, SS and FF             +18.2 ps and +7.4 ps       +18.2 ps and +7.4 ps
Crossings in sign-off             8 ps of hold uncertainty   33 ps (25 ps of pin skew added), worst
                                                             hold captured by axi_clk at FF +11.0 ps
Setup slack, shift, SS            +862 ps                    +862 ps
Clock skew, port skew             25.1 ps, 9.5 ps            25.1 ps, 9.5 ps
Static IR drop, VDD and VSS       1.15% and 0.92%            1.15% (8.0 mV) and 0.92%
Power on the workload, TT         57.5 mW                    57.3 mW (clock 6.2 mW), new bench draws
Sustained rate                    1000 per 1000 cycles       1000 per 1000 cycles
Cells after synthesis, placed     64,269 and 72,960          65,875 (patched RTL) and 72,960
Spare cells used                  none                       20 of 1,302
Standard-cell area                10,897 um2                 10,897 um2
Wire length                       401,758 um                 402,149 um
Router and DRC violations         0 and 0                    0 and 0
Coverage, lines and branches      99.9% and 99.6%            99.9% and 99.6%
Mutants, all and control          27 of 30, 19 of 20         27 of 30, 20 of 20
SLVT share                        4.0%                       4.0%
Stall-driven gating share         81.9%                      81.9%
Masks changed                     (all)                      M1 to M7, V1 to V6
================================= ========================== ==========================

Release 1.1's column gives its own release run, but for wire length, which is this build's rebuild of its layout. Power, IR drop, the SRAM paths and the Liberty views rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run. The continuous-integration run (``.ci/run`` from a clean clone of 79cc5db with an empty HOME) passed in 7 min 24 s.
