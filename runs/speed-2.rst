speed-2: repair for 833 ps, synthesis for 943 ps
================================================

Attempt 1 of release 3.0 takes the diagnosis of runs/speed-1.rst: every class lacks at most 84 ps, 11% of its cell delay, and Vt and size can give that. The functional constraints set ``clk`` to 833 ps and ``axi_clk`` to 1666 ps (commit 6ff36d2), and the unchanged flow repairs to them at the floorplan, after the tree, on the global routes and in the ECO stage. The RTL changes only in the enables of the upscaler's lookahead gates (commit fab4800, runs/speed-1.rst, "Gating share"). No pipeline stage was added.

Two layouts were built. In the first, synthesis also mapped for 833 ps. In the second, synthesis mapped for 943 ps (commit d1980a1) and the layout's repair alone closed 833 ps.

Synthesis at 833 ps
-------------------

Synthesis at 833 ps gave 68,195 cells, and the routed layout met 833 ps with room in the flow's report after the ECO stage:

::

    slow  setup worst    33.6 ps  total       0.0 ps  0 failing endpoints
    fast  hold  worst     7.0 ps  total       0.0 ps  0 failing endpoints
    Cells: 79418 logic cells, 7041 buffers, 10483 SLVT (13.2%)

The floorplan check failed on it. Mapped for the shorter clock, the netlist's cells take 16,955 um2, and the fixed core of release 1.2 holds them at 54.84% against the floorplan's 53% with one point of tolerance:

::

    FAIL utilization: netlist 16955.3 um2 in core 30916.1 um2 is 54.84% (target 53.0% +- 1.0)

The sign-off power check on this layout read 58.16 mW and 1,254.8 nJ on the workload at 833 ps.

Synthesis at 943 ps
-------------------

Mapped for 943 ps, the netlist has 64,973 cells in 16,419 um2 (53.11%), and the flow's repair does the rest. Its report after the ECO stage:

::

    slow  setup worst    21.3 ps  total       0.0 ps  0 failing endpoints
    slow  hold  worst    14.1 ps  total       0.0 ps  0 failing endpoints
    fast  setup worst   160.2 ps  total       0.0 ps  0 failing endpoints
    fast  hold  worst     6.1 ps  total       0.0 ps  0 failing endpoints
    Cells: 71895 logic cells, 5179 buffers, 5347 SLVT (7.4%)

Repair from the lighter netlist used fewer buffers and less SLVT, and the layout came out smaller than release 2.0's, whose repair had stopped at its margin over 943 ps:

======================== ============ ================ ================
Figure                   Release 2.0  Synthesis 833 ps Synthesis 943 ps
======================== ============ ================ ================
Cells after synthesis    65,632       68,195           64,973
Starting utilization     52.99%       54.84%           53.11%
Logic cells, flow report 74,352       79,418           71,895
Buffers                  7,162        7,041            5,179
SLVT share               4.0%         13.2%            7.4%
Design area (um2)        18,360       18,892           18,113
Setup at SS, flow (ps)   +25.9 (943)  +33.6            +21.3
Hold at FF, flow (ps)    +7.4         +7.0             +6.1
======================== ============ ================ ================

Paths after
-----------

``make flow-paths`` on the second layout, at 833 ps after the ECO stage. Every class meets 833 ps. The classes that failed in runs/speed-1.rst gained 77 to 105 ps, mostly in cell delay:

