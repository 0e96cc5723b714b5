release-4.1: release of commit 92ca851
======================================

Release 4.1 is commit 92ca851. It changes ``sru_dual``'s RTL at one place: the solver keeps the unit-sum word that it works on in a copy of its own, because segment updates of other units evicted it and a luma unit could take 515 cycles against the budget of 480 (design review, E8). ID reads 0x5352_0103 in ``sru_dual``. ``sru`` keeps release 4.0's netlist, layout and views, which are release 3.0's. Both testbenches gain cases: every register range at both ends, the solver measured under segment updates, and slot waits that the solver itself causes (doc/plan.rst, "Range ends" and "Solver cycles and slot waits"). ``make signoff`` now also runs the two mutant proofs of ``sru_dual``.

Sign-off from a clean checkout
------------------------------

From a clean clone of commit 92ca851, beside the locked limits and with an empty build folder, one ``make signoff`` rebuilt both levels in turn, each from synthesis to its GDS, and ran each level's whole sign-off run and own scripts, in 67.2 minutes on 8 jobs (26 minutes for ``sru``, 41 for ``sru_dual`` with its mutant proofs). ``sru``'s synthesized netlist is byte-equal to release 4.0's, and ``sru_dual``'s netlist and its DEF after the ECO stage equal those of run dual-2 (runs/dual-2.rst), dates aside. The check lines are in runs/excerpts/release-4.1.txt:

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
    PASS slvt_share: 4550 of 97167 standard cells are SLVT, 4.68% (at most 28%, ...)
    PASS clock_gating: 13076 of 16152 flops behind stall-driven gates, 80.96% (at least 80%), ...
    solver_budget: every case within budget
    CANDIDATES=1: Verdict: EQUIVALENT (exit 0): ...
    CANDIDATES=2: Verdict: EQUIVALENT (exit 0): ...
    SBY 17:18:51 [preload] summary: successful proof by k-induction.
    SBY 17:18:51 [preload] DONE (PASS, rc=0)
    check_floorplan: 45 checks, 0 failed

``sru``'s four goals are the sustained rate, the die area, the period (0.833 ns) and the energy on the workload (1,186.0 nJ, at most 1,300). ``sru_dual``'s two are the sustained rate and its die area (43,894 um2, at most 43,894).

The bench of each level ran its twelve runs in 18.4 s (``sru``) and 28.2 s (``sru_dual``) of RTL simulation, within the sign-off command's 40 s. Both netlists of each level passed the same twelve runs from four starting states.

The new cases
-------------

Each bench compares all 256 bits of every record with the model in every run, and every run of both benches ended with 0 errors. The cases that this release adds printed these figures in the sign-off runs of ``make signoff`` above:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - ``sru``
     - ``sru_dual``
   * - Every register range at both ends (doc/plan.rst, "Range ends")
     - ``edges`` columns 6 to 48 and ``sets`` 16 to 19, each ``CASE`` line with 0 records that differ
     - ``edges`` columns 6 to 22, ``chroma`` 5 to 15 and ``sets`` 26 to 33, each with its ``RANGE`` line
   * - RESTART_POSITION 3 samples above and below column ``RESTART_COL-1``
     - ``edges`` 44 to 47, 0 records differ
     - ``edges`` 18 to 21
   * - ROWS 8191 on one column, luma and 4:2:0 chroma
     - ``edges`` 43 and 48, 128 records each, 0 differ
     - ``edges`` 17 and 22, SPAN_CYCLES 196,584 and STALLED 0 for each
   * - A unit solved while rows of another plane arrive every 24 to 27 cycles
     - ``columns`` 82 to 90: 397, 392, 375, 378 cycles in luma, 250 in chroma
     - ``columns`` 57 to 65: 336, 340, 338, 351 cycles in luma, 265 in chroma
   * - A slot wait that the solver causes, results always ready (design review, E3)
     - ``columns``: planes of 4, 5 and 8 rows at W = 416 lose 173, 173 and 161 cycles inside their spans (STALLED 1)
     - ``columns`` 42: a 4-row plane at W = 416, STALLED 1, SPAN_CYCLES 2104 against ``H * N`` = 1676, 428 cycles lost
   * - Solves measured exactly in ``columns``
     - 297 of 359 units, at most 397 cycles, against 480
     - 133 of 196 units, at most 351 cycles, against 480

Records compared and cycles run, with release 4.0's benches on release 4.0's RTL (a clean worktree of commit fcfc643, ``signoff run ... --only bench``) and with release 4.1's in the sign-off runs above. No run lost a record. ``sru_dual``'s ``workload`` and ``backpressure`` runs end 26 and 20 cycles earlier with release 4.1's RTL, likely from the solver's shorter solves (the cause was not traced):

