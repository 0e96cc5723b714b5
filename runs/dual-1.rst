dual-1: first layout and sign-off of sru_dual
=============================================

The first layout of the derivative ``sru_dual`` was built from commit 4040ff7, whose RTL is that of commit fc96dbb, with ``make LEVEL=sru_dual flow-eco`` and the derivative's flow configuration (flow/sru_dual/config.mk). It was timed after placement by path class, taken to GDS through the clock tree, routing, spares, decap and the ECO stage, and signed off at 943 ps with ``signoff run signoff/sru_dual.toml``. Every check of the sign-off command passed but ``record``, which had no row for the derivative yet.

Outline
-------

Synthesis gave 86,030 cells and 15,782 flip-flops. The floorplan check sizes the netlist at 22,290 um2 of cells and macros, 9,983 um2 of it the seven SRAMs. At 53% the core needs 42,057 um2. Its height at 1.5:1 would be 167.45 um, and the nearest whole number of 2.16 um steps (rows and M4 tracks) is 168.48 um. The width is then 249.62 um, and the nearest die width in 1.728 um steps (sites and reserved M7 periods) is 254.016 um, with the 2.16 um margin of ``sru``:

================== ========================== ==========================
Figure             ``sru`` (release 3.0)      ``sru_dual``
================== ========================== ==========================
Die                221.184 x 146.880 um       254.016 x 172.800 um
Core               216.864 x 142.560 um       249.696 x 168.480 um
Starting           53.11%, 1.52:1             52.98%, 1.48:1
utilization, aspect
Die area           32,488 um2                 43,894 um2
================== ========================== ==========================

Macros
------

A fakeram_256x128 is 84 um tall and the core 168.48 um, so the macros of the two candidates take separate x ranges (design review, D1). Bands run west to east with widths of 40.0, 24.0, 48.7, 38.5, 49.9 and 48.6 um, and each macro sits against a band line, flush with a core edge:

================ ================ ======== ===== =========== ===========================================
Macro            Place (um)       Edge     Turn  Pins face   Reason
================ ================ ======== ===== =========== ===========================================
``u_bnd_rows``   25.454, 86.640   north    R0    west        boundary lanes of the upscaler to its west
``u_win_rows``   42.174, 86.640   north    MY    east        window unit east of it, back to back with
                                                             ``u_bnd_rows`` as in ``sru``
``u_sgr0_a``     66.150, 2.160    south    MY    east        candidate 0 between its two memories,
``u_sgr0_b``     98.138, 2.160    south    R0    west        on ``sru``'s edge
``u_sgr1_a``     153.360, 86.640  north    MY    east        candidate 1 against the centre band's
``u_sgr1_b``     186.536, 86.640  north    R0    west        broadcast and the unit sums, over an x
                                                             range with no south macro
``u_unit_sums``  218.606, 123.840 north    R0    west        unit sums and solver between it and
                                                             ``u_sgr1_b``, as ``sru``'s north-east corner
================ ================ ======== ===== =========== ===========================================

The south edge holds macros only from 66.1 to 114.9 um, and the north edge from 25.5 to 58.9 um and between 153.4 and 251.9 um, so the floorplan check's ``macro_columns`` item finds no shared column. The pins were placed on the same constraints as ``sru``'s and then dealt out along each edge in the order of ``sru``'s pin table (115 moved), so each side holds the same pins in the same order.

Placed timing
-------------

After detailed placement, at SS and 943 ps, with scan flip-flops, clock gates, 5% derates, 28 ps uncertainty, ideal clocks and placement parasitics (``make LEVEL=sru_dual flow-paths PATHS_STAGE=base/3_place PATHS_PARASITICS=placement``), 22 endpoints fail by at most 29.5 ps, 3.1% of the period:

============= ===== ======== ======= ====== ========= ======================================================
Class         Ends  TNS (ps) WNS     Levels Cell (ps) Worst path
============= ===== ======== ======= ====== ========= ======================================================
upscaler      6     -105.6   -29.5   20     790.0     ``g_lane[2].m2_prod4_low_q[5]`` to ``r_sum_q[12]``
self-guided   14    -91.3    -17.9   18     815.8     ``u_sgr1`` ``g_evaluator[0].p_q[11]`` to
                                                      ``scaled_high_q[20]``
Wiener        1     -12.4    -12.4   16     812.9     ``horizontal_q[20]`` to ``g_part[7].low_q[17]``
box sums      1     -2.2     -2.2    21     791.9     ``g_square[3].square_q[1]`` to ``square_sum_q[20]``
============= ===== ======== ======= ====== ========= ======================================================

TNS is -211.5 ps. With the parasitics of a trial global route of the same placement (``make LEVEL=sru_dual flow-timing``) the worst slack is -50.8 ps and TNS -371.1 ps, which the repair after the clock tree closes (+26.3 ps). Every failing path lies within one unit and is short of cell delay, not wire (at most 7.9 ps of wire). The paths that the floorplan puts at risk all pass:

