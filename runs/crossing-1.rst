crossing-1: hold between clk and axi_clk against the pin skew that the core may leave
=====================================================================================

The integration notes allow the encoder core 25 ps of skew between the ``clk`` and ``axi_clk`` pins of the block, because the transfers between the two clocks are timed synchronously in one core period. The block must then keep at least 25 ps of hold on its crossing paths at every corner. While the integration notes were brought up to date for release 1.1, the crossing paths of signoff-6's layout were timed again in a session of the open timer with sign-off's own extraction, layout database and the committed functional SDC, one corner at a time:

::

    FF  clk -> axi_clk  hold 10.6 ps at u_regs/read_data_q[31]$_SDFF_PP0_/D
    FF  axi_clk -> clk  hold 25.4 ps at u_regs/shadow_in_cols_q[1]$_SDFF_PP0_/D

The flow's own report, which loads both corners at once, had read 23.6 and 35.2 ps for the same layout. With both corners loaded the generated clock's latency mixes them, so the flow's figure for the crossings is some 13 ps too kind. The worst path launches from the upscaler's status register ``span_q`` on ``clk`` at 143.7 ps and is captured by ``read_data_q`` on ``axi_clk`` at 181.8 ps (FF). At SS the two trees are balanced at the crossing registers (355.8 and 355.2 ps), but the delay buffers at the root of ``axi_clk`` and the clock gate in front of ``read_data_q`` scale less from SS to FF than the ``clk`` tree, which leaves ``axi_clk`` 38 ps late at FF. The sign-off check itself passed (hold +7.4 ps), because it has no term for skew outside the block.

Fix
---

Commit 2dda9fc adds a third ECO pass between the functional and shift passes. It loads the fast corner alone and the committed functional SDC, sets the hold uncertainty between the two clocks to the SDC's 8 ps plus 27 ps (the 25 ps allowed and 2 ps for the difference between the flow's extraction and sign-off's), and repairs hold:

::

    ECO: hold uncertainty between clk and axi_clk 35 ps
    ECO: sru_func.sdc, before: max 0 min 5 slew 0 capacitance 0
    [INFO RSZ-0032] Inserted 288 hold buffers.
    ECO: 295 new or resized cells, 0 moved, 557 nets rerouted.
    ECO: sru_func.sdc, after: max 0 min 0 slew 0 capacitance 0

Before and after
----------------

Crossing hold in the same own timing session, on sign-off's extraction of each layout (``signoff run --only slack`` gave the database and SPEF of the new one):

=================== ============ ============ ============
Path                Corner       signoff-6    after
=================== ============ ============ ============
clk to axi_clk      FF           10.6 ps      26.6 ps
axi_clk to clk      FF           25.4 ps      25.3 ps
clk to axi_clk      SS                        67.4 ps
axi_clk to clk      SS                        83.4 ps
Worst setup, SS     sign-off     +38.4 ps     +38.4 ps
Worst hold, FF      sign-off     +7.4 ps      +7.4 ps
=================== ============ ============ ============

The ``axi_clk`` to ``clk`` side was above the flow's target in the fast-corner session and below 27 ps in sign-off's extraction, so it keeps only 0.3 ps beyond the 25 ps. The flow's report after the pass reads 44.6 and 47.2 ps (both corners loaded). The timing session that measured the crossings is not part of the project's scripts: it read sign-off's database and SPEF of each corner, the committed SDC with ``::clock_tree_built`` unset, propagated clocks, and reported the worst hold path between the two clocks each way. Port budgets are not right in such a session and were not read from it.