============== ================= ================= ================= =================
Run            ``sru``, 4.0      ``sru``, 4.1      ``sru_dual``, 4.0 ``sru_dual``, 4.1
============== ================= ================= ================= =================
axi            40, 31,141        40, 31,141        40, 32,253        54, 38,253
axi_reset      16, 46,127        16, 46,127        16, 47,079        30, 53,079
backpressure   13, 57,699        13, 57,699        13, 57,949        13, 57,929
chroma         7, 26,561         7, 26,561         7, 26,809         20, 40,229
columns        54, 162,025       359, 260,235      69, 208,487       196, 261,207
core_reset     2, 21,525         2, 21,525         2, 21,711         16, 27,711
edges          17, 68,625        344, 544,135      17, 69,133        296, 491,555
gaps           6, 84,939         6, 84,939         6, 85,265         20, 91,283
random         8, 30,241         8, 30,241         8, 30,377         22, 36,377
scan           2, 12,089         2, 12,089         2, 12,275         16, 18,275
sets           16, 39,763        22, 41,905        29, 73,585        37, 76,581
workload       7, 25,901         7, 25,901         7, 26,253         7, 26,227
total          188, 606,636      826, 1,182,498    216, 691,176      727, 1,218,706
============== ================= ================= ================= =================

Six runs of ``sru_dual`` (``axi``, ``axi_reset``, ``core_reset``, ``gaps``, ``random`` and ``scan``) now end with two one-row planes of seven units each, 14 records, so that the solver works through a backlog and more of its solves are measured exactly. ``chroma`` gains the chroma range columns, and ``columns``, ``edges`` and ``sets`` the cases of the table above.

Coverage and mutants
--------------------

============================== ====================== ====================== ====================== ======================
Figure                         ``sru``, release 4.0   ``sru``, release 4.1   ``sru_dual``,          ``sru_dual``,
                                                                             release 4.0            release 4.1
============================== ====================== ====================== ====================== ======================
Lines covered                  99.6%                  99.6% (1,939 of 1,947) 100%                   100% (2,026 of 2,026)
Branches covered               99.4%                  99.4% (931 of 937)     99.7%                  99.7% (988 of 991)
Mutants caught, all            27 of 30               27 of 30               27 of 30, or 28        28 of 30, 1 set aside
Mutants caught, control        20 of 20               20 of 20               19 of 20               19 of 20
============================== ====================== ====================== ====================== ======================

The new cases move no coverage figure: the points that stay uncovered are the solver's branches on candidate 1's fit, which ``sru`` never reaches, and two branches of the upscaler. The mutation draw is the same as in release 4.0, and so are the survivors. In ``sru`` they are the three that no test at the ports can catch (doc/plan.rst, "Verification"). In ``sru_dual`` they are the solver's saturated quotient (mutant 24), the window's row-2 source (18) and, in control logic, the upscaler's preload offer (108), with the unit-sum capture's read flag (12) set aside by the sign-off command's rule. Mutants 24 and 108 are now proved to change no output by ``make mutant-proofs``, which ``make signoff`` runs for ``sru_dual``: the quotient by a sequential equivalence check from reset for one and two candidates, and the preload offer by k-induction at depth 3 (doc/plan.rst, "Derivative ``sru_dual``"). A RESTART_POSITION that the upscaler can move by one sample at most, tried on a copy of the RTL, passed every other column of both benches and failed the four restart columns of each.

Views
-----

``make views`` then wrote each level's views from the same build and read them back, the core grid's reach included, 25 checks and 0 failed for each. ``make views-digest`` gives the first 16 hex digits of each SHA-256:

========================= ================== ================== ================== ==================
View                      ``sru``, release   ``sru``, release   ``sru_dual``,      ``sru_dual``,
                          4.0                4.1                release 4.0        release 4.1
========================= ================== ================== ================== ==================
GDS, dates zeroed         e03bdff43704105d   e03bdff43704105d   39b469e553715c3a   ae4d67658b55de62
LEF                       cb4740bce70b7f75   cb4740bce70b7f75   e0b9f13024505016   656dd9651ceb61d4
netlist                   072a7ef127e7179e   072a7ef127e7179e   b3f0dd167fbf86ba   7d3b43cf9bd756a2
Liberty, slow             71daef4a3b6ccbf9   71daef4a3b6ccbf9   c2a66a35453fa02e   42c5a7459d364249
Liberty, typical          14e6b375ee34adac   14e6b375ee34adac   bfd48dc5e821ceb7   267b32459ada73b0
Liberty, fast             6e28091129f102e8   6e28091129f102e8   8e2bfd09c937a549   f29421dfebf5f33d
SDC, func                 77efc8a6ea683d65   77efc8a6ea683d65   4906811915be5e4a   4906811915be5e4a
SDC, shift                ed055e966d3be465   ed055e966d3be465   ed055e966d3be465   ed055e966d3be465
========================= ================== ================== ================== ==================

