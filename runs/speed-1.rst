speed-1: release 2.0's layout at 833 ps
=======================================

Before any change for the 1.2 GHz grade, we rebuilt release 2.0's layout (commit f3b5af5, the RTL and flow of c79e3ae) and timed it with the functional constraints at 833 ps: clk at 833 ps, axi_clk at 1666 ps, the same uncertainty, derates and port delays in ps, and the reset bound at 833 ps. ``make flow-paths`` (scripts/path_classes.tcl) lists every setup endpoint at SS with the class of its worst path, the logic levels, cell and wire delay, and the clock skew that the timer gives (the launch clock's latency less the capture clock's, with the 28 ps uncertainty in it). After placement the clocks are ideal and the parasitics estimated. After routing they are propagated and extracted.

======================= =================== ====================
Stage                   Placement (ideal)   After the ECO stage
======================= =================== ====================
WNS at SS (ps)          -160.1              -84.1
TNS (ns)                -43.9               -30.4
Failing endpoints       1,186 of 24,566     1,040 of 24,566
======================= =================== ====================

At 943 ps the same layout has +25.9 ps in the flow's report and +34.7 ps at sign-off (run release-2.0).

Classes
-------

Worst path of each class after the ECO stage, at 833 ps. Levels count cells. Skew includes the 28 ps uncertainty.

============== ======= ========== ====== ========= ========= ========= ===========================================================
Class          Failing Worst (ps) Levels Cell (ps) Wire (ps) Skew (ps) Worst path
============== ======= ========== ====== ========= ========= ========= ===========================================================
upscaler lanes 73      -84.1      19     735.6     2.5       59.1      ``g_lane[0].m2_prod3_low_q`` to ``r_sum_q[8]``
self-guided    428     -77.0      15     751.4     6.7       49.2      ``g_evaluator[0].m_q[3]`` to ``b_high_q[18]``
solver         129     -71.0      23     751.1     5.8       56.5      ``operand_b_q[1]`` to ``low_q[40]``
Wiener         237     -70.2      17     742.5     4.6       59.0      ``vertical_q[0]`` to ``g_part[14].low_q[16]``
box sums       100     -70.0      18     743.5     8.0       66.6      ``window_edges_q[2]`` to ``g_lane[4].a_out_q[15]``
broadcast      23      -62.4      20     741.9     4.5       68.0      ``g_copy[1].rows_q[3][0]`` to box ``column_sum_q[11]``
ports          5       -52.6      10     296.3     9.5       -224.1    ``src_valid`` to ``u_src_buf/ready_q``
SRAM writes    31      -49.8      20     703.6     13.2      64.9      ``u_unit/port_word_q[0]`` to ``u_unit_sums`` ``wd_in[236]``
AXI registers  8       -29.0      14     678.3     1.5       58.2      ``shadow_in_cols_q[4]`` to ``in_words_q[3]``
position loop  3       -15.8      24     676.5     12.8      60.8      ``u_regs/shadow_step_q[0]`` to ``p_pos_q[18]``
input buffers  2       -10.4      19     645.4     6.8       46.6      ``u_bnd/edge_q[0]`` to ``u_bnd_buf/words_left_q[7]``
window         1       -9.2       18     643.1     5.3       59.5      ``shadow_rows_q[0]`` to ``u_window/depth_q[1]``
gate enables   0       +10.4      15     561.9     29.9      113.9     ``o_valid_q`` to ``u_sgr0_a`` macro gate ENA
unit sums      0       +82.0      12     544.8     8.8       44.8      ``queue_head_q[0]`` to ``queue_head_q[3]``
stall          0       +84.3      10     549.0     15.5      55.8      ``stall_q[0]`` to ``g_group[0].shift_word_q[2]``
result         0       +91.8      15     590.7     5.3       49.8      ``u_solver/step_q[12]`` to ``u_result/valid_q``
crossings      0       +393.2     2      163.4     6.8       44.0      ``in_cols_q[9]`` to ``shadow_in_cols_q[9]``
SRAM reads     0       +492.6     0      0.0       0.2       76.5      ``u_bnd_rows`` ``rd_out[45]`` to its capture
============== ======= ========== ====== ========= ========= ========= ===========================================================

