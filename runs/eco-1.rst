eco-1: STALLED and ID 0x5352_0002 as a metal-only ECO of release 1.1
=====================================================================

Release 1.2 adds STATUS bit 4, STALLED, and the next ID version on spare cells of release 1.1's routed layout (doc/plan.rst, "Metal-only ECO"). This record covers the bench case, the patch, the ECO stage and its sign-off (run signoff-7, ``signoff run signoff/sru_eco.toml --record`` at commit 2d09581 with the views change of the next commit uncommitted).

Bench first
-----------

The case reads STALLED after a sustained column (0, workload run), after a column with gaps, where it also checks that SPAN_CYCLES shows a rate below 1000 (1, gaps run), after a column held by its unit slots while records were held back (1, columns run), in six back-to-back reads across the next take (1 before it, 0 from the first read that sees RUNNING, columns run), during a core reset, before a reset taken in a stall and in the first access after each reset (core_reset, axi_reset and scan runs), and the ID in every register sweep. On release 1.1's RTL all 12 runs fail, each first on the ID:

::

    read of ID gave 0x53520001, expected 0x53520002
    STALLED after a column with gaps: STATUS 0x00000000
    STALLED after a column held by its unit slots: STATUS 0x00000000
    stalled before the reset: STATUS 0x00000006

The reads that expect 0 cannot fail on release 1.1, where bit 4 is always 0, so two scratch copies of the patched RTL were run as well. One whose core reset leaves STALLED alone failed the core_reset, columns, axi_reset and scan runs (``during a core reset: STATUS 0x00000018``), and one whose take leaves it alone failed the columns run (``STATUS 0x00000013 just after the take of column 5``).

