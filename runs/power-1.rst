power-1: where release 1.2's power goes on the workload
=========================================================

Release 1.2 draws 57.35 mW at TT on the sustained workload (``signoff run signoff/sru_eco.toml --only power`` on release 1.2's layout, rebuilt from commit 759a45d, run power-1). Release 2.0 must come to at most 54.0 mW with the same outline, pins and straps, so 3.35 mW has to go. This record splits the figure and ranks the levers. The tables come from ``scripts/power_breakdown.py build/power-1 --netlist build/power-1/layout/final.v``, which reads the sign-off run's ``power/instances.tsv`` (each instance's internal, switching and leakage power) and ``activity/activity.tcl`` (each pin's toggle rate and high share on the workload). The workload runs 25,901 cycles with two columns and no stall within a column's span. Figures rest on the SRAMs' typical-only views and are estimates.

By group
--------

The sign-off report gives clock_power_mw 6.24, sequential_power_mw 13.19, combinational_power_mw 10.38 and macro_power_mw 27.53 (leakage inside each, 0.70 in all). The script's split by cell kind agrees to 0.01 mW:

=================== ======
Group               mW
=================== ======
SRAMs               26.89
registers           13.18
combinational       10.34
clock buffers       5.82
clock gates         0.42
leakage             0.70
total               57.35
=================== ======

The SRAM figure holds 12.5 mW that sign-off adds, 2.5 mW for each of the five macros, whatever their activity. That part cannot be recovered. The other 14.39 mW is the macros' own Liberty power, and 14.31 mW of it is on their clock pins: the view charges 1.345 pJ on each clock edge, rising and falling, whether or not the macro is accessed, which is 2.85 mW for a macro clocked every cycle.

By unit
-------

================= ========= ===== ===== ===== ====== ======= =====
Unit              Registers Clock Gates Logic SRAM   Leakage Total
================= ========= ===== ===== ===== ====== ======= =====
candidate         5.250     1.535 0.156 3.287 10.778 0.272   21.28
window            0.712     0.191 0.027 0.276 5.384  0.130   6.72
Wiener            2.891     0.971 0.077 2.304 0      0.008   6.25
unit sums         0.280     0.008 0.016 0.137 5.369  0.133   5.94
boundary rows     0.028     0.018 0.004 0.004 5.355  0.130   5.54
box sums          2.167     0.709 0.062 1.359 0      0.004   4.30
top and repair    0         1.911 0     1.468 0      0.005   3.38
upscaler          1.265     0.401 0.050 1.302 0      0.006   3.02
input buffers     0.225     0     0.009 0.117 0      0.001   0.35
solver            0.153     0.075 0.010 0.062 0      0.007   0.31
spares            0.160     0     0     0.001 0      0       0.16
registers and AXI 0.026     0.005 0.005 0.025 0      0.001   0.06
stall             0.012     0     0     0     0      0       0.01
result buffer     0.007     0     0.002 0.001 0      0       0.01
================= ========= ===== ===== ===== ====== ======= =====

Figures are in mW. A unit's SRAM column is its memories with their 2.5 mW each. "top and repair" is the clock root and trunk, which no unit owns, and the buffers that repair put between units.

Activity
--------

SRAM accesses. The share of cycles with the chip enable high:

================= ============= ======== ========
Macro             clock pin mW  ce high  we high
================= ============= ======== ========
``u_bnd_rows``    2.853         1.8%     0.6%
``u_sgr0_a``      2.865         88.6%    44.3%
``u_sgr0_b``      2.865         88.6%    44.3%
``u_unit_sums``   2.856         12.2%    5.9%
``u_win_rows``    2.866         93.7%    46.8%
================= ============= ======== ========

The boundary-row memory is written only while boundary words arrive and read only in the rows next to a stripe edge, and the unit-sum memory is read and written at segment ends and by the solver. Both are clocked in every cycle for nothing. Reads whose data no output uses were not counted: the activity file gives pin toggles, not which read's data reaches a record, and the clock edges without any access are where the SRAMs' power goes.

Clock gates. Of the 288 gates, 104 are open in less than a tenth of the cycles (the configuration, snapshot, solver-side and result gates), 154 in more than nine tenths (the stall-driven gates, since the workload never stalls within a span), and 30 in between (the SRAM captures at 44% to 47%, the boundary reader at 72%).

Wasted edges. The 12,054 flip-flops take 7,231 clock edges a cycle and their outputs change 1,759 times a cycle, so three edges in four find D equal to Q. The registers that hold longest on their own:

=================================== ===== ======== =================== ======
Bank                                Flops Clocked  Output bit changes  mW
=================================== ===== ======== =================== ======
``u_unit.queue_q``                  64    100%     0.00%               0.082
``u_wiener.tag_q``                  60    100%     0.41%               0.076
``u_sgr0.last_b_q``                 54    100%     0.22%               0.063
``u_sgr0.g_stat[0,1,3].sum_q``      87    100%     0.00%               0.111
``u_solver.low_q``, ``high_q``      89    98.6%    1.1%                0.117
=================================== ===== ======== =================== ======

Banks whose output changes in less than 1% of their clocked cycles number 303 with 1,513 flip-flops and 1.42 mW in all, five flip-flops a bank on average. Below 5% they are 408 banks, 2,082 flip-flops and 1.68 mW.

Spares and the clock tree. The 1,302 spare cells draw 0.161 mW, all of it the 124 spare flip-flops' clock pins. Apportioning each clock buffer's and gate's power over the leaves below it gives the spares 0.199 mW of the tree, 0.36 mW in all. The clock tree and gates draw 6.24 mW, of which 1.91 mW is the root and trunk above the units.

Levers
------

In order of the saving, each with the figure it rests on:

1. Gate each SRAM's clock by its chip enable. The macro's clock pin then toggles only in the cycles of an access, at the shares above: 2.80 mW on ``u_bnd_rows``, 2.51 mW on ``u_unit_sums``, 0.33 mW each on ``u_sgr0_a`` and ``u_sgr0_b`` and 0.18 mW on ``u_win_rows``, 6.15 mW in all, less about 0.02 mW for five gates. Read data is captured only in the cycle after a read, and an unclocked macro holds its output, so nothing at the ports changes. This alone meets the target, with 2.8 mW to spare.
2. Put each spare group's two flip-flops behind a gate of the group whose enable is tied low. Saves at most the 0.36 mW above, less the 62 gates' own clock pins, about 0.09 mW. Estimate 0.27 mW.
3. Enables on the banks that hold. The five banks above would save about 0.45 mW with five gates. Going further means gates for banks of five flip-flops, each gate costing about a third of what it saves, for at most 1.4 mW in 303 gates. Not needed for the target, and each new gate moves the RTL and the tree. Left for a later release.
4. A clock tree built for power. The root and trunk draw 1.91 mW. The tree is built to a 25 ps skew bound for the ports and crossings. Not needed, and it would put the timing closure at risk.
5. Operand isolation. The pass-0 statistics of the candidate stay zero for parameter sets 10 to 13, which the workload uses, but its evaluators and box sums are busy. The combinational power is 10.34 mW and no unit shows a large idle share. Not taken.
6. Downsizing and Vt after route. Leakage is 0.70 mW in all, and downsizing off the critical paths moves switching power by little. Not taken.

Levers 1 and 2 are attempt 1 (runs/power-2.rst). Lever 3 is the next if attempt 1 falls short.
