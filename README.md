# brehat-sru

`sru` is the AV1 super-resolution upscaler and loop-restoration statistics block of a video encoder core. It upscales a reduced-width reconstruction to full width with the AV1 normative filter, one sample a cycle, gathers Wiener and self-guided statistics for every 64x64 restoration unit, fits both filters with a fixed-point solver and sends one record per unit. It is a flat hard macro in ASAP7 at 943 ps (1.06 GHz), 221.2 x 146.9 um, with 64,269 cells after synthesis and five SRAMs. It carries 62 groups of spare cells for metal-only ECOs and 144 pF of decap.

![Routed layout](doc/img/sru_final.png)

**Release 1.1 is commit 2dda9fc.** One `make signoff` from a clean checkout of it gives **SIGNOFF PASS**, every one of the project's own scripts passes, `make views` builds and reads back every view, and the release run of the sign-off command passes too (runs/release-1.1.rst). The block meets every target of its specification and is signed off. signoff/pending is empty. The earlier release, 1.0, is commit ca66042 (runs/release-1.0.rst). The test command (`.ci/run`, which calls `make ci`) passes from a clean clone of commit aeec75a with an empty HOME in 6 min 32 s.

## Targets and results

Figures come from release 1.1 (commit 2dda9fc, run release-1.1), rebuilt from a clean checkout with an empty build folder. Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 943 ps | slack >= 0 | +38.4 ps (TT +165.8, FF +224.7) | release-1.1 |
| Hold at SS and FF | slack >= 0 | +18.2 ps at SS, +7.4 ps at FF, shift +7.4 ps | release-1.1 |
| AXI clock 1886 ps, generated from clk | met in one core period | met; crossing hold at FF +26.6 and +25.3 ps | release-1.1, crossing-1 |
| Scan shift at 200 MHz | met | setup +862 ps, hold +7.4 ps; all 8 chains shift | release-1.1, scan-shift check |
| Port delays (380, 470, 420, 940 ps) | met | met, port skew 9.5 ps | release-1.1 |
| Sustained rate | 1000 upscaled samples per 1000 cycles | 1000 | release-1.1, workload run |
| Bit-exact records, random gaps | every record equals the model's | 12 of 12 runs pass in both simulators | release-1.1, `make sim` (window-1) |
| Static IR drop per rail | within 3% | 1.15% VDD (8.0 mV), 0.92% VSS, estimate | release-1.1 |
| SLVT share | at most 28% of cells | 4.0% (no spare cell is SLVT) | own check on the ECO layout, release-1.1 |
| Flops behind stall-driven clock gates | at least 80% | 81.9% (9,876 of 12,054, the 124 spare flops counted as ungated) | own check on the ECO layout, release-1.1 |
| Outline, starting utilization, aspect | about 1.5:1 at 53% | fixed 221.184 x 146.880 um die (32,488 um2), 52.99%, 1.52:1 | floorplan check, release-1.1 goal |
| Inputs west, results and AXI east | as the plan | every floorplan check passes | floorplan check on the ECO layout, release-1.1 |
| M1 to M7, one M7 track in three reserved | as the plan | no signal on a reserved track, nothing above M7; the core's M8 reaches every M7 supply pin (273 to 277 V7 cuts a pin) | floorplan check, view read-back, release-1.1 |
| DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | release-1.1 |
| Size | about 50,000 cells plus five SRAMs | 64,269 cells after synthesis, five SRAMs | release-1.1 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | release-1.1 |
| Mutants | 85% of all, 70% in control | 27 of 30, 19 of 20 | release-1.1 |
| Four-state reset | no control output unknown after reset | 780 checks pass | own check, release-1.1 |
| Power on the sustained workload, TT | reported | 57.5 mW, estimate | release-1.1 |

The requirement's size of about 50,000 cells was an estimate made before trial synthesis. One candidate is the nearest setting of the sizing parameter, and the plan's corrected size for it is about 64,500 cells (doc/plan.rst, "Memories"), which the block meets.

## What is closed and open

Closed: the specification, the reference model, the RTL at one candidate, the testbench, constraints for both modes, synthesis, the fixed outline, power grid, scan, clock trees, routing, GDS, the ECO stage, the stall-driven clock gating (81.9%), spare cells for metal-only ECOs, decap, the hand-off views with their read-back check and the core grid's reach (`make views`), the integration notes, a whole sign-off run that passes with every own script, release 1.0 and release 1.1.

Open: nothing. signoff/pending is empty.

Known weaknesses, none of them a miss of a target:
- Four mutants survive that no test at the ports can catch. Two of them came with the gating change and change only when registers load in stalls; one of those is reported by an RTL assertion in RTL runs, and the other (the intake's lack decode made too generous) by nothing. doc/plan.rst, "Verification", gives each.
- Timing of the views in a wrapper (`make views-timing`) uses ideal clocks at the wrapper's ports and typical-only SRAM views, so its slacks (+29.6 ps of hold at FF, the least) are estimates; the core's clock arrival at the pins takes from them (runs/release-1.1.rst).
- The decap that the free area holds (144 pF) is far below what the clock edge's burst would need on local charge alone (about 1.2 nF); the droop then rests on the encoder core's grid. No dynamic drop analysis was run (doc/plan.rst, "Decoupling capacitance").
- The crossing paths keep only 0.3 ps beyond the 25 ps of pin skew allowed, from `axi_clk` to `clk` at FF (runs/crossing-1.rst), and the session that measured it is not among the project's scripts.
- The bench's random run draws its columns through arguments whose order of evaluation the language leaves open, so the two simulators run different random columns, each bit-exact with the model (runs/window-1.rst).

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, memories, clocking and floorplan.
- doc/interface.rst: ports, registers, streams and the record.
- doc/integration.rst: what the encoder core needs to place and connect the macro.
- doc/design_review.rst: the reviews of the plan and the specification, and the run that covers each case.
- runs/runs.rst: the table of runs and their records; runs/excerpts holds the sign-off report's check lines.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts and the kit's transistor models and cell netlists, OpenROAD, Verilator, Yosys, ngspice (for `make decap-capacitance`), Python 3 and the installed `signoff` command, which is the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in tools/README.rst.

## Build and test

    make ci          # the test command: bench, coverage, mutants, flow to placement, equivalence, early sign-off, floorplan check
    make signoff     # every stage to the ECO layout, the whole sign-off run and the project's own checks
    make views       # GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under build/views, read back once
    make views-timing  # slack through the ports of each view, one corner a session
    make decap-capacitance  # the decap cells' capacitance at TT, simulated from the kit's netlists
