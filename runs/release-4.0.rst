release-4.0: release of commit fcfc643
======================================

Release 4.0 is commit fcfc643. It adds the derivative ``sru_dual``, the block with two self-guided candidates and seven SRAMs at 943 ps, as a second hard macro, and keeps ``sru`` as release 3.0 built it. ``sru_dual``'s RTL was frozen at commit fc96dbb. Its first layout is run dual-1 (runs/dual-1.rst), and its specification and review are in doc/plan.rst ("Derivative ``sru_dual``") and doc/design_review.rst (D1 to D5, E1 to E7). ``sru``'s testbench is release 1.2's, locked, and ``sru_dual``'s is tb_dual/.

Sign-off from a clean checkout
------------------------------

From a clean clone of commit fcfc643, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt both levels in turn, each from synthesis to its GDS, and ran each level's whole sign-off run and own scripts, in 67.1 minutes on 8 jobs (29 minutes for ``sru``, 38 for ``sru_dual``). Each level's DEF after the ECO stage equals an earlier build's, dates aside: ``sru``'s equals that of release 3.0 rebuilt from commit 8f48352 on the same machine, and ``sru_dual``'s equals run dual-1's. The check lines are in runs/excerpts/release-4.0.txt:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11927 flops, every bit out as expected, 124 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 5347 of 72166 standard cells are SLVT, 7.41% (at most 28%, 173608 physical-only cells left out), 1364 spare cells, 0 of them SLVT (none allowed)
    PASS clock_gating: 9705 of 12055 flops behind stall-driven gates, 80.51% (at least 80%), 124 of the flops spares behind 62 spare gates, 0 spare gate faults
    check_floorplan: 39 checks, 0 failed

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 15772 flops, every bit out as expected, 122 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 5851 of 98371 standard cells are SLVT, 5.95% (at most 28%, 226815 physical-only cells left out), 1342 spare cells, 0 of them SLVT (none allowed)
    PASS clock_gating: 13136 of 15898 flops behind stall-driven gates, 82.63% (at least 80%), 122 of the flops spares behind 61 spare gates, 0 spare gate faults
    check_floorplan: 45 checks, 0 failed

``sru``'s four goals are the sustained rate, the die area, the period (0.833 ns) and the energy on the workload (1,186.0 nJ, at most 1,300). ``sru_dual``'s two are the sustained rate and its die area (43,894 um2, at most 43,894, the outline of its RTL freeze).

``sru``'s coverage reads 99.6% of lines and 99.4% of branches, against 99.9% and 99.6% in release 3.0, because the solver's shared microcode now holds two branches that only two candidates reach and that no parameter switches off, on the flag of candidate 1's fit, which stays low with one candidate (coverage/uncovered.txt of the run). The bar is 90%.

In this run ``sru_dual``'s mutation check caught 27 of 30 mutants, against 28 in run dual-1 and in the release run below, with the same draw. The difference is mutant 24, the solver's saturated quotient 511 with bit 2 inverted (507), which the sign-off command set aside in run dual-1 and left a survivor here, when its analysis did not finish. No stimulus catches it: every quotient passes through a clamp before it reaches a record, and no clamp tells 507 from 511. The clamps of the taps and of ``w0`` end within 96 of zero, and ``w1`` clamps ``128 - w0 - a1`` to -32 .. 95 with ``|128 - w0|`` at most 224, so a saturated ``a1`` of either size gives the same end of the range, and the taps, weights and errors computed from them are the same. That rests on reading the solver's RTL and the plan's rules, not on a proof. The other three survivors are those of run dual-1 (doc/plan.rst, "Derivative ``sru_dual``").

Views
-----

``make views`` then wrote each level's views from the same build and read them back, the core grid's reach included, 25 checks and 0 failed for each. ``make views-digest`` gives the first 16 hex digits of each SHA-256:

========================= ================== ================== =======================
View                      ``sru``, release   ``sru``, release   ``sru_dual``, release
                          3.0                4.0                4.0
========================= ================== ================== =======================
GDS, dates zeroed         e03bdff43704105d   e03bdff43704105d   39b469e553715c3a
LEF                       cb4740bce70b7f75   cb4740bce70b7f75   e0b9f13024505016
netlist                   072a7ef127e7179e   072a7ef127e7179e   b3f0dd167fbf86ba
Liberty, slow             71daef4a3b6ccbf9   71daef4a3b6ccbf9   c2a66a35453fa02e
Liberty, typical          14e6b375ee34adac   14e6b375ee34adac   bfd48dc5e821ceb7
Liberty, fast             6e28091129f102e8   6e28091129f102e8   8e2bfd09c937a549
SDC, func                 77efc8a6ea683d65   77efc8a6ea683d65   4906811915be5e4a
SDC, shift                ed055e966d3be465   ed055e966d3be465   ed055e966d3be465
========================= ================== ================== =======================

Every view of ``sru`` equals release 3.0's, and its LEF abstract is release 3.0's byte for byte. ``sru_dual``'s functional SDC holds 943 ps, and its shift SDC is ``sru``'s. ``make views-timing`` timed a wrapper around each macro through its views, one corner a session, with ideal clocks at the wrapper's ports. These are estimates on typical-only SRAM views:

