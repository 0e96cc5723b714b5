gating-1: stall-driven clock gating of the word intake and the memory captures
==============================================================================

The whole sign-off run signoff-2 (commit 30922e0) passed, but the project's own gating check failed on its ECO layout:

::

    FAIL clock_gating: 8949 of 11930 flops behind stall-driven gates, 75.01% (at least 80%)
    INFO no stall in enable: u_upscale/g_lane\[0\].g_preload\[0\].u_preload_gate.u_icg (deeper + register, 60 flops)
    INFO no stall in enable: u_win_rows.g_capture\[0\].u_gate.u_icg (register, 64 flops)
    INFO no stall in enable: u_sgr0_b.g_capture\[0\].u_gate.u_icg (register, 54 flops)

Diagnosis
---------

We sorted the 2,981 free-running flops by why they ran in a stall.

- Must run in a stall, by design: the input buffers' arrivals, the boundary-row writer (design review, finding 3), the solver and the result buffer (finding 4), the AXI registers, the slot bookkeeping, and the captures of the boundary-row and unit-sum memories, which the boundary writer's merge and the solver read outside the stall.
- Ran only because their gate ignored the stall: the upscaler's preload registers (540), which took the next row's words in every stalled cycle although only a stall caused by the group's own lack of words needs them, and the captures of the window-row and self-guided A and B memories (276), which loaded in the first cycle after a read even when that cycle was stalled.

Fix
---

Commit f8e4e58 changed both groups; doc/plan.rst, sections "Stall" and "Memories", gives the rules.

- In a stalled cycle a lane group takes words only while it lacks one that the next executing column needs. The lack is decoded from registers alone, and the preload gates apply the hold directly, so the stall sits within the gating check's four logic levels of each enable.
- The three pipeline memories capture only in an unstalled cycle. A read followed by a stall is repeated in the stall's last cycle, which the wrapper knows from the stall decode for the next cycle, at the address that the owner shows while stalled. No flop was added: the read flag holds through the stall, and both owners derive the address from the state that the read left.

Commit 98500d9 fixed the outline at the freeze's die and core, and the layout was rebuilt from synthesis at that outline (starting utilization 52.99%). Timing was met at every stage of the flow, so no closure round was needed: +25.2 ps at SS after routing, +34.8 ps after the ECO stage (flow report).

Checks of the change
--------------------

The RTL asserts in every run that a stalled cycle leaves the three captures as they were, that a stalled cycle in which a lane group lacks no word leaves its intake state and preload registers as they were, and that the window never enters the below-edge mode at depth 0 (commit c7a688a). The assertions sit in the RTL because the sign-off bench may not reach inside the design. On scratch copies of the RTL with each change undone, the simulator reported failed assertions:

::

    capture undone, backpressure:  ERROR: .../sru_sram_256x128.sv:69: [ProcAssertFail] immediate assertion failed   (5 times)
    capture undone, gaps seed 2:   3578 failures in u_win_rows, u_sgr0_a and u_sgr0_b
    intake undone, gaps seed 2:    ERROR: .../sru_upscale.sv:488 (1052 times) and .../sru_upscale.sv:848 (395 times)
    intake undone, random seed 3:  82 failures
    window depth decode giving 0:  ERROR: .../sru_window.sv:240 in backpressure, gaps and edges

With the change undone the records still matched the model in those runs, so only the assertions catch it. With the change in, all twelve runs pass. The netlist with the assertions is the same file as without them. A review of the change by reviewers given only the requirements and the plan found four faults in the plan's text (doc/design_review.rst, G1 to G4) and none in the behaviour that the RTL had.

Before and after
----------------

The gating check reads the ECO layout. Before is signoff-2's layout (commit 30922e0), after is signoff-3's (commit 98500d9, rebuilt from a clean checkout).

========================== ================ ================
Flops behind stall gates   Before           After
========================== ================ ================
``u_upscale``              1,698 of 2,240   2,238 of 2,240
``u_win_rows``             0 of 121         120 of 121
``u_sgr0_a``               0 of 49          48 of 49
``u_sgr0_b``               0 of 109         108 of 109
``u_bnd`` (reader)         0 of 170         81 of 170
``u_rec_buf``              0 of 114         60 of 114
``u_src_buf``              60 of 114        30 of 114
all other groups           7,191            7,191
total                      8,949 (75.01%)   9,876 (82.78%)
========================== ================ ================

The boundary reader's hold and state registers and two entries of the reconstruction buffer count now because their enables take the held intake's pops. Two entries of the source buffer dropped out, because synthesis rebuilt the cone of the window's source pop with the stall more than four levels from those enables. The source buffer itself did not change.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Setup slack at SS (sign-off)    +33.2 ps     +39.9 ps
Total negative slack            0            0
Hold slack at FF (sign-off)     +4.7 ps      +7.5 ps
Power on the workload (TT)      57.5 mW      55.9 mW
Cells after synthesis           64,873       64,501
Standard-cell area              10,800 um2   10,579 um2
SLVT share (own check)          5.5%         4.5%
Stall-driven gating share       75.0%        82.8%
=============================== ============ ============

Power and the SRAM paths rest on typical-only SRAM views and are estimates. Not measured: the power during long stalls, which the change lowers and the workload run, having no stall, does not show.
