release-4.2: release of commit 9f64de1
======================================

Release 4.2 is commit 9f64de1. It is release 4.1's function with ``sru_dual``'s pins back at release 4.0's places. Release 4.1's abstract of ``sru_dual`` had moved six pins of the south edge (runs/release-4.1.rst, "Views"), because its floorplan let the pin placer choose the places along each edge and the placer's choice follows the netlist. From commit 0c6c409 the floorplan of ``sru_dual`` takes every signal pin from a table of release 4.0's abstract (flow/sru_dual/pins.txt, written by scripts/pin_table.py), as ``sru``'s has done from its own table since release 1.2 (runs/pins-1.rst). The RTL, both benches and both synthesized netlists are release 4.1's, and ID still reads 0x5352_0103 in ``sru_dual``. ``sru`` keeps release 4.0's netlist, layout and views, which are release 3.0's.

For the encoder core, release 4.2 of ``sru_dual`` has release 4.0's LEF abstract byte for byte, so a core that placed release 4.0 connects it unchanged; the GDS, netlist, Liberty and SPEF views are new (Views, below).

Sign-off from a clean checkout
------------------------------

From a clean clone of commit 9f64de1, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt both levels in turn, each from synthesis to its GDS, and ran each level's whole sign-off run and own scripts, in 65.1 minutes on 8 jobs (22.8 minutes for ``sru``, 42.3 for ``sru_dual`` with its mutant proofs). Both synthesized netlists are byte-equal to release 4.1's. ``sru``'s DEF after the ECO stage equals release 4.1's, and ``sru_dual``'s DEF after the ECO stage and its netlist equal those of run pins-1 (runs/pins-1.rst). The check lines are in runs/excerpts/release-4.2.txt:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 11927 flops, every bit out as expected, 124 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 5347 of 72166 standard cells are SLVT, 7.41% (at most 28%, ...)
    PASS clock_gating: 9705 of 12055 flops behind stall-driven gates, 80.51% (at least 80%), ...
    solver_budget: every case within budget
    check_floorplan: 39 checks, 0 failed

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 16026 flops, every bit out as expected, 122 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 4162 of 96385 standard cells are SLVT, 4.32% (at most 28%, ...)
    PASS clock_gating: 13076 of 16152 flops behind stall-driven gates, 80.96% (at least 80%), ...
    solver_budget: every case within budget
    CANDIDATES=1: Verdict: EQUIVALENT (exit 0): ...
    CANDIDATES=2: Verdict: EQUIVALENT (exit 0): ...
    SBY 20:57:30 [preload] summary: successful proof by k-induction.
    SBY 20:57:30 [preload] DONE (PASS, rc=0)
    check_floorplan: 45 checks, 0 failed

``sru``'s four goals are the sustained rate, the die area, the period (0.833 ns) and the energy on the workload (1,186.0 nJ, at most 1,300). ``sru_dual``'s two are the sustained rate and its die area (43,894 um2, at most 43,894). The floorplan check of ``sru_dual`` includes the pin order against the table (295 pins, 0 sides out of order).

The benches are release 4.1's, and every one of their twelve runs passed on each level, on the RTL and on both netlists from four starting states. The RTL runs took 18.3 s (``sru``) and 32.1 s (``sru_dual``) of simulation, within the sign-off command's 40 s; release 4.1's run read 28.2 s for the same bench and RTL, and run pins-1 36.5 s, so the figure follows the machine's load. Coverage and mutants are release 4.1's: 99.6% of lines and 99.4% of branches, 27 of 30 and 20 of 20 mutants in ``sru``; 100% and 99.7% (988 of 991), 28 of 30 with mutant 12 set aside and 19 of 20 in ``sru_dual``, with the same survivors, and mutants 24 and 108 proved to change no output.

Views
-----

``make views`` then wrote each level's views from the same build and read them back, the core grid's reach included, 25 checks and 0 failed for each. ``make views-digest`` gives the first 16 hex digits of each SHA-256:

========================= ================== ================== ================== ==================
View                      ``sru``, releases  ``sru_dual``,      ``sru_dual``,      ``sru_dual``,
                          4.0 to 4.2         release 4.0        release 4.1        release 4.2
========================= ================== ================== ================== ==================
GDS, dates zeroed         e03bdff43704105d   39b469e553715c3a   ae4d67658b55de62   da73714a766fe3cc
LEF                       cb4740bce70b7f75   e0b9f13024505016   656dd9651ceb61d4   e0b9f13024505016
netlist                   072a7ef127e7179e   b3f0dd167fbf86ba   7d3b43cf9bd756a2   94d6154ac2b59ad4
Liberty, slow             71daef4a3b6ccbf9   c2a66a35453fa02e   42c5a7459d364249   bd6c7e7c14606733
Liberty, typical          14e6b375ee34adac   bfd48dc5e821ceb7   267b32459ada73b0   310f0a2ff75cf28a
Liberty, fast             6e28091129f102e8   8e2bfd09c937a549   f29421dfebf5f33d   1c448b8e7820eabc
SDC, func                 77efc8a6ea683d65   4906811915be5e4a   4906811915be5e4a   4906811915be5e4a
SDC, shift                ed055e966d3be465   ed055e966d3be465   ed055e966d3be465   ed055e966d3be465
========================= ================== ================== ================== ==================

Every view of ``sru`` equals release 4.0's and 4.1's, and so release 3.0's. ``sru_dual``'s LEF abstract equals release 4.0's, so the six pins that release 4.1 moved are back at their places, with the outline, obstructions and every other pin. Its SDCs are unchanged. Its GDS, netlist and Liberty views change from release 4.1's because the block was laid out again from the same netlist with the pins held, and the placement, clock tree and repairs followed.

