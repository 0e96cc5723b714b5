# brehat-sru

`sru` is the AV1 super-resolution upscaler and loop-restoration statistics block of a video encoder core. It upscales a reduced-width reconstruction to full width with the AV1 normative filter, one sample a cycle, gathers Wiener and self-guided statistics for every 64x64 restoration unit, fits both filters with a fixed-point solver and sends one record per unit. It is a flat hard macro in ASAP7 at 943 ps (1.06 GHz), 221.2 x 146.9 um, with about 64,300 cells after synthesis and five SRAMs. It carries 62 groups of spare cells for metal-only ECOs and 144 pF of decap.

![Routed layout of release 1.2](doc/img/sru_final.png)

**Release 1.2 is commit 79cc5db.** It adds STATUS bit 4, STALLED, and reads ID as 0x5352_0002, as a metal-only ECO of release 1.1's layout on 20 spare cells: no cell was added, removed, moved or resized, and only M1 to M7 and V1 to V6 change (doc/plan.rst, "Metal-only ECO"). One `make signoff` from a clean checkout rebuilds release 1.1's layout, applies the ECO, and gives **SIGNOFF PASS** for both configurations, `sru` (release 1.1's layout) and `sru_eco` (release 1.2, with `frozen` judged against release 1.1). Every one of the project's own scripts passes on both layouts, `make views` builds and reads back release 1.2's views, and the release run of the sign-off command passes on `sru_eco` (runs/release-1.2.rst). The block meets every target of its specification and is signed off. signoff/pending is empty. Earlier releases are 1.1 (commit 2dda9fc, runs/release-1.1.rst) and 1.0 (commit ca66042, runs/release-1.0.rst). The test command (`.ci/run`, which calls `make ci`) passes from a clean clone of commit 79cc5db with an empty HOME in 7 min 24 s.

## Targets and results

Figures come from release 1.2 (run release-1.2, a clean checkout with an empty build folder) unless a run is named. Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 943 ps | slack >= 0 | +38.4 ps (TT +166.8, FF +225.0) | release-1.2 |
| Hold at SS and FF | slack >= 0 | +18.2 ps at SS, +7.4 ps at FF, shift +7.4 ps | release-1.2 |
| AXI clock 1886 ps, generated from clk | met in one core period | met, timed with the 25 ps of pin skew allowed added on every crossing; worst hold captured by axi_clk at FF +11.0 ps | release-1.2, eco-1 |
| Scan shift at 200 MHz | met | setup +862 ps, hold +7.4 ps; all 8 chains shift | release-1.2, scan-shift check |
| Port delays (380, 470, 420, 940 ps) | met | met | release-1.2 |
| Sustained rate | 1000 upscaled samples per 1000 cycles | 1000 | release-1.2, workload run |
| Bit-exact records, random gaps | every record equals the model's | 12 of 12 runs pass in both simulators, on the RTL and on the ECO netlist | release-1.2 |
| Static IR drop per rail | within 3% | 1.15% VDD (8.0 mV), 0.92% VSS, estimate | release-1.2 |
| SLVT share | at most 28% of cells | 4.0% (no spare cell is SLVT) | own check, release-1.2 |
| Flops behind stall-driven clock gates | at least 80% | 81.9% (9,876 of 12,054; the STALLED flop and the 123 unused spare flops counted as ungated) | own check, release-1.2 |
| Outline, starting utilization, aspect | about 1.5:1 at 53% | fixed 221.184 x 146.880 um die (32,488 um2), 52.99%, 1.52:1 | floorplan check, release-1.2 goal |
| Inputs west, results and AXI east | as the plan | every floorplan check passes | floorplan check, release-1.2 |
| M1 to M7, one M7 track in three reserved | as the plan | no signal on a reserved track, nothing above M7; the core's M8 reaches every M7 supply pin | floorplan check, view read-back, release-1.2 |
| DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | release-1.2 |
| Size | about 50,000 cells plus five SRAMs | 64,269 cells after synthesis (65,875 for the patched RTL, synthesized only for equivalence), five SRAMs | release-1.2 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | release-1.2 |
| Mutants | 85% of all, 70% in control | 27 of 30, 20 of 20 | release-1.2 |
| Four-state reset | no control output unknown after reset | passes on both RTLs | own check, release-1.2 |
| Power on the sustained workload, TT | reported | 57.3 mW, estimate | release-1.2 |

The requirement's size of about 50,000 cells was an estimate made before trial synthesis. One candidate is the nearest setting of the sizing parameter, and the plan's corrected size for it is about 64,500 cells (doc/plan.rst, "Memories"), which the block meets.

## What is closed and open

Closed: the specification, the reference model, the RTL at one candidate, the testbench, constraints for both modes, synthesis, the fixed outline, power grid, scan, clock trees, routing, GDS, the ECO stage, the stall-driven clock gating, spare cells, decap, the hand-off views with their read-back check and the core grid's reach (`make views`), the integration notes, release 1.0, release 1.1, and release 1.2 with its metal-only ECO, its sign-off configuration with the crossing allowance, the bench's fixed draw order and the specified `rec_ready` behaviour in stalls.

Open: nothing. signoff/pending is empty.

Known weaknesses, none of them a miss of a target:
- Three mutants survive that no test at the ports can catch; one of them is reported by an RTL assertion in RTL runs (doc/plan.rst, "Verification").
- Timing of the views in a wrapper (`make views-timing`) uses ideal clocks at the wrapper's ports and typical-only SRAM views, so its slacks are estimates.
- The decap that the free area holds (144 pF) is far below what the clock edge's burst would need on local charge alone (about 1.2 nF); the droop then rests on the encoder core's grid. No dynamic drop analysis was run (doc/plan.rst, "Decoupling capacitance").
- The STALLED flip-flop of release 1.2 is off the scan chains, because a metal-only ECO leaves the chains as they are, so scan does not test it.
- STALLED counts holds only between a column's first and last upscaled sample, not while the buffers fill after the take (doc/interface.rst, "STATUS fields"); a column that waits at its start still reads 0.

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, memories, clocking and floorplan.
- doc/interface.rst: ports, registers, streams and the record.
- doc/integration.rst: what the encoder core needs to place and connect the macro.
- doc/design_review.rst: the reviews of the plan and the specification, and the run that covers each case.
- runs/runs.rst: the table of runs and their records; runs/excerpts holds the sign-off report's check lines.

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts and the kit's transistor models and cell netlists, OpenROAD, Verilator, Yosys, ngspice (for `make decap-capacitance`), Python 3 and the installed `signoff` command, which is the project's sign-off. The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are listed in tools/README.rst.

## Build and test

    make ci          # the test command: bench, coverage, mutants, flow to placement, equivalence, early sign-off,
                     # floorplan check, and release 1.2's bench on its patched RTL
    make signoff     # release 1.1's layout, release 1.2's metal-only ECO of it, both sign-off runs and the own checks
    make flow-metal  # release 1.2's metal-only ECO alone, on release 1.1's routed database
    make views       # release 1.2's GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under build/views,
                     # read back once (VIEW_LAYOUT=eco for release 1.1's)
    make views-digest  # SHA-256 of each view, the GDS also without its dates
    make views-timing  # slack through the ports of each view, one corner a session
    make decap-capacitance  # the decap cells' capacitance at TT, simulated from the kit's netlists
