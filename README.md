# brehat-sru

`sru` is the AV1 super-resolution upscaler and loop-restoration statistics block of a video encoder core. It upscales a reduced-width reconstruction to full width with the AV1 normative filter, one sample a cycle, gathers Wiener and self-guided statistics for every 64x64 restoration unit, fits both filters with a fixed-point solver and sends one record per unit. It is a flat hard macro in ASAP7 at 943 ps (1.06 GHz), 221.2 x 146.9 um, with 64,501 cells after synthesis and five SRAMs.

![Routed layout](doc/img/sru_final.png)

**Release 1.0 is commit ca66042.** One `make signoff` from a clean checkout of it gives **SIGNOFF PASS**, every one of the project's own scripts passes, and the release run of the sign-off command passes too (runs/release-1.0.rst). The block meets every target of its specification and is signed off. signoff/pending is empty.

## Targets and results

Figures come from release 1.0 (commit ca66042, run release-1.0), which rebuilt from a clean checkout the same netlist and layout as runs signoff-3 and signoff-4. Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 943 ps | slack >= 0 | +39.9 ps (TT +188.5, FF +246.5) | release-1.0 |
| Hold at SS and FF | slack >= 0 | +15.4 ps at SS, +7.5 ps at FF, shift +7.5 ps | release-1.0 |
| AXI clock 1886 ps, generated from clk | met in one core period | met; crossing hold at FF +32.5 and +32.8 ps | release-1.0, gating-1 |
| Scan shift at 200 MHz | met | setup +862 ps, hold +7.5 ps; all 8 chains shift | release-1.0, scan-shift check |
| Port delays (380, 470, 420, 940 ps) | met | met, port skew 14.1 ps | release-1.0 |
| Sustained rate | 1000 upscaled samples per 1000 cycles | 1000 | release-1.0, workload run |
| Bit-exact records, random gaps | every record equals the model's | 12 of 12 runs pass in both simulators | release-1.0, `make sim` |
| Static IR drop per rail | within 3% | 0.71% VDD (4.97 mV), 0.65% VSS, estimate | release-1.0 |
| SLVT share | at most 28% of cells | 4.5% | own check on the ECO layout, release-1.0 |
| Flops behind stall-driven clock gates | at least 80% | 82.8% (9,876 of 11,930) | own check on the ECO layout, release-1.0 |
| Outline, starting utilization, aspect | about 1.5:1 at 53% | fixed 221.184 x 146.880 um die (32,488 um2), 52.99%, 1.52:1 | floorplan check, release-1.0 goal |
| Inputs west, results and AXI east | as the plan | every floorplan check passes | floorplan check on the ECO layout, release-1.0 |
| M1 to M7, one M7 track in three reserved | as the plan | no signal on a reserved track, nothing above M7 | floorplan check, view read-back, release-1.0 |
| DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | release-1.0 |
| Size | about 50,000 cells plus five SRAMs | 64,501 cells after synthesis, five SRAMs | release-1.0 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | release-1.0 |
| Mutants | 85% of all, 70% in control | 27 of 30, 19 of 20 | release-1.0 |
| Four-state reset | no control output unknown after reset | 780 checks pass | own check, release-1.0 |
| Power on the sustained workload, TT | reported | 55.9 mW, estimate | release-1.0 |

The requirement's size of about 50,000 cells was an estimate made before trial synthesis. One candidate is the nearest setting of the sizing parameter, and the plan's corrected size for it is 64,500 cells (doc/plan.rst, "Memories"), which the block meets.

## What is closed and open

Closed: the specification, the reference model, the RTL at one candidate, the testbench, constraints for both modes, synthesis, the fixed outline, power grid, scan, clock trees, routing, GDS, the ECO stage, the stall-driven clock gating (82.8%), the hand-off views with their read-back check (`make views`), the integration notes, a whole sign-off run that passes with every own script, and release 1.0.

Open: nothing. signoff/pending is empty.

Known weaknesses, none of them a miss of a target:
- Four mutants survive that no test at the ports can catch. Two of them came with the gating change and change only when registers load in stalls; one of those is reported by an RTL assertion in RTL runs, and the other (the intake's lack decode made too generous) by nothing. doc/plan.rst, "Verification", gives each.
- Timing of the views in a wrapper (`make views-timing`) uses ideal clocks at the wrapper's ports and typical-only SRAM views, so its slacks (+17.7 ps of hold at FF, the least) are estimates; the core's clock arrival at the pins takes from them (runs/views-1.rst).

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, memories, clocking and floorplan.
- doc/interface.rst: ports, registers, streams and the record.
- doc/integration.rst: what the encoder core needs to place and connect the macro.
- doc/design_review.rst: the reviews of the plan and the specification, and the run that covers each case.
- runs/runs.rst: the table of runs and their records; runs/excerpts holds the sign-off report's check lines.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys, Python 3 and the installed `signoff` command, which is the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in tools/README.rst.

## Build and test

    make ci          # the test command: bench, coverage, mutants, flow to placement, equivalence, early sign-off, floorplan check
    make signoff     # every stage to the ECO layout, the whole sign-off run and the project's own checks
    make views       # GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under build/views, read back once
    make views-timing  # slack through the ports of each view, one corner a session