Each Liberty view was written in a session with one corner loaded, from the functional SDC without its driving cell. The read-back gives each view's clock insertion delay, and the fast view carries the fast corner's own (``clk`` 170.6 to 214.3 ps, against 334.5 to 390.4 ps in the slow view), so none of them took another corner's delays.

``make views-timing`` timed a wrapper around each macro through its views, one corner a session, with ideal clocks at the wrapper's ports. These are estimates on typical-only SRAM views. ``sru``'s lines are release 4.0's and 4.1's:

::

    sru at 833 ps
    TIMING func slow setup: worst slack 89.9 ps at u_sru/bnd_valid
    TIMING func fast hold: worst slack 19.4 ps at u_sru/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 73.4 ps at scan_out[3]
    sru_dual at 943 ps
    TIMING func slow setup: worst slack 123.7 ps at u_sru_dual/src_valid
    TIMING func fast hold: worst slack 23.1 ps at u_sru_dual/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 86.2 ps at scan_out[2]

At SS ``sru_dual``'s ``clk`` reaches its flip-flops and macros 317.7 to 409.9 ps after the pin and ``axi_clk`` 360.3 to 424.0 ps, by the session that writes the slow Liberty view, against 251.7 to 323.7 and 294.7 to 348.6 ps in release 4.1 and 249.5 to 359.5 and 339.2 to 397.3 ps in release 4.0. The tree builder made 762 buffers for ``clk`` with 705 leaf buffers and gave its own latency as 412.6 to 434.1 ps, against 1,178 buffers, 950 leaf buffers and 351.3 to 365.8 ps in release 4.1. The sign-off run's port-register skew on ``clk`` is 12.1 ps at SS (at most 47.2), and the Liberty views carry the longer insertion into the timing of the ports. Why the same netlist in the other placement gave fewer leaf buffers was not looked into.

Release runs
------------

The release run of the sign-off command on each configuration followed on the same build, one at a time, on 8 jobs, while ``make views`` and the test command ran beside them:

::

    signoff run signoff/sru.toml --release (25.8 minutes)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sru_dual.toml --release (30.6 minutes)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs gave the setup, hold and power figures of ``make signoff``, and both mutation checks its figures: 27 of 30 and 20 of 20 in ``sru``, 28 of 30 with mutant 12 set aside and 19 of 20 in ``sru_dual``, with the same survivors. The bench's RTL runs took 23.0 s and 31.5 s.

The test command (``.ci/run``, which calls ``make ci`` for both levels) passed from another clean clone of commit 9f64de1 with an empty HOME in 21 min 57 s, while the release runs of the sign-off command ran beside it on 8 jobs.

Equivalence with release 3.0
----------------------------

``make equiv-release``, run on the release's clone, proves ``sru``'s RTL against release 3.0's (commit 8f48352) unit by unit, in 17 jobs and 54 s, every one EQUIVALENT.

``sru_dual`` against releases 4.0 and 4.1
-----------------------------------------

========================================= ================== ================== ==================
Figure                                    release 4.0        release 4.1        release 4.2
========================================= ================== ================== ==================
cells after synthesis                     86,030             86,199             86,199
placed standard cells                     98,371             97,167             96,385
setup at SS, TT, FF (ps)                  +32.3, +180.5,     +41.3, +171.4,     +37.7, +167.2,
                                          +234.9             +227.4             +224.3
hold at SS, FF (ps)                       +16.9, +7.1        +21.9, +7.8        +16.4, +6.7
shift mode, setup at SS (ps)              +753.5             +762.9             +765.0
clock arrival at SS, skew (ps)            377.7, 45.9        330.6, 25.1        402.1, 42.2
SLVT share                                5.95%              4.68%              4.32%
stall-driven gating share                 82.63%             80.96%             80.96%
static IR drop, VDD and VSS               0.74%, 0.79%       0.78%, 1.02%       0.87%, 0.84%
power on the workload, TT, 943 ps         72.93 mW           72.87 mW           72.38 mW
energy on the workload                    1,806 nJ           1,802 nJ           1,790 nJ
wire length                               539,690 um         541,097 um         545,260 um
decap                                     198.3 pF           198.2 pF           198.7 pF
scan chains                               15,772 flops       16,026 flops       16,026 flops
router and DRC violations                 0, 0               0, 0               0, 0
LEF abstract against release 4.0's        equal              six pins moved     byte-equal
========================================= ================== ================== ==================

The clock arrival and skew are the sign-off run's clock latency and clock skew figures. The worst static drop lies at a clock-tree buffer of candidate 1 on VDD (171.3, 122.3 um) and at a leaf clock buffer on VSS (85.6, 22.1 um). Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. The worst hold at FF, +6.7 ps, is 1.1 ps below release 4.1's, on a scan input in candidate 1's self-guided unit (``high0_q[2]`` to ``low0_q[14]``).


Not run or not tested
---------------------

No dynamic drop analysis was run. ``sru``'s repeated read after a stall is not seen by any test (design review, P2). ``sru_dual``'s survivors 18 and 12 are settled by model checks of their units, which are not part of ``make signoff``. Lane 0's window word 0 of the upscaler is read only when a row starts more than 6 samples left of sample 0, which no bench draws, so no run may exercise it. The benches measure solves at the ports only where a unit was already waiting, and steady rows do not reach the worst patterns of the schedule count (394 cycles in luma for ``sru_dual``, 427 for ``sru``). ``sru`` at 943 ps was not run as a whole sign-off (design review, T1). The longer clock tree of this layout was not traced to its cause.
