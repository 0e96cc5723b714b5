release-1.1: release of commit 2dda9fc
======================================

Release 1.1 of ``sru`` is commit 2dda9fc. It adds to release 1.0 (commit ca66042) the window's column flags and row select without simulation hazards (window-1), 62 groups of spare cells and 42,881 decap cells (spares-decap-1), an ECO pass that holds the clock-crossing paths against the pin skew allowed (crossing-1), and the read-back of the core's grid reach over the abstract. Release 1.0 stays buildable from its commit.

From a clean checkout of commit 2dda9fc, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt synthesis, the flow to the ECO layout and the GDS, ran the whole sign-off and then every own script, in 19.3 minutes on 8 jobs:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11926 flops, every bit out as expected, 124 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 2925 of 72960 standard cells are SLVT, 4.01% (at most 28%, 172319 physical-only cells left out), 1302 spare cells, 0 of them SLVT (none allowed)
    PASS clock_gating: 9876 of 12054 flops behind stall-driven gates, 81.93% (at least 80%), 124 of the flops spares
    check_floorplan: 37 checks, 0 failed

The record check found every figure within its bound of runs/signoff.csv (signoff-6), although the crossing pass of crossing-1 came after signoff-6: it added 0.1% of cell area and moved neither the worst setup nor the worst hold. Both goals were met (1000 upscaled samples per 1000 cycles, die 32,488 um2).

``make views`` then wrote the hand-off views and read them back, the reach of the core's grid included, in 32 seconds, and ``make views-timing`` timed them:

::

    PASS grid_build: sru at (8.640, 8.640) in a 238.464 x 164.160 um wrapper; M8 1.6 um every 10.8 um per net, 15/15 VDD/VSS straps; M9 1.6 um every 21.6 um per net, 11/11 VDD/VSS straps; 0 failed vias
    INFO supply_cuts VDD: 41 pins, 273 to 273 V7 cuts a pin, 11193 in all
    INFO supply_cuts VSS: 41 pins, 277 to 277 V7 cuts a pin, 11357 in all
    PASS supply_cuts: VDD 41 pins, at least 273 cuts, VSS 41 pins, at least 277 cuts; 0 pins without a V7 cut, 0 cuts off the pins of their net; V7 pitch 0.078 um
    PASS grid_VDD: check_power_grid passed, 0 warnings
    PASS grid_VSS: check_power_grid passed, 0 warnings
    check_views: 24 checks, 0 failed
    TIMING func slow setup: worst slack 111.0 ps at u_sru/bnd_valid
    TIMING func fast hold: worst slack 29.6 ps at u_sru/s_axi_wstrb[1]
    TIMING shift fast hold: worst slack 84.0 ps at scan_out[0]

The release run of the sign-off command (``--release``) on the same build followed, in 16.3 minutes on 8 jobs:

::

    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

================================= ========================== ==========================
Figure                            Release 1.0 (ca66042)      Release 1.1 (2dda9fc)
================================= ========================== ==========================
Setup slack, func, SS, 943 ps     +39.9 ps                   +38.4 ps
Hold slack, SS and FF             +15.4 ps and +7.5 ps       +18.2 ps and +7.4 ps
Setup slack, shift, SS            +862 ps                    +862 ps
Crossing hold at FF, each way     not measured one corner    +26.6 and +25.3 ps
Clock skew, port skew             34.2 ps, 14.1 ps           25.1 ps, 9.5 ps
Static IR drop, VDD and VSS       0.71% and 0.65%            1.15% (8.0 mV) and 0.92%
Power on the workload, TT         55.9 mW                    57.5 mW (clock 6.2 mW)
Sustained rate                    1000 per 1000 cycles       1000 per 1000 cycles
Cells after synthesis, placed     64,501 and 70,242          64,269 and 72,960
Spare cells, decap cells          none                       1,302 and 42,881 (144 pF)
Standard-cell area, utilization   10,579 um2, 57.8%          10,897 um2, 58.9%
Die                               32,488 um2                 32,488 um2
Router and DRC violations         0 and 0                    0 and 0
Coverage, lines and branches      99.9% and 99.6%            99.9% and 99.6%
Mutants, all and control          27 of 30, 19 of 20         27 of 30, 19 of 20
SLVT share                        4.5%                       4.0%
Stall-driven gating share         82.8%                      81.9% (spare flops counted)
Synthesis warnings on the RTL     SV-222 (2), SV-276 (1)     none
================================= ========================== ==========================

Power, IR drop, the SRAM paths and the Liberty views rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run (doc/plan.rst, "Decoupling capacitance").

Views
-----

The first 16 hex digits of each view's SHA-256, as built by the release:

================ ==================
View             SHA-256 (prefix)
================ ==================
sru.gds          ac8397121214e91f
sru.lef          cb4740bce70b7f75
sru.v            29b208f80accf38a
sru_slow.lib     5b3a2e49ac70f84b
sru_typical.lib  7a075b9c16c0271b
sru_fast.lib     40370b87a0bb6375
sru_func.sdc     893e7e1613a7942d
sru_shift.sdc    7a520414e1e6d96d
================ ==================

Its check lines are in runs/excerpts/release-1.1.txt. Not part of the release run: the continuous-integration run (README), and the weaknesses that the README lists.
