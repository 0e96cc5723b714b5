# brehat-sru

`sru` is the AV1 super-resolution upscaler and loop-restoration statistics block of a video encoder core. It upscales a reduced-width reconstruction to full width with the AV1 normative filter, one sample a cycle, gathers Wiener and self-guided statistics for every 64x64 restoration unit, fits both filters with a fixed-point solver and sends one record per unit. It is a flat hard macro in ASAP7 at 833 ps (1.2 GHz), and the same layout is the 1.06 GHz grade at 943 ps. It measures 221.2 x 146.9 um, with about 65,000 cells after synthesis and five SRAMs, carries 62 groups of spare cells for metal-only ECOs and 145 pF of decap, and takes 1,186 nJ for its sustained workload at TT at 833 ps (54.97 mW) and 1,224 nJ at 943 ps (50.10 mW).

![Routed layout of release 3.0](doc/img/sru_final.png)

**Release 3.0 is commit 8f48352.** It is a new layout of release 2.0's function, closed at 833 ps at SS with `axi_clk` at 1666 ps, with the same outline, pins, pin order and supply straps: its LEF abstract equals release 2.0's byte for byte. No pipeline stage was added. The flow repairs to 833 ps by threshold voltage and size from a netlist synthesized for 943 ps, which keeps the floorplan's starting utilization (runs/speed-1.rst, speed-2.rst). The lookahead clock gates of the upscaler take the stall at their enables again, which restores their count in the gating share. One `make signoff` from a clean checkout of commit 8f48352 rebuilds the layout and gives **SIGNOFF PASS** with every own script passing. `make views` builds and reads back its views, and the release run of the sign-off command passes (runs/release-3.0.rst). The block meets every target of its specification and the release's period and energy goals, and is signed off at 833 ps. At 943 ps its timing run and power run pass on the same build, which is what the 1.06 GHz grade rests on. signoff/pending is empty. The test command (`.ci/run`, which calls `make ci`) passes from a clean clone of commit 8f48352 with an empty HOME in 6 min 58 s. The records and this README were written after that commit; the figures are those of its release run.

