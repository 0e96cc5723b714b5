power-2: SRAM clock gates and gated spare flip-flops
=====================================================

Attempt 1 of release 2.0 takes levers 1 and 2 of runs/power-1.rst. Each SRAM wrapper clocks its macro through a gate enabled by the macro's chip enable (commit 864f555), and each spare group's two flip-flops hang on a gate of the group whose enable and test enable sit on the group's low tie (commit 84b83b5). The estimate was 6.15 mW for the SRAM gates and 0.27 mW for the spare gates, 51.0 mW in all. Sign-off measured 51.37 mW (run power-2, ``signoff run signoff/sru.toml`` at commit 93cbc21), below the 54.0 mW target, and every other check passed. Only ``record`` failed, because runs/signoff.csv still held release 1.2's figures.

Layout
------

The first layout kept the wrapper's ICGx2 in front of each SRAM. It drives the macro's 25 fF clock pin in 74 ps at SS, so the climbing buffer of ``cts_post.tcl`` left ``u_unit_sums`` 19 ps after its flip-flops, and the flow's report after the ECO stage read -14.9 ps of setup on ``u_unit/wnr_tag_q[5]`` to ``u_unit_sums.u_macro/wd_in[200]``, through eight hold buffers. The second upsized the five gates to ICGx5 (44 ps), which put every SRAM within 15 ps of its flip-flops:

::

    Clock tree: u_bnd_rows.u_macro/clk driven by clkbuf_sram3807 from clknet_leaf_9_clk, -6.7 ps from the flops
    Clock tree: u_unit_sums.u_macro/clk driven by clkbuf_sram3810 from clknet_leaf_91_clk, +13.4 ps from the flops

It still read -53.0 ps on the same paths. The hold buffers came from the ECO's shift pass: it found eight hold misses on scan_in to the first SI of each chain, repaired every endpoint below zero in shift mode, and put six buffers (108 ps) on ``wd_in[202]``, where the functional passes had left +11.2 ps of hold and the shift mode does not time the 943 ps setup. The shift pass now repairs hold only into SI pins, with the other 24,922 register data pins taken out of that session's repair alone. The third layout then read +29.4 ps of setup at SS and +5.2 ps of hold at FF in the flow's report, and sign-off read +38.1 ps and +1.1 ps.

Power
-----

From the sign-off report's groups and ``scripts/power_breakdown.py``:

======================= =========== ===========
Figure (TT, workload)   Release 1.2 Attempt 1
======================= =========== ===========
power_mw                57.35       51.37
macro_power_mw          27.53       21.39
sequential_power_mw     13.19       13.17
combinational_power_mw  10.38       10.61
clock_power_mw          6.24        6.20
leakage_power_mw        0.70        0.73
workload_energy_nj      1,400.7     1,254.8
======================= =========== ===========

The SRAMs' clock pins now draw power in proportion to their accesses:

================= ============ ===========
Macro             Release 1.2  Attempt 1
================= ============ ===========
``u_bnd_rows``    2.853 mW     0.052 mW
``u_unit_sums``   2.856 mW     0.350 mW
``u_sgr0_a``      2.865 mW     2.541 mW
``u_sgr0_b``      2.865 mW     2.541 mW
``u_win_rows``    2.866 mW     2.685 mW
================= ============ ===========

That is 6.14 mW, as estimated. The spare gates saved less than estimated. The spare flip-flops' own 0.161 mW is gone, but the 62 gates draw 0.022 mW and their share of the tree is 0.244 mW against the flip-flops' 0.199 mW, so the spares now cost 0.27 mW against 0.36 mW, 0.09 mW less. The tree builder balances the 62 gates as it balanced the 124 flip-flops, with much the same leaf buffers. Combinational power rose by 0.23 mW, from a new synthesis and repair of the whole block.

Other figures
-------------

========================= ============= =============
Figure                    Release 1.2   Attempt 1
========================= ============= =============
Setup at SS (ps)          +38.4         +38.1
Hold at SS / FF (ps)      +18.2 / +7.4  +10.5 / +1.1
Cells after synthesis     64,269 (1)    65,632
Cell area (um2)           10,897        11,095
Wire length (um)          401,760       419,390
SLVT share                4.01%         7.67%
Stall-driven gating share 81.93%        80.68%
Static IR drop VDD / VSS  1.15% / 0.92% 1.00% / 0.96%
Mutants                   27/30, 20/20  27/30, 20/20
========================= ============= =============

The worst hold at FF, +1.1 ps, is ``u_unit/g_wnr_capture[5].sum_q[24]`` to ``u_unit_sums.u_macro/wd_in[204]``, one of the SRAM write-data inputs whose hold the main flow repairs to its 5 ps margin and the ECO's functional passes to 0 ps. The flow's own report read +5.2 ps on it. The gating share fell because the clock-gating check finds no stall within four logic levels of the enables of ``u_upscale/g_lane[1]`` and ``g_lane[2].u_ahead_gate`` and ``u_rec_buf/g_entry[1]`` (150 flip-flops) in this synthesis, where release 1.1's netlist had one. The RTL of those enables is unchanged, and the check's rule was not changed. (1) Release 1.2's layout carries release 1.1's netlist of 64,269 cells. Release 1.2's patched RTL synthesized on its own to 65,875, so release 2.0's synthesis, with the five SRAM gates and STALLED in the RTL, is 243 cells smaller than that.

Not checked
-----------

No power figure was taken at the clock tree stage: the flow has no workload activity, and sign-off's run is the first figure. The spare gates were not tried in an ECO, so the rule that an ECO moves the gate's enable to the group's TIEHI is checked only by the clock-gating check on an unused layout.
