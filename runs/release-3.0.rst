release-3.0: release of commit 8f48352
======================================

Release 3.0 of ``sru`` is commit 8f48352. It is a new layout of release 2.0's function, closed at 833 ps (1.2 GHz) at SS with ``axi_clk`` at 1666 ps, with the same outline, pins, pin order and supply straps. The same layout is the 1.06 GHz grade at 943 ps. No pipeline stage was added: the flow repairs to 833 ps by threshold voltage and size from a netlist synthesized for 943 ps (runs/speed-1.rst, speed-2.rst). The testbench is release 1.2's, locked.

Sign-off from a clean checkout
------------------------------

From a clean clone of commit 8f48352, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt synthesis and the layout to its GDS, ran the whole sign-off and every own script, in 26.3 minutes on 8 jobs. The DEF after the ECO stage equals the one of run speed-2, dates aside. The check lines are in runs/excerpts/release-3.0.txt:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11927 flops, every bit out as expected, 124 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 5347 of 72166 standard cells are SLVT, 7.41% (at most 28%, 173608 physical-only cells left out), 1364 spare cells, 0 of them SLVT (none allowed)
    PASS clock_gating: 9705 of 12055 flops behind stall-driven gates, 80.51% (at least 80%), 124 of the flops spares behind 62 spare gates, 0 spare gate faults
    check_floorplan: 37 checks, 0 failed

The four goals are the sustained rate, the die area, the period (0.833 ns, at most 0.833) and the energy on the workload (1,186.0 nJ, at most 1,300).

The 1.06 GHz grade
------------------

On the same build, a timing run and a power run of the sign-off command with the period at 943 ps (``-D period_ps=943``, and ``-D workload_period=+period_ns=0.943`` for the workload), each with its own output folder. Both end SIGNOFF PARTIAL, as runs with ``--only`` do:

::

    PASS  slack        36 of 36 items passed, 312 s
    figures: period_ns=0.943 setup_slack_ns=0.14005 hold_slack_ns=0.005698
    PASS  power        4 of 4 items passed, 365 s
    figures: power_mw=50.101

Setup at 943 ps is +140.1 ps at SS, +226.9 ps at TT and +270.0 ps at FF. Hold does not move with the period. The workload takes 24,425 ns and 1,223.7 nJ. A whole sign-off run at 943 ps is not made, because its constraint check and the period goal hold the clock to the design's 833 ps (doc/design_review.rst, T1).

Views
-----

``make views`` then wrote the views from the same build and read them back, the core grid's reach included (24 checks, 0 failed, 273 and 277 V7 cuts a supply pin). ``make views-digest`` gives the first 16 hex digits of each SHA-256:

================ ================== ==================
View             Release 2.0        Release 3.0
================ ================== ==================
sru.gds          ee8d460f63c1a2a1   508f3f667854da31
sru.gds, dates   eaf5fbd747c8045c   e03bdff43704105d
zeroed
sru.lef          cb4740bce70b7f75   cb4740bce70b7f75
sru.v            f004812be73e7dfc   072a7ef127e7179e
sru_slow.lib     9822b3e1753a6e28   71daef4a3b6ccbf9
sru_typical.lib  b16f80aaeead07e0   14e6b375ee34adac
sru_fast.lib     b67a3ad38152acf7   6e28091129f102e8
sru_func.sdc     4dedf34f81c5054b   77efc8a6ea683d65
sru_shift.sdc    7a520414e1e6d96d   ed055e966d3be465
================ ================== ==================

The LEF abstract equals release 2.0's (and so release 1.2's and 1.1's) byte for byte: outline, every pin with its layer, shape and order, the M7 supply straps and the obstructions. The functional SDC changes by the period (833 ps, written as a number) and the reset bound that follows it, the shift SDC by its reset bound of 833 ps. The GDS, netlist and Liberty views are new, as is the layout.

``make views-timing`` timed a wrapper around the macro through each view, one corner a session, with ideal clocks at the wrapper's ports at 833 ps. These are estimates on typical-only SRAM views:

