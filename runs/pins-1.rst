pins-1: ``sru_dual`` with release 4.0's pin places
=================================================

Release 4.1's abstract of ``sru_dual`` moved six pins of the south edge from release 4.0's places (runs/release-4.1.rst, "Views"). The floorplan let the pin placer choose the places along each edge and then dealt them out in ``sru``'s order, and the placer's choice follows the netlist, which release 4.1 changed. Side and order held, the places did not.

Cause and fix
-------------

``sru`` has held its pins since release 1.2 by a table of its released abstract (flow/pins.txt), and its floorplan puts each signal pin back to the table's place. ``sru_dual`` now does the same with a table of its own, flow/sru_dual/pins.txt, written by scripts/pin_table.py from release 4.0's abstract. We rebuilt that abstract from a clean worktree of commit fcfc643 (the LEF target of ``make LEVEL=sru_dual``), and its SHA-256 begins e0b9f13024505016, as released. The floorplan stage now also follows the level's own table (commit 0c6c409). The floorplan report reads::

    Floorplan: every signal pin placed from the pin table, 58 of them away from the placer's place.

The run
-------

``make LEVEL=sru_dual signoff-level`` on a clean worktree of commit 0c6c409, with an empty build folder, laid the block out from synthesis to the ECO stage and ran its whole sign-off and every own script in 37.7 minutes on 8 jobs. The worktree had no locked limits beside it, so the sign-off command's lock check read N/A. The check lines are in runs/excerpts/pins-1.txt:

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sru_dual: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 16026 flops, every bit out as expected, 122 spare flops off the chains
    reset_x: passed, 780 checks
    PASS slvt_share: 4162 of 96385 standard cells are SLVT, 4.32% (at most 28%, ...)
    PASS clock_gating: 13076 of 16152 flops behind stall-driven gates, 80.96% (at least 80%), ...
    solver_budget: every case within budget
    CANDIDATES=1: Verdict: EQUIVALENT (exit 0): ...
    CANDIDATES=2: Verdict: EQUIVALENT (exit 0): ...
    SBY 19:16:49 [preload] DONE (PASS, rc=0)
    PASS pin_order: 295 pins in the table, 295 in the layout, 0 sides out of the table's order
    check_floorplan: 45 checks, 0 failed

The LEF abstract of this layout is byte-equal to release 4.0's (SHA-256 e0b9f13024505016), so every pin, the outline and the obstructions are release 4.0's. The other views were not written in this run.

========================================= ================== ==================
Figure                                    release 4.1        pins-1
========================================= ================== ==================
cells after synthesis                     86,199             86,199
placed standard cells                     97,167             96,385
setup at SS, TT, FF (ps)                  +41.3, +171.4,     +37.7, +167.2,
                                          +227.4             +224.3
hold at SS, FF (ps)                       +21.9, +7.8        +16.4, +6.7
shift mode, setup at SS (ps)              +762.9             +765.0
clock arrival at SS, clk and axi_clk (ps) 322.3, 330.6       385.1, 402.1
clock skew (ps)                           25.1               42.2
SLVT share                                4.68%              4.32%
stall-driven gating share                 80.96%             80.96%
static IR drop, VDD and VSS               0.78%, 1.02%       0.87%, 0.84%
power on the workload, TT, 943 ps         72.87 mW           72.38 mW
energy on the workload                    1,802 nJ           1,790 nJ
wire length                               541,097 um         545,260 um
router and DRC violations                 0, 0               0, 0
LEF abstract against release 4.0's        six pins moved     byte-equal
========================================= ================== ==================

The netlist is release 4.1's, so the bench, coverage and mutation figures are those of release 4.1 (coverage 100% and 99.7%, mutants 28 of 30 and 19 of 20). The clock trees reach the flip-flops about 65 ps later than in release 4.1's layout and the skew is higher. Why the tree builder gave a longer tree was not looked into; the worst hold at FF, +6.7 ps, is 1.1 ps below release 4.1's. The bench's RTL time read 36.5 s, against 28.2 s in release 4.1's run, under the 40 s of the sign-off command; the cause of the difference was not looked into.

Not run: ``make views`` with the other views and their read-back, the release run of the sign-off command, and ``make signoff`` of both levels from a clean checkout. Release 4.1's record (commit 92ca851) stands with the moved pins, and a release record of this layout is still to be made.