The first patch set STALLED whenever RUNNING was 1 and the pipeline held. The workload run then failed at its first read (``STATUS 0x00000014``), and all 83 columns of the bench ended with STALLED at 1. Eight ``clk`` edges after every take the reconstruction lane waits three cycles for its first row's preload, because the input buffer holds three words and takes none before the take. STALLED would then read 1 after every column and tell firmware nothing. The patch now counts only holds between the column's first and last upscaled sample, the cycles that SPAN_CYCLES counts, from the upscaler's span flag, and the interface says so. The bench is unchanged by this and passes in both simulators on the patched RTL (``make eco-sim``, and the sign-off bench), and on the ECO's netlist (``make eco-gatesim``, the simulator, 12 of 12, and sign-off's gate simulation, Verilator, 24 of 24).

ECO
---

``make flow-metal`` takes release 1.1's routed database, rebuilt by make from the unchanged stages, and applies ``eco/stalled_cells.tcl``. The spares, by the ECO's record (``build/flow/8_metal_spares.txt``):

============= ================== ======================== ================
Cell          Spare              Place (um)               Output net
============= ================== ======================== ================
span_on_buf   spare_3_3_bigbuf0  96.28 64.94              eco_span_on_buf
stalled_n     spare_4_4_flop1    123.96 82.48             eco_stalled_n
stalled_hold  spare_4_4_oai1     124.20 81.67             eco_stalled_hold
no_clear      spare_3_4_nor2     97.20 81.94              eco_no_clear
stalled_d_n   spare_4_4_nand0    123.61 82.22             eco_stalled_d_n
stalled_d     spare_4_4_inv0     123.34 82.22             eco_stalled_d
addr_54_zero  spare_4_4_nor2     123.12 82.48             eco_addr_54_zero
addr_h2_zero  spare_4_4_nor1     123.17 82.75             eco_addr_h2_zero
low_index_n   spare_4_4_nand1    123.88 83.30             eco_low_index_n
id_select     spare_4_4_nor0     125.28 82.22             eco_id_select
read0_old_n   spare_4_4_inv1     123.34 83.03             eco_read0_old_n
read0_new     spare_4_3_nor0     123.01 64.39             eco_read0_new
id_set_n      spare_4_4_nand2    124.42 83.83             eco_id_set_n
read1_old_n   spare_3_4_inv1     97.52 83.03              eco_read1_old_n
read1_new     spare_3_4_nand0    97.25 83.03              eco_read1_new
status_sel_n  spare_4_3_nand0    125.06 64.94             eco_status_sel_n
status_set    spare_4_3_nor1     125.39 64.94             eco_status_set
status_set_n  spare_4_3_inv0     125.66 64.67             eco_status_set_n
read4_old_n   spare_3_4_inv0     95.74 82.48              eco_read4_old_n
read4_new     spare_4_4_oai0     123.98 81.94             eco_read4_new
============= ================== ======================== ================

The taps are the stall copy ``u_stall/stall_q[6]`` (QN, net ``u_stall/_06_``), the take (``u_regs/_1039_``), the core reset leaf beside ``core_reset_q`` (``net3820``), the span flag (``u_upscale/_02224_``), the AXI reset leaf ``net4162``, the address bits 2 to 5 behind their port buffers (``net3700``, ``net3877``, ``net923``, ``net3701``), the OR of address bits 11 to 6 (``net1129``) and the three old D nets (``net9013``, ``u_regs/_1341_``, ``u_regs/_1344_``).

The first ECO routed every net whose pins changed anew and let new nets use every layer. Its ``[frozen]`` check found wires changed on every layer from M1 to M7, because the tapped nets lost their wires, some of which ran on M6 and M7. A second try kept the new nets on M5 and below but still routed the tapped nets anew, and moved their M6 and M7 wires. The stage now routes anew only the nets that lost a pin (30 of the 40 whose pins changed), keeps the wires of nets that only gained one, and routes new nets on M5 and below. The router then joins three tapped nets on M6 and one through V6 to M7, where their wires lie. The detailed route closed in three passes (6, 1 and 0 violations).

[frozen] against release 1.1's DEF, from signoff-7:

========================== ==========
Figure                     Value
========================== ==========
cells_added                0
cells_removed              0
cells_resized              0
cells_moved                0
nets_rerouted              41
base_layers, placement,    pass
ports, pins, pin_order,
outline, clock_tree
layers V7, M8, V8, M9      unchanged
========================== ==========

A scratch configuration that lists every layer as held shows what changed: M1 and V1 37 changes, M2 41, V2 and M3 38, V3 and M4 25, V4 and M5 15, V5 and M6 3 (``net1129``, ``net4162``, ``net923``), V6 and M7 1 (``net4162``). The ECO therefore renews M1 to M7 and V1 to V6.

Timing
------

The flow's paths report (``make flow-metal-paths``), one corner a session, with the functional SDC and ``constraints/sru_crossing.sdc``, before (release 1.1) and after:

======================================= ====== ============ ============
Paths                                   Corner Before (ps)  After (ps)
======================================= ====== ============ ============
through stall copy 6, setup             SS     +373.4       +344.2
through stall copy 6, hold              FF     +23.0        +29.8
clk to axi_clk, setup                   SS     +492.1       +446.1
clk to axi_clk, hold (25 ps included)   FF     +19.6        +19.0
axi_clk to clk, setup                   SS     +302.3       +288.4
axi_clk to clk, hold (25 ps included)   FF     +22.2        +22.1
span flag to STALLED, setup             SS                  +598.4
STALLED to read_data_q[4], setup        SS                  +608.6
STALLED to read_data_q[4], hold         FF                  +19.0
araddr to read_data_q[4], setup         SS                  +242.7
======================================= ====== ============ ============

The stall copy's setup slack falls by 29 ps because its flip-flop now also drives the OAI22 through about 10 um of wire. The stall decode and the other six copies are untouched. The new path from STALLED into the AXI read data is the worst crossing from ``clk`` to ``axi_clk`` at FF, 19.0 ps beyond the 25 ps allowance, so it needs no hold buffer.

Sign-off (signoff-7) times every mode and corner with the 25 ps on the crossings: setup +38.4 ps (SS), hold +18.2 ps (SS) and +7.4 ps (FF), as release 1.1. Its worst hold path captured by ``axi_clk`` at FF, crossings included, is +11.0 ps (``restart_position_q[23]`` to ``read_data_q[21]``), and by ``clk`` +7.4 ps. The worst setup path into the read data at SS is now ``s_axi_araddr[6]`` to ``read_data_q[4]``, +260.8 ps, through the new decode. These figures rest on typical-only SRAM views where a path touches an SRAM.

Result
------

signoff-7 gives SIGNOFF PASS for ``sru_eco`` (29 passed), with ``frozen`` judged, DRC 0 (26,242 markers of the 11 rules that stock blocks break, not judged), LVS clean, IR drop 1.15% (estimate), power 57.3 mW (estimate), mutants 27 of 30 and 20 of 20 with no new survivor, and ``equiv`` proving the ECO's netlist equal to the synthesized patched RTL. The record rows of ``sru_eco`` in runs/signoff.csv come from this run, the first of the configuration.

Not run here: a dynamic drop analysis, as for release 1.1.