================== ========== ============ ====== ========= ================================================
Class              2.0 at 833 Attempt 1    Levels Cell (ps) Worst path of attempt 1
================== ========== ============ ====== ========= ================================================
upscaler lanes     -84.1      +21.3        19     649.6     ``g_lane[2].m2_prod3_high_q[8]`` to ``r_sum_q[11]``
solver             -71.0      +23.8        22     683.9     ``operand_b_q[3]`` to ``low_q[42]``
self-guided        -77.0      +25.1        12     566.7     ``g_evaluator[1].p_q[21]`` to ``scaled_high_q[13]``
box sums           -70.0      +27.2        14     665.7     ``window_edges_q[4]`` to ``g_lane[4].a_out_q[15]``
Wiener             -70.2      +31.8        19     661.5     ``vertical_q[6]`` to ``g_part[14].high_q[16]``
broadcast          -62.4      +36.8        17     616.4     ``g_copy[1].rows_q[1][1]`` to box ``column_sum_q[10]``
ports              -52.6      +42.2        11     318.2     ``bnd_valid`` to ``u_bnd_buf/rows_left_q[12]``
SRAM writes        -49.8      +47.2        15     617.8     ``u_unit/port_word_q[0]`` to ``u_unit_sums`` ``wd_in[92]``
AXI registers      -29.0      +57.4        16     587.0     ``shadow_in_cols_q[0]`` to ``in_words_q[7]``
position loop      -15.8      +61.4        20     595.3     ``shadow_step_q[0]`` to ``p_pos_q[24]``
gate enables       +10.4      +83.7        13     471.6     ``g_group[0].shift_real_q`` to ``u_sgr0_b`` macro gate ENA
stall              +84.3      +128.0       11     550.1     ``stall_q[0]`` to ``g_group[0].row_word_q[1]``
SRAM reads         +492.6     +512.9       0      0.0       ``u_sgr0_a`` ``rd_out[4]`` to its capture
crossings          +393.2     +536.2       2      99.1      ``core_reset_q`` to ``pending_q``
================== ========== ============ ====== ========= ================================================

The gate enables carry the largest skew of any class, 117 ps with the uncertainty, because a clock gate is clocked ahead of the registers behind it. They still keep 84 ps.

Sign-off
--------

``make signoff`` on the second layout (run speed-2, a checkout of commit f3b5af5 with the changes of commits fab4800 to d1980a1, and runs/signoff.csv still holding release 2.0's rows) gave 28 passing checks and failed only ``record``, on the figures that the release was meant to move:

::

    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 10811, recorded as 11058 (within 221)
            fail max_delays_ns: 0.833, recorded as 0.943 (within 0.0189)
            fail period_ns: 0.833, recorded as 0.943 (within 0.0189)
            fail power_mw: 54.969, recorded as 51.047 (within 1.02)
            fail wire_length_um: 3.98e+05, recorded as 4.1988e+05 (within 8.4e+03)

===================================== ======================
Figure                                Run speed-2
===================================== ======================
Setup at SS / TT / FF (ps)            +30.1 / +116.9 / +160.0
Hold at SS / FF (ps)                  +13.3 / +5.7
Power on the workload, TT, 833 ps     54.97 mW
Workload energy                       1,186.0 nJ (goal 1,300)
Static IR drop, VDD / VSS             0.84% / 0.86%
Cell area                             10,811 um2
SLVT share (own check)                7.41%
Stall-driven gating (own check)       80.51% (9,705 of 12,055)
===================================== ======================

The energy fell from release 2.0's 1,246.8 nJ because the layout has 2% less cell area and 5% less wire. The SRAMs draw 21.84 mW, registers 15.01, logic 11.69, the clock tree 5.68 with its gates and leakage 0.74 (``scripts/power_breakdown.py``).

The gating share on the layout is 51 flops below the netlist's. Repair moved the stall out of four levels of the enables of ``u_bnd/u_reader_gate`` (21 flops) and ``u_src_buf/g_entry[2]`` (30 flops), both gates on a handshake that the plan does not count among the stall-driven ones. Every gate of the pipeline that the stall shuts is counted.

The runs/signoff.csv rows were renewed from this run.

.. image:: img/speed-2.png
   :width: 600

What was not checked: the first layout (synthesis at 833 ps) had no whole sign-off run, only the power check. Hold was not improved beyond what the flow gave.
