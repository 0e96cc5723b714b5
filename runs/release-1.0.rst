release-1.0: release of commit ca66042
======================================

Release 1.0 of ``sru`` is commit ca66042. From a clean checkout of that commit, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt synthesis, the flow to the ECO layout and the GDS, ran the whole sign-off and then every own script, in 23.8 minutes on 8 jobs:

::

    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11926 flops, every bit out as expected
    reset_x: passed, 780 checks
    PASS slvt_share: 3151 of 70242 standard cells are SLVT, 4.49% (at most 28%, 448738 physical-only cells left out)
    PASS clock_gating: 9876 of 11930 flops behind stall-driven gates, 82.78% (at least 80%)
    check_floorplan: 37 checks, 0 failed

The lock was compared (``0 of 1 locked files are missing or changed``), and every figure of the record equals runs/signoff.csv, because the layout is the same as that of signoff-3 and signoff-4. The floorplan check ran on the ECO layout: outline, pin sides, macros, the reserved M7 tracks and no routed M7 wire point on one, M7 straps, nothing above M7, and the eight chains.

``make views`` and ``make views-timing`` then wrote the hand-off views and read them back, in 39 seconds:

::

    check_views: 20 checks, 0 failed
    TIMING func slow setup: worst slack 125.9 ps at u_sru/src_valid
    TIMING func fast hold: worst slack 17.7 ps at u_sru/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 73.0 ps at scan_out[7]

The release run of the sign-off command (``--release``) on the same build followed, in 17.5 minutes on 8 jobs:

::

    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines are in runs/excerpts/release-1.0.txt.

Figures
-------

================================= ====================================
Figure                            Release 1.0
================================= ====================================
Setup slack, func, SS, 943 ps     +39.9 ps
Hold slack, SS and FF             +15.4 ps and +7.5 ps (shift +7.5 ps)
Setup slack, shift, SS            +862 ps
Clock skew, port skew             34.2 ps, 14.1 ps
Static IR drop, VDD and VSS       0.71% (4.97 mV), 0.65% (4.58 mV)
Power on the workload, TT         55.9 mW
Sustained rate                    1000 upscaled samples per 1000 cycles
Cells after synthesis, placed     64,501 and 70,242
Standard-cell area, utilization   10,579 um2, 57.8% with the SRAMs
Die                               221.184 x 146.880 um (32,488 um2)
Router and DRC violations         0 and 0
Coverage, lines and branches      99.9% and 99.6%
Mutants, all and control          27 of 30, 19 of 20
SLVT share                        4.5%
Stall-driven gating share         82.8%
================================= ====================================

Power, IR drop, the SRAM paths and the Liberty views rest on typical-only SRAM views and are estimates.

Views
-----

The first 16 hex digits of each view's SHA-256, as built by the release:

================ ==================
View             SHA-256 (prefix)
================ ==================
sru.gds          192eb9d7d13787f5
sru.lef          8c9f8e1b3dc7d2e9
sru.v            cb254e750b83a520
sru_slow.lib     713ae27be25e7eb4
sru_typical.lib  a9adbe8caf987115
sru_fast.lib     570ec3a64f61b9c1
sru_func.sdc     893e7e1613a7942d
sru_shift.sdc    7a520414e1e6d96d
================ ==================

Not part of the release run: the continuous-integration run, which ran separately on the same commit (README), and the weaknesses that the README lists.