The SRAM read paths start at the macro's output pin, so their cell delay leaves out the macro's own clock-to-output. After placement the order is the same but for the solver (-160.1 ps, 18 levels, 787.2 ps of cells), self-guided (-128.6) and the AXI registers (-108.8), which the placement's repair had not yet reached.

Diagnosis
---------

No class is short by more than 84 ps, 11% of its cell delay, and the worst paths are long chains of LVT and RVT adder and multiplexer cells with almost no wire delay. The layout has 4.0% of its cells in SLVT, against 28% allowed, because the flow repaired to its 10 ps margin over 943 ps and stopped there. An SLVT cell of ASAP7 is about 15% to 20% faster than its LVT twin at SS, so Vt and size alone can give every class what it lacks. What each class needs:

- Arithmetic (upscaler lanes, self-guided, solver, Wiener, box sums, broadcast, SRAM write data): 50 to 85 ps, on paths that are already split into a partial-product and a final-add stage. Vt on the critical cone. An added stage would cost a cycle of latency, a few hundred flops and their clock power for what repair can give.
- The position loop (-15.8 ps) is the shadow step into the accumulator, not the one-cycle loop itself, and the ``src_valid`` port path (-52.6 ps) is the ready decode of the source skid buffer, 10 levels after a 470 ps input delay. Both need sizing only.
- The stall decode and fan-out (+84.3 ps), the gate enables (+10.4 ps), the SRAM reads (+492.6 ps) and the crossings (+393.2 ps) already meet 833 ps.
- The clock skew on the worst paths is about 30 ps beyond the uncertainty, between gated branches of different depth. It is within the tree's bound and is not the cause.

Gating share
------------

Release 2.0's layout has 9,726 of 12,055 flops (80.68%) behind stall-driven gates, against 9,876 (81.93%) in release 1.2. The clock-gating check, run on both netlists and again with ``GATING_LEVELS=8``, names the three gates that release 2.0 lost:

- ``u_upscale/g_lane[1].u_ahead_gate`` and ``g_lane[2].u_ahead_gate``, 60 flops each. Their loads are decoded from the turn, the shift and the fill, each of which holds the stall, and synthesis had moved the stall copy more than four logic levels behind the enable. At eight levels the check finds it.
- ``u_rec_buf/g_entry[1].u_gate``, 30 flops. A skid buffer's entry loads on arrival and shifts when the intake takes a word, so the plan counts it among the gates on their own handshakes. Its enable reaches the stall only through the intake's take, and whether that lies within four levels depends on how synthesis builds the intake. Release 1.2 counted it by that chance, and its other entries were never counted.

The fix is in the RTL (commit fab4800): each lookahead gate takes the group's intake-open term at the enable, as the preload gates already did, so the stall copy stays one level from the enable. The edit is inside the lane loop, so lane 0's gate takes the term too, although that gate was already counted (the commit message names lanes 1 and 2 only). It changes no register and no cycle. With synthesis at 943 ps the netlist's share rose from 81.52% to 81.77% (9,756 of 11,931), and the check no longer lists either lookahead gate. Two gates on handshakes moved the other way in the same synthesis: ``u_bnd/u_hold_gate`` (60 flops, the boundary reader's hold register, loaded when the lanes take a word) and ``u_rec_buf/g_entry[2]`` (30 flops). Their enables reach the stall only through the intake's take, as the skid buffer's above, so they count or not by how synthesis builds the intake. The skid buffer's entry and the hold register stay as they are, because the stall does not freeze them and an added stall term would change their function.

What was not done
-----------------

Hold was not analysed at 833 ps on this layout, since the period does not move hold. The paths were timed from the flow's extraction, not sign-off's.
