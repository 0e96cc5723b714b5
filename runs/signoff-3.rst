signoff-3 and signoff-4: whole sign-off runs after the gating change
====================================================================

signoff-3 was one ``make signoff`` from a clean checkout of commit 98500d9, the gating change of gating-1 at the fixed outline. It rebuilt synthesis, the flow to the ECO layout and the GDS, ran the sign-off command and then the project's own scripts, in 24.5 minutes on 8 jobs. Every check passed but the record:

::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 10579, recorded as 10800 (within 216)
            fail power_mw: 55.903, recorded as 57.524 (within 1.15)
    SIGNOFF FAIL sru (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not compared, because that checkout did not sit beside the locked limits. The record held the figures of signoff-2, before the change. The change moved the cell area by 2.0% (fewer cells in the intake and the captures) and the power by 2.8% (the intake no longer loads in stalls, and the layout was rebuilt), beyond the record's 2%. Both moved for a known reason and in the expected direction, so the record was renewed rather than the layout changed. The own scripts on that layout all passed: scan shift through all eight chains, the four-state reset check (780 checks), SLVT share 4.49% and the stall-driven gating share 82.78% (9,876 of 11,930 flops).

The bench probes of commit 7e65d87 were present in that checkout and broke the bench's build on netlists, which the power, IR and mutant runs use, as a second run of the sign-off command on commit e898394 showed (the sign-off bench may not reach inside the design). They were replaced by RTL assertions at the gated clocks (commits c4bbe98 and 6e1677e). The synthesized netlist is the same file with and without them, so the layout of signoff-3 stands.

signoff-4 ran the sign-off command with ``--record`` on the same layout, with the sources of commit 6e1677e, in 20 minutes on 8 jobs:

::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its check lines, the main items and the own scripts' lines of signoff-3 are in runs/excerpts/signoff-4.txt. runs/signoff.csv now holds its figures.

================================= ============== ==============
Figure                            signoff-2      signoff-4
================================= ============== ==============
Setup slack, func, SS             +33.2 ps       +39.9 ps
Hold slack, func and shift, FF    +4.7 ps        +7.5 ps
Setup slack, shift, SS            +853 ps        +862 ps
Static IR drop, VDD / VSS         0.69%          0.71% / 0.65%
Power on the workload, TT         57.5 mW        55.9 mW
Cells after synthesis             64,873         64,501
Standard-cell area                10,800 um2     10,579 um2
Wire length                       385,112 um     383,846 um
Router and DRC violations         0 and 0        0 and 0
Coverage, lines and branches      99.9%, 99.6%   99.9%, 99.6%
Mutants, all and control          28/30, 20/20   27/30, 19/20
Stall-driven gating share         75.0%          82.8%
================================= ============== ==============

Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. Two of the four surviving mutants are new with the change. Both change only when registers load in stalls, which no port shows: the window capture's stall term stuck at 0, which the RTL assertion on the capture reports in RTL runs, and the intake's lack decode too generous, which nothing catches (doc/plan.rst, "Verification").