::

    TIMING func slow setup: worst slack 89.9 ps at u_sru/bnd_valid
    TIMING func fast hold: worst slack 19.4 ps at u_sru/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 73.4 ps at scan_out[3]

Release run
-----------

The release run of the sign-off command (``signoff run signoff/sru.toml --release``) on the same build followed, in 18.7 minutes on 8 jobs:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The test command (``.ci/run``, which calls ``make ci``) passed from another clean clone of commit 8f48352 with an empty HOME in 6 min 58 s.

Equivalence with release 2.0
----------------------------

``make equiv-release`` (commit a6a2d04, whose RTL is the release's) proves release 3.0's RTL against release 2.0's unit by unit, in 18 jobs and about a minute. Every unit but the upscaler, and the top with every unit as a black box, is proved equal. The upscaler is proved equal with its two stall inputs on one wire, as the top drives them. With the inputs apart it differs at exactly the enables of its three lookahead gates, and only with ``stall`` low and ``stall_lane`` high, which the top never gives (doc/plan.rst, "Verification"). No compare point is left undecided. The same target fails against release 1.2's RTL, at the two SRAM wrappers. Its output is in tools/README.rst. A proof of the whole design at once, release 2.0's RTL against release 3.0's synthesized netlist, ended without a verdict after 22 minutes, Release 3.0's final netlist is proved equal to its synthesized netlist by sign-off's ``equiv`` check, in functional mode. Sign-off's ``rtl`` check, against the RTL, proved 34,528 of 36,728 compare points and rests the other 2,200 (arithmetic registers of the box sums and the unit-sum write data, among others) on 20,000 random cycles, and the bench passes bit-exact on the RTL and both netlists.

Release 2.0 against release 3.0
-------------------------------

Release 2.0's figures are from runs/release-2.0.rst and, at 833 ps, from runs/speed-1.rst (the flow's extraction; release 2.0 was never signed off at 833 ps). Power is at TT on the locked workload.

=================================== ============================== ==============================
Figure                              Release 2.0 (c79e3ae)          Release 3.0 (8f48352)
=================================== ============================== ==============================
Period closed at SS                 943 ps                         833 ps
Setup at 833 ps, SS / TT / FF (ps)  -84.1 at SS (flow)             +30.1 / +116.9 / +160.0
Setup at 943 ps, SS / TT / FF (ps)  +34.7 / +174.4 / +232.9        +140.1 / +226.9 / +270.0
Hold at SS / FF (ps), both periods  +17.5 / +3.5                   +13.3 / +5.7
Power at 833 ps (mW)                not measured                   54.97
Power at 943 ps (mW)                51.05                          50.10
Energy per workload, 833 ps (nJ)    not measured                   1,186.0
Energy per workload, 943 ps (nJ)    1,246.8                        1,223.7
Cell area (um2)                     11,058                         10,811
Cells after synthesis               65,632                         64,973
Placed standard cells               74,623                         72,166
Wire length (um)                    419,884                        397,999
SLVT share                          4.00%                          7.41%
Stall-driven gating share           80.68%                         80.51%
Static IR drop VDD / VSS            0.72% / 0.70% (943 ps)         0.84% / 0.86% (833 ps)
Decap                               144.4 pF (43,119 cells)        145.1 pF (43,322 cells)
Latency of changed units            --                             none changed; no register added
Mutants, all / control              27 of 30 / 20 of 20            27 of 30 / 20 of 20
Coverage, lines / branches          99.9% / 99.6%                  99.9% / 99.6%
=================================== ============================== ==============================

Release 3.0 draws less than release 2.0 at the same period because its repair started from a netlist with 659 fewer cells and left 2% less cell area and 5% less wire. Its SLVT cells, 7.4% of the placed cells, add little leakage (0.74 against 0.70 mW). The gating share moved by 21 flops: the two lookahead gates that the RTL change restored (120 flops) against three gates on handshakes that synthesis and repair moved out of the check's reach (141 flops, runs/speed-2.rst).

Not run or not checked
----------------------

No dynamic drop analysis was run. The repeated read after a stall is not seen by any test (design review, P2). Release 2.0's layout was not signed off at 833 ps; its figures there come from the flow's extraction.
