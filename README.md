# brehat-sru

`sru` is the AV1 super-resolution upscaler and loop-restoration statistics block of a video encoder core. It upscales a reduced-width reconstruction to full width with the AV1 normative filter, one sample a cycle, gathers Wiener and self-guided statistics for every 64x64 restoration unit, fits both filters with a fixed-point solver and sends one record per unit. It is a flat hard macro in ASAP7 at 943 ps (1.06 GHz), 221.2 x 146.9 um, with about 65,600 cells after synthesis and five SRAMs. It carries 62 groups of spare cells for metal-only ECOs and 144 pF of decap, and draws 51.0 mW on its sustained workload at TT.

![Routed layout of release 2.0](doc/img/sru_final.png)

**Release 2.0 is commit c79e3ae.** It is a new layout of release 1.2's function that draws 51.0 mW on the sustained workload at TT, against 57.3 mW for release 1.2 and a target of 54.0 mW, with the same outline, pins, pin order and supply straps: its LEF abstract equals release 1.2's byte for byte. Each SRAM's clock is gated by the macro's own chip enable, and each spare group's flip-flops sit behind a gate of the group that stays closed until an ECO opens it (doc/plan.rst, "Power on the workload"). Release 1.2's STALLED register is now part of the RTL and on a scan chain. One `make signoff` from a clean checkout of commit c79e3ae rebuilds the layout and gives **SIGNOFF PASS** with every own script passing, `make views` builds and reads back its views, and the release run of the sign-off command passes (runs/release-2.0.rst). The block meets every target of its specification and the release's power target, and is signed off. signoff/pending is empty. The test command (`.ci/run`, which calls `make ci`) passes from a clean clone of commit c79e3ae with an empty HOME in 6 min 52 s.