======================================== ===== ========= =============================================
Paths                                    Ends  WNS (ps)  Worst path
======================================== ===== ========= =============================================
into ``u_win_rows`` (writes, enables)    130   +103.6    stall copy to ``we_in``, 17 levels, 97 ps wire
out of ``u_win_rows`` to its capture     120   +631.5
``u_win_rows`` capture to the window     180   +738.1
broadcast to candidate 0                 91    +172.8    ``g_copy[2]`` to ``g_pixel[1].g_error``
broadcast to candidate 1                 30    +170.3    ``g_copy[3]`` to ``g_pixel[1].g_error``
broadcast to box sums                    205   +23.7     ``g_copy[1]`` to ``g_lane[4].column_sum_q``
broadcast to Wiener                      80    +111.9
box sums to candidate 0 / 1              456   +650.0
candidate 0 / 1 to the unit sums         442   +607.1
stall copies, all                        590   +103.6
======================================== ===== ========= =============================================

The window unit's reads and write-backs of ``u_win_rows`` cross candidate 0's band (design review, E2) and keep more than 100 ps.

Congestion
----------

The global route after the clock tree needed 3,452 tracks more than the gcells hold on its first routes and none after its extra iterations. Its tightest gcell is at the west pin edge of ``u_unit_sums`` (216.6, 123.1 um) at 91% of what detailed routing can fill, and no part of the die is over 100%.

.. image:: img/dual-1-congestion.png

Full pass
---------

The whole flow took 4 min 9 s on 8 threads. The flow's own reports:

============================ ======== ======== ======== ========
Figure                       4_cts    5_1_grt  5_route  7_eco
============================ ======== ======== ======== ========
Setup at SS (ps)             +26.3    +22.0    +23.3    +23.3
Hold at SS (ps)              +14.5    +18.5    +16.3    +18.3
Hold at FF (ps)              +6.6     +7.9     +7.1     +7.9
Logic cells                  95,916   97,698   97,698   97,998
Buffers                      8,208    9,972    9,972    10,272
SLVT                         4.4%     6.0%     6.0%     6.0%
============================ ======== ======== ======== ========

The clock tree hangs each SRAM on the register tree within 9 ps of its flip-flops, but ``u_unit_sums``, 27.7 ps early, which only takes from its inputs' setup, and needs eight delay buffers at the root of ``axi_clk``. The ECO stage found nothing to repair in the functional and crossing passes and put 320 cells on 16 scan-path hold misses in the shift pass. 61 spare groups lie on the 8 x 8 tiles of 31.752 x 21.600 um, every point of the standard-cell area within 28.7 um of a group. Decap takes 74.1% of the free area, 58,615 cells and 198.3 pF.

Sign-off
--------

``signoff run signoff/sru_dual.toml -j 8 --out build/signoff-dual-1`` took 30.5 minutes::

    PASS  slack        36 of 36 items passed, 339 s
    PASS  ir           2 of 2 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sru_dual: run once with --record, and commit it
    SIGNOFF FAIL sru_dual (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

================================= =====================================
Figure                            ``sru_dual``
================================= =====================================
Setup at SS / TT / FF             +32.3 / +180.5 / +234.9 ps
Hold at SS / FF                   +16.9 / +7.1 ps
Shift setup / hold                +753.5 / +7.1 ps
Clock latency, skew               377.7 ps, 45.9 ps
Power on the workload, TT         72.93 mW, 1,805.6 nJ (estimate)
Static IR drop                    0.79% (5.5 mV, estimate)
Cells after synthesis, placed     86,030, 98,371
Cell area, utilization            14,633 um2, 58.9%
Wire length                       539,690 um
DRC, router violations, LVS       0, 0, clean
Coverage, lines / branches        100% / 99.7%
Mutants, all / control            28 of 30 / 19 of 20
================================= =====================================

Power and drop rest on the SRAMs' typical-only views and are estimates. The three surviving mutants are in ``u_unit_sums``'s read register (stuck at 1), a case match of the window's row select and a preload offer of the upscaler; each needs a better test, not a design change. The ``record`` check needed the level's first row in runs/signoff.csv, which a run with ``--record`` wrote (``--out build/signoff-dual-rec``, the checks that give the recorded figures).

The project's own checks on the same layout all pass:

::

    PASS scan_shift: 8 chains, 15772 flops, every bit out as expected, 122 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 5851 of 98371 standard cells are SLVT, 5.95% (at most 28%, 226815 physical-only cells left out), 1342 spare cells, 0 of them SLVT (none allowed)
    PASS clock_gating: 13136 of 15898 flops behind stall-driven gates, 82.63% (at least 80%), 122 of the flops spares behind 61 spare gates, 0 spare gate faults
    check_floorplan: 45 checks, 0 failed

Not run
-------

No views of ``sru_dual`` were written, and no dynamic drop analysis was run. The die area is not yet a goal of signoff/sru_dual.toml, since it joins at the derivative's RTL freeze.
