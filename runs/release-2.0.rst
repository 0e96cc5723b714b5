release-2.0: release of commit c79e3ae
======================================

Release 2.0 of ``sru`` is commit c79e3ae. It is a new layout of release 1.2's function with the same outline, pins, pin order and supply straps, and draws 51.05 mW on the sustained workload at TT against release 1.2's 57.35 mW and the target of 54.0 mW. The saving comes from gating each SRAM's clock by its chip enable and from putting each spare group's flip-flops behind a closed gate (runs/power-1.rst to power-3.rst). Release 1.2's STALLED register is folded into the RTL and sits on scan chain 5. The testbench is release 1.2's, locked.

Sign-off from a clean checkout
------------------------------

From a clean clone of commit c79e3ae, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt synthesis and the layout to its GDS, ran the whole sign-off and every own script, in 23.2 minutes on 8 jobs. The DEF after the ECO stage equals the one of run power-3, dates aside. The check lines are in runs/excerpts/release-2.0.txt:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11927 flops, every bit out as expected, 124 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 2987 of 74623 standard cells are SLVT, 4.00% (at most 28%, 166187 physical-only cells left out), 1364 spare cells, 0 of them SLVT (none allowed)
    PASS clock_gating: 9726 of 12055 flops behind stall-driven gates, 80.68% (at least 80%), 124 of the flops spares behind 62 spare gates, 0 spare gate faults
    check_floorplan: 37 checks, 0 failed

Views
-----

``make views`` then wrote the views from the same build and read them back, the core grid's reach included (24 checks, 0 failed, 273 and 277 V7 cuts a supply pin). ``make views-digest`` gives the first 16 hex digits of each SHA-256:

================ ================== ==================
View             Release 1.2        Release 2.0
================ ================== ==================
sru.gds          99ff3646800854fa   ee8d460f63c1a2a1
sru.gds, dates   9ec9948063dc14a5   eaf5fbd747c8045c
zeroed
sru.lef          cb4740bce70b7f75   cb4740bce70b7f75
sru.v            a960e806925cd760   f004812be73e7dfc
sru_slow.lib     b0e355121666fd49   9822b3e1753a6e28
sru_typical.lib  8a29a2df588e95b5   b16f80aaeead07e0
sru_fast.lib     ec9f7ca1bd5bccb3   b67a3ad38152acf7
sru_func.sdc     893e7e1613a7942d   4dedf34f81c5054b
sru_shift.sdc    7a520414e1e6d96d   7a520414e1e6d96d
================ ================== ==================

The LEF abstract equals release 1.2's (and release 1.1's) byte for byte: outline, every pin with its layer, shape and order, the M7 supply straps and the obstructions. The floorplan places the pins from a table written from that abstract (runs/power-3.rst). The functional SDC changes by the 25 ps of pin skew added to the uncertainty between ``clk`` and ``axi_clk``, which release 1.2 added in its sign-off alone. The GDS, netlist and Liberty views are new, as is the layout.

``make views-timing`` timed a wrapper around the macro through each view, one corner a session, with ideal clocks at the wrapper's ports. These are estimates on typical-only SRAM views:

::

    TIMING func slow setup: worst slack 120.0 ps at u_sru/src_valid
    TIMING func fast hold: worst slack 19.1 ps at u_sru/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 62.0 ps at scan_out[2]

Release run
-----------

The release run of the sign-off command (``signoff run signoff/sru.toml --release``) on the same build followed, in 19.2 minutes on 8 jobs:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The test command (``.ci/run``, which calls ``make ci``) passed from another clean clone of commit c79e3ae with an empty HOME in 6 min 52 s.

Release 1.2 against release 2.0
-------------------------------

Release 1.2's figures are from its layout rebuilt at commit 759a45d (power-1) and from runs/release-1.2.rst. Power is at TT on the locked workload, the other timing at the corner named.

=================================== ========================== ==========================
Figure                              Release 1.2 (79cc5db)      Release 2.0 (c79e3ae)
=================================== ========================== ==========================
Power, total (mW)                   57.35                      51.05
SRAMs, with 2.5 mW each added (mW)  27.53                      21.38
Registers (mW)                      13.19                      13.05
Combinational (mW)                  10.38                      10.36
Clock tree and gates (mW)           6.24                       6.26
Leakage (mW)                        0.70                       0.70
Energy per workload (nJ)            1,400.7                    1,246.8
Setup at SS / TT / FF (ps)          +38.4 / +166.8 / +225.0    +34.7 / +174.4 / +232.9
Hold at SS / FF (ps)                +18.2 / +7.4               +17.5 / +3.5
Cell area (um2)                     10,897                     11,058
Wire length (um)                    401,758                    419,884
Cells after synthesis               64,269 (1)                 65,632
Placed standard cells               72,960                     74,623
Stall-driven gating share           81.93%                     80.68%
SLVT share                          4.01%                      4.00%
Static IR drop VDD / VSS            1.15% / 0.92%              0.72% / 0.70%
Decap                               144 pF (42,881 cells)      144.4 pF (43,119 cells)
Mutants, all / control              27 of 30 / 20 of 20        27 of 30 / 20 of 20
Coverage, lines / branches          99.9% / 99.6%              99.9% / 99.6%
=================================== ========================== ==========================

(1) Release 1.2's layout carries release 1.1's netlist. Its patched RTL, synthesized only for the equivalence checks, came to 65,875 cells.

The SRAM clock gates took 6.14 mW: the clock pins of the boundary-row and unit-sum memories, whose chip enables are high in 1.8% and 12.2% of the workload's cycles, went from 2.85 to 0.05 and 0.35 mW. The spares and their share of the tree went from 0.36 to 0.24 mW. Registers, logic and the tree are within 0.2 mW of release 1.2's, because the workload never stalls within a column and three clock edges in four still find a register's D equal to its Q.

Release 1.2's function
----------------------

``make equiv-release`` proves release 2.0's synthesized netlist against a reference of release 1.2's RTL (commit 1a34a0a). It ends NOT-EQUIVALENT at the five SRAM clock pins and leaves the other 12,864 compare points undecided (doc/plan.rst, "Verification"). The run from the clean checkout printed:

::

    equiv-release: NOT-EQUIVALENT exit 1
    equiv-release: differs at u_bnd_rows.u_macro.clk
    equiv-release: differs at u_win_rows.u_macro.clk
    equiv-release: differs at u_sgr0_a.u_macro.clk
    equiv-release: differs at u_sgr0_b.u_macro.clk
    equiv-release: differs at u_unit_sums.u_macro.clk
    equiv-release: undecided compare points 12864

No register's next state is named as different. The tool did not prove that the rest of the design is unchanged: that rests on sign-off's equivalence of release 2.0's netlist with its RTL (PASS), on the RTL diff from commit 1a34a0a, which touches the two SRAM wrappers alone, and on every bench run passing bit-exact on the RTL and both netlists.

Not run or not checked
----------------------

No dynamic drop analysis was run. The repeated read after a stall is not seen by any test now (design review, P2).