Earlier releases stay buildable from their commits with the installed tools. Their sign-off stands in their own run records, made against the testbench of their time:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | ca66042 | `make signoff` | runs/release-1.0.rst |
| 1.1 | 2dda9fc | `make signoff` | runs/release-1.1.rst |
| 1.2 | 79cc5db | `make signoff` (release 1.1's layout and the metal-only ECO of it) | runs/release-1.2.rst |

## Targets and results

Figures come from release 2.0 (run release-2.0, a clean checkout of commit c79e3ae with an empty build folder) unless a run is named. Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 943 ps | slack >= 0 | +34.7 ps (TT +174.4, FF +232.9) | release-2.0 |
| Hold at SS and FF | slack >= 0 | +17.5 ps at SS, +3.5 ps at FF, shift the same | release-2.0 |
| AXI clock 1886 ps, generated from clk | met in one core period | met, with the 25 ps of pin skew allowed added on every crossing in the functional constraints | release-2.0 |
| Scan shift at 200 MHz | met | setup +860 ps, hold +3.5 ps; all 8 chains shift | release-2.0, scan-shift check |
| Port delays (380, 470, 420, 940 ps) | met | met | release-2.0 |
| Sustained rate | 1000 upscaled samples per 1000 cycles | 1000 | release-2.0, workload run |
| Bit-exact records, random gaps | every record equals the model's | 12 of 12 runs pass, on the RTL and on both netlists | release-2.0 |
| Static IR drop per rail | within 3% | 0.72% VDD (5.0 mV), 0.70% VSS, estimate | release-2.0 |
| SLVT share | at most 28% of cells | 4.0% (no spare cell is SLVT) | own check, release-2.0 |
| Flops behind stall-driven clock gates | at least 80% | 80.7% (9,726 of 12,055; the 124 spare flops count as not stall-driven) | own check, release-2.0 |
| Outline, starting utilization, aspect | about 1.5:1 at 53% | fixed 221.184 x 146.880 um die (32,488 um2), 53.3%, 1.52:1 | floorplan check, release-2.0 goal |
| Inputs west, results and AXI east | as the plan | every floorplan check passes; pins are release 1.2's | floorplan check, release-2.0 |
| M1 to M7, one M7 track in three reserved | as the plan | no signal on a reserved track, nothing above M7; the core's M8 reaches every M7 supply pin | floorplan check, view read-back |
| DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | release-2.0 |
| Size | about 50,000 cells plus five SRAMs | 65,632 cells after synthesis, five SRAMs | release-2.0 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | release-2.0 |
| Mutants | 85% of all, 70% in control | 27 of 30, 20 of 20 | release-2.0 |
| Four-state reset | no control output unknown after reset | passes | own check, release-2.0 |
| Power on the sustained workload, TT (release 2.0's target) | at most 54.0 mW | 51.0 mW (1,247 nJ a workload), estimate | release-2.0 |

The requirement's size of about 50,000 cells was an estimate made before trial synthesis. One candidate is the nearest setting of the sizing parameter, and the plan's corrected size for it is about 64,500 cells (doc/plan.rst, "Memories"), which the block meets.

## What is closed and open

Closed: the specification, the reference model, the RTL at one candidate, the testbench, constraints for both modes, synthesis, the fixed outline and pins, power grid, scan, clock trees, routing, GDS, the ECO stage, the stall-driven clock gating, spare cells, decap, the hand-off views with their read-back check and the core grid's reach (`make views`), the integration notes, releases 1.0 to 1.2, and release 2.0, its power recovery with its analysis (runs/power-1.rst to power-3.rst) and the review of its clocking change (doc/design_review.rst, P1 to P9).

Open: nothing. signoff/pending is empty.

Known weaknesses, none of them a miss of a target:
- Three mutants survive that no test at the ports can catch; one of them is reported by an RTL assertion in RTL runs (doc/plan.rst, "Verification").
- With the SRAM clocks gated, the repeated read after a stall returns a word that the macro already shows, so no test sees it; a mutant there would survive. None was drawn (doc/plan.rst, "Verification").
- The equivalence tool, run between release 1.2's RTL and release 2.0's netlist, finds the five gated SRAM clock pins and leaves every other compare point undecided; the rest rests on the sign-off equivalence of release 2.0, the RTL diff and the bench (doc/plan.rst, "Verification").
- The worst hold at FF is +3.5 ps, at an input of `u_unit_sums`, against +7.4 ps in release 1.2.
- Timing of the views in a wrapper (`make views-timing`) uses ideal clocks at the wrapper's ports and typical-only SRAM views, so its slacks are estimates.
- The decap that the free area holds (144 pF) is far below what the clock edge's burst would need on local charge alone (about 1.1 nF); the droop then rests on the encoder core's grid. No dynamic drop analysis was run (doc/plan.rst, "Decoupling capacitance").
- STALLED counts holds only between a column's first and last upscaled sample, not while the buffers fill after the take (doc/interface.rst, "STATUS fields"); a column that waits at its start still reads 0.
- A spare flip-flop that an ECO uses is clocked one gate later than its neighbours, about 33 ps at SS, which that ECO must time.
- The stall-driven gating share fell from 81.9% to 80.7% because the check finds no stall within four logic levels of three gates' enables in the new synthesis, whose RTL is unchanged; the cause in the netlist was not traced (runs/power-2.rst).

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, memories, clocking and floorplan.
- doc/interface.rst: ports, registers, streams and the record.
- doc/integration.rst: what the encoder core needs to place and connect the macro.
- doc/design_review.rst: the reviews of the plan, the specification and the clocking changes, and the run that covers each case.
- runs/runs.rst: the table of runs and their records; runs/excerpts holds the sign-off report's check lines.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts and the kit's transistor models and cell netlists, OpenROAD, Verilator, Yosys, ngspice (for `make decap-capacitance`), Python 3 and the installed `signoff` command, which is the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in tools/README.rst.

## Build and test

    make ci          # the test command: bench, coverage, mutants, flow to placement, equivalence, early sign-off,
                     # floorplan check
    make signoff     # the layout to GDS, the whole sign-off run and the own checks
    make views       # GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under build/views, read back once
    make views-digest  # SHA-256 of each view, the GDS also without its dates
    make views-timing  # slack through the ports of each view, one corner a session
    make equiv-release # release 2.0's netlist against release 1.2's RTL
    make decap-capacitance  # the decap cells' capacitance at TT, simulated from the kit's netlists
    python3 scripts/power_breakdown.py build/signoff-full --netlist build/signoff-full/layout/final.v
                     # power by group, unit, SRAM, gate and register bank, from a sign-off run