::

    sru at 833 ps
    TIMING func slow setup: worst slack 89.9 ps at u_sru/bnd_valid
    TIMING func fast hold: worst slack 19.4 ps at u_sru/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 73.4 ps at scan_out[3]
    sru_dual at 943 ps
    TIMING func slow setup: worst slack 163.3 ps at u_sru_dual/src_valid
    TIMING func fast hold: worst slack 20.0 ps at u_sru_dual/s_axi_wdata[13]
    TIMING shift fast hold: worst slack 63.9 ps at scan_out[3]

Release runs
------------

The release run of the sign-off command on each configuration followed on the same build, one at a time, on 8 jobs:

::

    signoff run signoff/sru.toml --release (20.7 minutes)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sru_dual.toml --release (29.0 minutes)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In ``sru_dual``'s release run the mutation check set mutant 24 aside again and caught 28 of 30, as in run dual-1.

The test command (``.ci/run``, which calls ``make ci`` for both levels) passed from another clean clone of commit fcfc643 with an empty HOME in 21 min 15 s, while ``sru``'s sign-off ran beside it. It proved each level's placed netlist equal to its RTL (5 and 7 boxes) and passed both early sign-off runs and floorplan checks.

Equivalence with release 3.0
----------------------------

``make equiv-release``, run on the release's clone, proves ``sru``'s RTL against release 3.0's (commit 8f48352) unit by unit, in 17 jobs and 53 s, every one EQUIVALENT. The top is proved with every unit as a black box; the boxes that synthesis names by their parameters are given release 3.0's names only where the parameters are ``sru``'s one candidate. ``sru``'s synthesized netlist is also byte-equal to release 3.0's, and so is every view above.

``sru`` against ``sru_dual``
----------------------------

``sru``'s figures are release 3.0's layout, rebuilt in this release. The power and energy at 943 ps come from a power run of the sign-off command at 943 ps on that layout (``-D period_ps=943 -D workload_period=+period_ns=0.943``, 50.10 mW, as in release 3.0's record), and ``sru_dual``'s from its sign-off run. Power is at TT on each bench's sustained workload, and with the SRAMs' typical-only views it is an estimate.

=================================== ============================== ==============================
Figure                              ``sru`` (release 3.0)          ``sru_dual``
=================================== ============================== ==============================
Self-guided candidates, SRAMs       1, 5                           2, 7
Period signed off                   833 ps (943 ps grade by runs)  943 ps
Cells after synthesis               64,973                         86,030
Placed standard cells               72,166                         98,371
Cell area (um2)                     10,811                         14,633
Die area (um2)                      32,488 (221.184 x 146.880)     43,894 (254.016 x 172.800)
Starting utilization, aspect        53.11%, 1.52:1                 52.98%, 1.48:1
Setup at SS / TT / FF (ps)          +30.1 / +116.9 / +160.0        +32.3 / +180.5 / +234.9
                                    at 833; +140.1 at SS at 943    at 943
Hold at SS / FF (ps)                +13.3 / +5.7                   +16.9 / +7.1
Clock latency at SS, skew (ps)      222.6, 29.4                    377.7, 45.9
Power at 943 ps (mW)                50.10                          72.93
Energy per workload at 943 ps (nJ)  1,223.7 (24,425 ns)            1,805.6 (24,757 ns)
Static IR drop VDD / VSS            0.84% / 0.86% (833 ps)         0.74% / 0.79%
SLVT share                          7.41%                          5.95%
Stall-driven gating share           80.51%                         82.63%
Decap                               145.1 pF (43,322 cells)        198.3 pF (58,615 cells)
Spare groups                        62, every point within 23.1 um 61, every point within 28.7 um
Wire length (um)                    397,999                        539,690
Mutants, all / control              27 of 30 / 20 of 20            27 of 30 / 19 of 20
Coverage, lines / branches          99.6% / 99.4%                  100% / 99.7%
=================================== ============================== ==============================

The second candidate costs 22.8 mW at 943 ps. By the power of each unit on its workload (``scripts/power_breakdown.py`` on each run):

================== ========= ============== ========
Unit               ``sru``   ``sru_dual``   Change
                   (mW)      (mW)           (mW)
================== ========= ============== ========
candidate 1        --        20.76          +20.76
candidate 0        20.47     20.48          +0.01
window             6.51      6.68           +0.17
Wiener             6.18      6.28           +0.10
box sums           4.15      4.30           +0.15
unit sums          3.44      3.64           +0.20
upscaler           2.99      3.13           +0.14
top and repair     2.86      4.18           +1.32
boundary rows      2.74      2.73           -0.01
other units        0.77      0.76           -0.01
total              50.10     72.93          +22.83
================== ========= ============== ========

Candidate 1 takes 10.04 mW in its two SRAMs (2.5 mW of each added by sign-off), 5.30 in its registers, 1.46 in its share of the clock tree and 3.51 in its logic. Most of the rest is the longer clock trees and the repair buffers of the larger die (top and repair), the fourth broadcast copy (window) and the ERR0 register file (unit sums). The workload of ``sru_dual``'s bench runs 332 ns (1.4%) longer than ``sru``'s, so the two energies are of workloads that differ a little in time.

Not run or not checked
----------------------

No dynamic drop analysis was run. ``sru``'s repeated read after a stall is not seen by any test (design review, P2), and ``sru_dual``'s four surviving mutants are caught by no test (above). ``sru_dual``'s solver cycles under segment updates rest on a sweep in simulation (doc/plan.rst, "Solver" of the derivative), and no run covers planes of fewer than 5 rows (design review, E3). ``sru`` at 943 ps was not run as a whole sign-off (design review, T1).