Every view of ``sru`` equals release 4.0's, and so release 3.0's. ``sru_dual``'s SDCs are unchanged. Its GDS, netlist and Liberty views change because the RTL changed (design review, E8) and the block was laid out again. Its LEF abstract changes in six pins of the south edge, and nowhere else: we rebuilt release 4.0's abstract from a clean worktree of commit fcfc643 (``make LEVEL=sru_dual`` of the LEF alone, same SHA-256 as released) and compared the two line by line. ``rst_n`` moved 2.88 um east, ``scan_in[1]``, ``scan_out[1]``, ``scan_out[3]`` and ``scan_in[4]`` 0.576 um east, and ``scan_in[3]`` 13.824 um east. The outline, the obstructions, every other pin and every pin's side and order are release 4.0's. The floorplan of ``sru_dual`` lets the pin placer choose the places along each edge before it deals them out in ``sru``'s order, and the changed netlist gave the placer other places for these six. The encoder core has to connect them at their new places (doc/integration.rst, "Release 4.1").

``make views-timing`` timed a wrapper around each macro through its views, one corner a session, with ideal clocks at the wrapper's ports. These are estimates on typical-only SRAM views. ``sru``'s lines are release 4.0's:

::

    sru at 833 ps
    TIMING func slow setup: worst slack 89.9 ps at u_sru/bnd_valid
    TIMING func fast hold: worst slack 19.4 ps at u_sru/s_axi_awaddr[5]
    TIMING shift fast hold: worst slack 73.4 ps at scan_out[3]
    sru_dual at 943 ps
    TIMING func slow setup: worst slack 117.1 ps at u_sru_dual/src_valid
    TIMING func fast hold: worst slack 23.9 ps at u_sru_dual/s_axi_wdata[11]
    TIMING shift fast hold: worst slack 85.8 ps at scan_out[3]

At SS ``sru_dual``'s ``clk`` reaches its flip-flops and macros 251.7 to 323.7 ps after the pin and ``axi_clk`` 294.7 to 348.6 ps, by the session that writes the slow Liberty view, against 249.5 to 359.5 and 339.2 to 397.3 ps in release 4.0.

Release runs
------------

The release run of the sign-off command on each configuration followed on the same build, one at a time, on 8 jobs, while ``make views`` ran beside it:

::

    signoff run signoff/sru.toml --release (26.8 minutes)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/sru_dual.toml --release (37.6 minutes)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both mutation checks gave the figures of ``make signoff``: 27 of 30 and 20 of 20 in ``sru``, 28 of 30 with mutant 12 set aside and 19 of 20 in ``sru_dual``, with the same survivors.

The test command (``.ci/run``, which calls ``make ci`` for both levels) passed from another clean clone of commit 92ca851 with an empty HOME in 19 min 53 s, while ``sru``'s layout and sign-off ran beside it.

Equivalence with release 3.0
----------------------------

``make equiv-release``, run on the release's clone, proves ``sru``'s RTL against release 3.0's (commit 8f48352) unit by unit, in 17 jobs and 50 s, every one EQUIVALENT. ``sru_unit``, which release 4.1 changes only where two candidates are built, is among them.

``sru_dual`` against release 4.0
--------------------------------

========================================= ================== ==================
Figure                                    release 4.0        release 4.1
========================================= ================== ==================
cells after synthesis                     86,030             86,199
flip-flops                                15,782             16,036
placed standard cells                     98,371             97,167
setup at SS, TT, FF (ps)                  +32.3, +180.5,     +41.3, +171.4,
                                          +234.9             +227.4
hold at SS, FF (ps)                       +16.9, +7.1        +21.9, +7.8
shift mode, setup at SS, hold at FF (ps)  +753.5, +7.1       +762.9, +7.8
clock arrival at SS, skew (ps)            377.7, 45.9        330.6, 25.1
SLVT share                                5.95%              4.68%
stall-driven gating share                 82.63%             80.96%
static IR drop, VDD and VSS               0.74%, 0.79%       0.78%, 1.02%
power on the workload, TT, 943 ps         72.93 mW           72.87 mW
energy on the workload                    1,806 nJ           1,802 nJ
wire length                               539,690 um         541,097 um
scan chains                               15,772 flops       16,026 flops
router and DRC violations                 0, 0               0, 0
========================================= ================== ==================

Synthesis of ``sru_dual`` maps for area from this release, and the word copy adds 254 flip-flops and about 700 cells to the unit sums (runs/dual-2.rst). The gating share falls by 1.7 points, because the copy's flip-flops sit behind gates that the capture's load enables, not the stall. Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates.

Not run or not tested
---------------------

No dynamic drop analysis was run. ``sru``'s repeated read after a stall is not seen by any test (design review, P2). ``sru_dual``'s survivors 18 and 12 are settled by model checks of their units, which are not part of ``make signoff``. Lane 0's window word 0 of the upscaler is read only when a row starts more than 6 samples left of sample 0, which no bench draws, so no run may exercise it. The benches measure solves at the ports only where a unit was already waiting, and steady rows do not reach the worst patterns of the schedule count (394 cycles in luma for ``sru_dual``, 427 for ``sru``). ``sru`` at 943 ps was not run as a whole sign-off (design review, T1).