Earlier releases stay buildable from their commits with the installed tools. Their sign-off stands in their own run records, made against the testbench of their time:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | ca66042 | `make signoff` | runs/release-1.0.rst |
| 1.1 | 2dda9fc | `make signoff` | runs/release-1.1.rst |
| 1.2 | 79cc5db | `make signoff` (release 1.1's layout and the metal-only ECO of it) | runs/release-1.2.rst |
| 2.0 | c79e3ae | `make signoff` (943 ps) | runs/release-2.0.rst |

## Targets and results

Figures come from release 3.0 (run release-3.0, a clean checkout of commit 8f48352 with an empty build folder) unless a run is named. The 943 ps figures come from a timing run and a power run of their own on the same build. Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 833 ps (release 3.0) | slack >= 0 | +30.1 ps (TT +116.9, FF +160.0) | release-3.0 |
| Setup at SS, 943 ps (1.06 GHz grade) | slack >= 0 | +140.1 ps (TT +226.9, FF +270.0) | release-3.0, timing run at 943 ps |
| Hold at SS and FF | slack >= 0 | +13.3 ps at SS, +5.7 ps at FF, shift the same, at both periods | release-3.0 |
| AXI clock 1666 ps (1886 ps in the 1.06 GHz grade), generated from clk | met in one core period | met, with the 25 ps of pin skew allowed added on every crossing in the functional constraints | release-3.0 |
| Scan shift at 200 MHz | met | setup +763.7 ps, hold +5.7 ps; all 8 chains shift | release-3.0, scan-shift check |
| Port delays (380, 470, 420, 940 ps) | met | met at 833 and 943 ps | release-3.0 |
| Sustained rate | 1000 upscaled samples per 1000 cycles | 1000 | release-3.0, workload run |
| Bit-exact records, random gaps | every record equals the model's | 12 of 12 runs pass, on the RTL and on both netlists | release-3.0 |
| Static IR drop per rail | within 3% | 0.84% VDD (5.9 mV), 0.86% VSS (6.0 mV), estimate | release-3.0 |
| SLVT share | at most 28% of cells | 7.41% (no spare cell is SLVT) | own check, release-3.0 |
| Flops behind stall-driven clock gates | at least 80% | 80.51% (9,705 of 12,055; the 124 spare flops count as not stall-driven) | own check, release-3.0 |
| Outline, starting utilization, aspect | about 1.5:1 at 53% | fixed 221.184 x 146.880 um die (32,488 um2), 53.1%, 1.52:1 | floorplan check, release-3.0 |
| Inputs west, results and AXI east | as the plan | every floorplan check passes; pins are release 2.0's | floorplan check, release-3.0 |
| M1 to M7, one M7 track in three reserved | as the plan | no signal on a reserved track, nothing above M7; the core's M8 reaches every M7 supply pin | floorplan check, view read-back |
| DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | release-3.0 |
| Size | about 50,000 cells plus five SRAMs | 64,973 cells after synthesis, five SRAMs | release-3.0 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | release-3.0 |
| Mutants | 85% of all, 70% in control | 27 of 30, 20 of 20 | release-3.0 |
| Four-state reset | no control output unknown after reset | passes | own check, release-3.0 |
| Period (release 3.0's goal) | at most 833 ps | 833 ps | release-3.0 |
| Energy on the sustained workload, TT (release 3.0's goal) | at most 1,300 nJ | 1,186 nJ at 833 ps (54.97 mW), 1,224 nJ at 943 ps (50.10 mW), estimate | release-3.0 |

The requirement's size of about 50,000 cells was an estimate made before trial synthesis. One candidate is the nearest setting of the sizing parameter, and the plan's corrected size for it is about 64,500 cells (doc/plan.rst, "Memories"), which the block meets.

## What is closed and open

Closed: the specification, the reference model, the RTL at one candidate, the testbench, constraints for both modes, synthesis, the fixed outline and pins, power grid, scan, clock trees, routing, GDS, the ECO stage, the stall-driven clock gating, spare cells, decap, the hand-off views with their read-back check and the core grid's reach (`make views`), the integration notes, releases 1.0 to 2.0, and release 3.0 with its path analysis (runs/speed-1.rst), the attempt that closed it (runs/speed-2.rst), its unit-by-unit equivalence with release 2.0 (`make equiv-release`) and the review of the change (doc/design_review.rst, T1 to T6).

Open: nothing. signoff/pending is empty.

Known weaknesses, none of them a miss of a target:
- Three mutants survive that no test at the ports can catch; one of them is reported by an RTL assertion in RTL runs (doc/plan.rst, "Verification").
- With the SRAM clocks gated, the repeated read after a stall returns a word that the macro already shows, so no test sees it; a mutant there would survive. None was drawn (doc/plan.rst, "Verification").
- The stall-driven gating share is 80.51%, 61 flops above the target. Gates on a handshake, whose enables reach the stall only through the intake's take, count or not by how synthesis and repair build the intake (runs/speed-1.rst, "Gating share"; runs/speed-2.rst), so a later netlist may move the share by up to about a point without a change to the gating.
- The worst hold at FF is +5.7 ps, at a scan input of the window-row capture.
- The equivalence with release 2.0 is proved unit by unit with the upscaler's two stall inputs on one wire; that the top keeps them equal rests on the RTL of the stall unit, where both are bits of one register, and on the bench. A proof of the whole design at once gave no verdict.
- Timing of the views in a wrapper (`make views-timing`) uses ideal clocks at the wrapper's ports and typical-only SRAM views, so its slacks are estimates.
- The decap that the free area holds (145 pF) is far below what the clock edge's burst would need on local charge alone (about 1.1 nF); the droop then rests on the encoder core's grid, about 30 mV at 833 ps by the plan's estimate. No dynamic drop analysis was run (doc/plan.rst, "Decoupling capacitance").
- STALLED counts holds only between a column's first and last upscaled sample, not while the buffers fill after the take (doc/interface.rst, "STATUS fields"); a column that waits at its start still reads 0.
- A spare flip-flop that an ECO uses is clocked one gate later than its neighbours, about 33 ps at SS, which that ECO must time.
- A whole sign-off run of the 943 ps grade cannot pass, because the constraint check and the period goal hold the clock to 833 ps; the grade rests on its timing and power runs (doc/design_review.rst, T1).

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, memories, clocking and floorplan.
- doc/interface.rst: ports, registers, streams and the record.
- doc/integration.rst: what the encoder core needs to place and connect the macro.
- doc/design_review.rst: the reviews of the plan, the specification and the clocking changes, and the run that covers each case.
- runs/runs.rst: the table of runs and their records; runs/excerpts holds the sign-off report's check lines.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts and the kit's transistor models and cell netlists, OpenROAD, Verilator, Yosys, ngspice (for `make decap-capacitance`), Python 3 and the installed `signoff` command, which is the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in tools/README.rst.

## Build and test

    make ci          # the test command, for sru and then sru_dual: bench, coverage, mutants, flow to placement,
                     # equivalence, early sign-off, floorplan check
    make signoff     # each level in turn: the layout to GDS, its whole sign-off run and the own checks
    make LEVEL=sru_dual flow-eco
                     # one level's targets: LEVEL is sru (the default) or sru_dual, and picks the level's design
                     # file, flow configuration (flow/LEVEL/config.mk), signoff/LEVEL.toml and build/LEVEL
    make flow-paths  # setup paths of a saved stage by class (PATHS_STAGE, PATHS_SDC, PATHS_SLACK)
    signoff run signoff/sru.toml --only slack -D period_ps=943 --out build/so-943-slack
                     # the 1.06 GHz grade's timing; its power: --only power -D period_ps=943
                     # -D workload_period=+period_ns=0.943 --out build/so-943-power
    make views       # sru's GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under build/sru/views,
                     # read back once
    make views-digest  # SHA-256 of each view, the GDS also without its dates
    make views-timing  # slack through the ports of each view, one corner a session
    make equiv-release # release 3.0's RTL against release 2.0's, unit by unit
    make decap-capacitance  # the decap cells' capacitance at TT, simulated from the kit's netlists
    python3 scripts/power_breakdown.py build/sru/signoff-full --netlist build/sru/signoff-full/layout/final.v
                     # power by group, unit, SRAM, gate and register bank, from a sign-off run
