power-3: release 2.0's layout, with release 1.2's pins and an earlier SRAM clock
==================================================================================

The layout of power-2 met the power target, but two things kept it from being release 2.0. Its abstract was not release 1.2's: the views' LEF differed in 74 pin places, because the pin placer had followed the new netlist within the same constraints, and the encoder core is wired to release 1.2's pins. And its worst hold at FF was +1.1 ps, at ``u_unit_sums.u_macro/wd_in[204]``, behind an SRAM clock pin 13.4 ps later than its flip-flops (design review, P1). This run fixes both and is the recorded sign-off of release 2.0 (run power-3, ``signoff run signoff/sru.toml --record`` at commit 1468603).

Fixes
-----

- The floorplan places every signal pin from ``flow/pins.txt``, a table that ``scripts/pin_table.py`` wrote from release 1.2's LEF abstract. The pin placer still runs first on the unchanged constraints, and the floorplan log counts the pins that it would have placed elsewhere:

  ::

      Floorplan: every signal pin placed from the pin table, 74 of them away from the placer's place.

  ``make views`` then writes a LEF equal to release 1.2's byte for byte (SHA-256 cb4740bc...4e42 for both).
- The clock tree stage moves an SRAM that is still more than 5 ps late to the earlier net of its climb and pads it with delay buffers. On this placement no SRAM needed it. The tree came out differently with the pins back in place, 297 ps of mean insertion at SS against 369 ps, and the SRAMs landed between -16.9 and +9.2 ps of their flip-flops, ``u_unit_sums`` at +3.8 ps.

Results
-------

SIGNOFF PASS, 28 checks, with the rows of runs/signoff.csv renewed. From the report:

::

    PASS  goals        3 of 3 items passed
            power_mw: 51.047 (at most 54)
    hold/func/FF 0.003488 ns (at least 0), u_unit/g_wnr_capture[5].sum_q[22]$_DFF_P_/QN to u_unit_sums.u_macro/wd_in[202]
    setup/func/SS 0.034716 ns (at least 0), u_upscale/g_lane[0].m2_prod3_low_q[0]$_DFF_P_/QN to u_upscale/g_lane[0].r_sum_q[8]$_DFFE_PP_/D
    drop/VDD 0.71771 % (at most 3), 5.02 mV at clkbuf_2_3__f_clk (157.14, 58.59)

======================= =========== ========== ==========
Figure                  Release 1.2 power-2    power-3
======================= =========== ========== ==========
power_mw (TT)           57.35       51.37      51.05
macro_power_mw          27.53       21.39      21.38
sequential_power_mw     13.19       13.17      13.05
combinational_power_mw  10.38       10.61      10.36
clock_power_mw          6.24        6.20       6.26
leakage_power_mw        0.70        0.73       0.70
workload_energy_nj      1,400.7     1,254.8    1,246.8
Setup at SS (ps)        +38.4       +38.1      +34.7
Hold at SS / FF (ps)    +18.2/+7.4  +10.5/+1.1 +17.5/+3.5
Cell area (um2)         10,897      11,095     11,058
Wire length (um)        401,760     419,390    419,880
SLVT share              4.01%       7.67%      4.00%
Stall-driven gating     81.93%      80.68%     80.68%
IR drop VDD / VSS       1.15/0.92%  1.00/0.96% 0.72/0.70%
======================= =========== ========== ==========

The worst hold at FF is still an input of ``u_unit_sums``, now +3.5 ps, against +7.4 ps in release 1.2, where the SRAM's clock pin hung on the tree without a gate. The spares and their share of the tree draw 0.24 mW (0.023 mW in the 62 gates), against 0.36 mW in release 1.2.

Own checks on this layout: scan shift through all 8 chains (11,927 flip-flops, 124 spares off the chains), the four-state reset check (780 checks), SLVT 4.00%, gating 80.68% with 62 spare gates and no fault, and 37 of 37 floorplan checks, among them no routed M7 wire point on a reserved track (0 of 7,325).

Not checked
-----------

The gating share's fall from 81.93% to 80.68% was not traced to a netlist change: the check finds no stall within four logic levels of three gates' enables whose RTL did not change (runs/power-2.rst). The share passes with 82 flip-flops to spare.
