# brehat-sru

`sru` is the AV1 super-resolution upscaler and loop-restoration statistics block of a video encoder core. It upscales a reduced-width reconstruction to full width with the AV1 normative filter, one sample a cycle, gathers Wiener and self-guided statistics for every 64x64 restoration unit, fits both filters with a fixed-point solver and sends one record per unit. The project builds two flat hard macros in ASAP7 from one RTL:

- `sru`, with one self-guided candidate and five SRAMs: 221.2 x 146.9 um, about 65,000 cells after synthesis, closed at 833 ps (1.2 GHz), and the same layout is the 1.06 GHz grade at 943 ps;
- `sru_dual`, with two self-guided candidates and seven SRAMs, for encoder parts that choose between two parameter sets per frame: 254.0 x 172.8 um, about 86,000 cells after synthesis, at 943 ps (1.06 GHz).

![Routed layout of sru_dual in release 4.3](doc/img/sru_dual_final.png)

**Release 4.3 is commit d6203d5.** It is release 4.2 with a clock structure of `sru_dual` built from its floorplan: an SLVT trunk from the `clk` pin up to the middle line between the macros, one buffer per band, a tap at the centre of each half band's sinks, the stall-driven gates moved to their flip-flops and sized to drive them, and the tree builder used only below the taps (doc/plan.rst, "Derivative sru_dual", "Clock tree"). Release 4.2's tree was the builder's own, all RVT, and clocked the flip-flops 385.1 ps after the pin at SS on average; release 4.3's does so in 268.9 ps, against the release's ceiling of 280 ps, and draws 72.27 mW on the workload against 72.38 (runs/clock-1.rst, runs/clock-2.rst). RTL, benches, both synthesized netlists, the pins and the LEF abstracts are release 4.2's, and `sru`'s layout and every one of its views are byte-equal to release 4.2's, which are release 3.0's. One `make signoff` from a clean checkout of commit d6203d5 rebuilds both layouts and gives **SIGNOFF PASS** for each, with every own script passing and, for `sru_dual`, the four mutant proofs. `make views` builds and reads back the views of both, and the release run of the sign-off command passes on each (runs/release-4.3.rst). Both macros meet every target of the specification, and signoff/pending is empty. The test command (`.ci/run`, which calls `make ci`) passes for both levels from a clean clone of commit d6203d5 with an empty HOME in 29 min 20 s, while the release runs used the machine beside it. The records were written after that commit; the figures are those of its release run.

Earlier releases stay buildable from their commits with the installed tools. Their sign-off stands in their own run records, made against the testbench of their time:

| Release | Commit | Command | Record |
|---|---|---|---|
| 1.0 | ca66042 | `make signoff` | runs/release-1.0.rst |
| 1.1 | 2dda9fc | `make signoff` | runs/release-1.1.rst |
| 1.2 | 79cc5db | `make signoff` (release 1.1's layout and the metal-only ECO of it) | runs/release-1.2.rst |
| 2.0 | c79e3ae | `make signoff` (943 ps) | runs/release-2.0.rst |
| 3.0 | 8f48352 | `make signoff` (`sru` at 833 ps) | runs/release-3.0.rst |
| 4.0 | fcfc643 | `make signoff` (`sru` and `sru_dual`) | runs/release-4.0.rst |
| 4.1 | 92ca851 | `make signoff` (`sru_dual`'s abstract moved six south pins from release 4.0's places) | runs/release-4.1.rst |
| 4.2 | 9f64de1 | `make signoff` (`sru_dual`'s pins back at release 4.0's places, the tree builder's own clock tree) | runs/release-4.2.rst |

## Targets and results

Figures come from release 4.3's runs (run release-4.3, a clean checkout of commit d6203d5 with an empty build folder) unless a run is named. `sru`'s layout is release 3.0's, and its 943 ps figures come from a timing run and a power run of their own on release 3.0's build. Power, IR drop and the SRAM paths rest on typical-only SRAM views and are estimates. The sign-off command checks static drop only, and no dynamic drop analysis was run.

| Target | Specification | `sru` | `sru_dual` |
|---|---|---|---|
| Setup at SS 0.63 V 100 C | slack >= 0 | +30.1 ps at 833 ps (TT +116.9, FF +160.0); +140.1 ps at 943 ps | +34.3 ps at 943 ps (TT +179.2, FF +234.8) |
| Hold at SS and FF | slack >= 0 | +13.3 ps at SS, +5.7 ps at FF | +15.5 ps at SS, +7.1 ps at FF |
| AXI clock, divided by 2 from clk | met in one core period | 1666 ps (1886 ps in the 1.06 GHz grade), with the 25 ps of pin skew on every crossing | 1886 ps, the same |
| Scan shift at 200 MHz | met | setup +763.7 ps, hold +5.7 ps; all 8 chains shift | setup +757.2 ps, hold +7.1 ps; all 8 chains shift |
| Port delays (380, 470, 420, 940 ps) | met | met | met |
| Sustained rate | 1000 upscaled samples per 1000 cycles | 1000 | 1000, and 1000 on narrow strips that reuse slots |
| Bit-exact records, random gaps | every record equals the model's | 12 of 12 runs pass, on the RTL and both netlists, every register range at both ends | the same |
| Solver cycles per unit, luma | at most 480 (plan) | 427 by the schedule count, 397 between first beats | 394 by the schedule count, 351 between first beats |
| Static IR drop per rail, SRAMs at 2.5 mW | within 3% | 0.84% VDD, 0.86% VSS | 0.94% VDD, 0.92% VSS |
| SLVT share | at most 28% of cells | 7.41% | 4.27% |
| Flops behind stall-driven clock gates | at least 80% | 80.51% (9,705 of 12,055) | 81.14% (13,106 of 16,152) |
| Outline, starting utilization, aspect | about 1.5:1 at 53% | 221.184 x 146.880 um, 53.1%, 1.52:1 | 254.016 x 172.800 um, 53.2%, 1.48:1 |
| Inputs west, results and AXI east | as the plan | every floorplan check passes (39) | every floorplan check passes (45), same pin order as `sru`, pins at release 4.0's places |
| M1 to M7, one M7 track in three reserved | as the plan | no signal on a reserved track, nothing above M7; the core's M8 reaches every M7 supply pin | the same |
| DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS clean | the same |
| Size | about 50,000 cells plus five SRAMs; for `sru_dual` the plan's about 85,000 and seven | 64,973 cells after synthesis | 86,199 cells after synthesis |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | 100% lines, 99.7% branches |
| Mutants | 85% of all, 70% in control | 27 of 30, 20 of 20 | 28 of 30 (one set aside by the sign-off rule), 19 of 20; the survivors 18, 24 and 108 and the set-aside 12 proved to change no output |
| Four-state reset | no control output unknown after reset | passes | passes |
| Goals of the sign-off configurations | period 833 ps and 1,300 nJ (`sru`); die area at most 43,894 um2 (`sru_dual`) | 833 ps, 1,186 nJ at 833 ps | 43,894 um2 |
| Clock insertion, mean (range) after the pin, sign-off | at most 280 ps at SS for `sru_dual`'s `clk` (release goal) | `clk` 204.1 (193.3 to 222.7) ps at SS, 125.1 at FF; `axi_clk` 222.6 at SS, 127.1 at FF | `clk` 268.9 (231.9 to 312.0) ps at SS, 173.1 at FF; `axi_clk` 260.5 at SS, 144.6 at FF |
| Power and energy on the workload, TT, 943 ps | | 50.10 mW, 1,224 nJ (54.97 mW, 1,186 nJ at 833 ps) | 72.27 mW, 1,787 nJ (release 4.2: 72.38 mW) |

The requirement's size of about 50,000 cells was an estimate made before trial synthesis. One candidate is the nearest setting of the sizing parameter, and the plan's corrected size for it is about 64,500 cells (doc/plan.rst, "Memories"); with two candidates the plan's size is about 86,500 cells (doc/plan.rst, "Derivative sru_dual").

## What is closed and open

Closed: the specification, the reference model for one and two candidates, the RTL at one and two candidates, both testbenches, constraints for both modes, synthesis, the fixed outlines and pins, power grids, scan, clock trees, routing, GDS, the ECO stage, the stall-driven clock gating, spare cells, decap, the hand-off views with their read-back check and the core grid's reach (`make views`), the integration notes, releases 1.0 to 4.0, release 4.1: the solver's word copy in `sru_dual` and its review (doc/design_review.rst, E8), the solver's worst case derived from the microcode and the port's arbitration (`make solver-budget`, in CI and in each level's sign-off), every register range at both ends on both macros, the solver measured under segment updates, E3 covered by a run, the proofs of `sru_dual`'s survivors 24 and 108 (`make mutant-proofs`, part of `make signoff`), and its record (runs/release-4.1.rst), and release 4.2: `sru_dual`'s pins held at release 4.0's places by a table of that abstract (runs/pins-1.rst), with its record (runs/release-4.2.rst). After release 4.2, `make mutant-proofs` also proves `sru_dual`'s survivor 18, the window's row-2 case match, by k-induction (runs/proof-window-1.rst), and survivor 12, the unit-sum capture's read flag (runs/proof-capture-1.rst). Release 4.3: the cause of release 4.2's long clock tree (runs/clock-1.rst), the clock structure of `sru_dual` with its budget and review (doc/design_review.rst, K1 to K9), its attempts and repeatability (runs/clock-2.rst), and its record (runs/release-4.3.rst). After release 4.3, the interface specification, the plan and the integration notes give the end of PENDING after a take, the end of a reset, slot waits, right-edge rows, the start and drain of a column and AV1's left-edge start as the logic behaves, with RTL, benches and layouts unchanged.

Open: no target of the specification is missed. A core balanced to release 4.2's views of `sru_dual` must take release 4.3's, whose clocks arrive about 115 ps earlier at SS (doc/integration.rst, "Release 4.3"). A layout of the same structure with release 4.1's pin places, in a scratch build, kept the insertion within 4.5 ps but missed the clock slew limit at TT on 72 pins (70.8 ps against 60), so the structure's final slew pass, which works on placement parasitics, does not hold the limit in every layout (runs/clock-2.rst, "Repeatability").

The weaknesses below stay listed.

signoff/pending is empty.

Known weaknesses, none of them a miss of a target:
- The benches draw no row start below 0 samples. Their left-edge strips start at POSITION 0 to 16383, one sample above AV1's -16384 to -1, because the planes that they derive leave out the `-(1 << 14)` of the specification's `srcX`. A scratch copy of both benches with that term passed all 24 runs on the RTL of commit 27b3dc8 and was not kept. Starts below -6 samples are legal, since POSITION has no lower limit, and only they reach the limit of a row's first window base to -4 and the clamp of a negative window offset, and no run draws them (doc/plan.rst, "Derivative sru_dual", "Verification").
- Mutants survive that no test at the ports can catch: three in `sru`, one of them reported by an RTL assertion in RTL runs (doc/plan.rst, "Verification"), and four in `sru_dual`. `make mutant-proofs`, which `make signoff` runs and CI does not, proves that none of the four changes an output: the solver's saturated quotient with a bit inverted (a sequential equivalence check), and by k-induction the early load of an upscaler preload slot, the window's row-2 case match for source 0 and the unit-sum capture's read flag stuck at 1, which the sign-off rule sets aside (doc/plan.rst, "Derivative sru_dual"). The window's proof came after release 4.2 (commit 13beb0d) and passed with the two before it in a whole `make signoff` of both levels from a clean clone of commit e4dc57c, which gave SIGNOFF PASS for both with every own script (runs/proof-window-1.rst). The capture's proof (commit b1a48d7) compares the solver's word in every cycle, so it rests on no reading of the solver's RTL, and it passed with the other three in `make mutant-proofs` from a clean clone in 13 min 50 s, and again in release 4.3's `make signoff` (runs/proof-capture-1.rst, runs/release-4.3.rst).
- With the SRAM clocks gated, the repeated read after a stall returns a word that the macro already shows, so no test sees it. A mutant there would survive. None was drawn in `sru` (doc/plan.rst, "Verification"), and the unit-sum capture's survivor in `sru_dual` hides behind the same property of the macro models.
- `sru`'s stall-driven gating share is 80.51%, 61 flops above the target. Gates on a handshake, whose enables reach the stall only through the intake's take, count or not by how synthesis and repair build the intake (runs/speed-1.rst, "Gating share"). In `sru_dual` the check counts five input-buffer gates (150 flops) that way, and without them release 4.3's share is at most 80.21%, under a quarter of a point above the target (doc/plan.rst, "Derivative sru_dual", "Gating share").
- The worst hold at FF is +5.7 ps in `sru` and +7.1 ps in `sru_dual`.
- `sru_dual`'s solver bounds (394 cycles luma, 317 chroma, against 480) come from a count of the microcode's schedule over every pattern of segment updates (`make solver-budget`), on a cycle model of the unit's port that is written from the RTL, not generated from it. The benches measure a solve at the ports, as the interval of two first beats, only where a unit was already waiting, up to 351 cycles in `sru_dual` and 397 in `sru`; steady rows do not reach the count's worst patterns (doc/plan.rst, "Solver cycles and slot waits").
- `sru_dual`'s clock skew is 80.1 ps against 42.2 ps in release 4.2: gates that drive their flip-flops themselves go back to their own size after the tree builder has balanced them, and taps are balanced by their means only (runs/clock-2.rst).
- The power of `sru_dual` on the workload is 0.11 mW under release 4.2's figure, a thin margin that another layout can lose.
- `sru_dual`'s clock trunk runs vertically on M7 beside tracks reserved for the core's buses; clock nets kept on M4 to M6 missed the clock slew limit, so the integration notes give the runs' places (doc/design_review.rst, K1).
- Decaps beside `sru_dual`'s SLVT clock buffers take SLVT, since each decap takes its left neighbour's Vt; decaps have no Liberty view, so no power figure holds their leakage (doc/design_review.rst, K8).
- Timing of the views in a wrapper (`make views-timing`) uses ideal clocks at the wrapper's ports and typical-only SRAM views, so its slacks are estimates.
- The decap that the free area holds (145 pF in `sru`, 198 pF in `sru_dual`) is far below what the clock edge's burst would need on local charge alone; the droop then rests on the encoder core's grid. No dynamic drop analysis was run (doc/plan.rst, "Decoupling capacitance").
- STALLED counts holds only between a column's first and last upscaled sample, not while the buffers fill after the take (doc/interface.rst, "STATUS fields"); a column that waits at its start still reads 0.
- A spare flip-flop that an ECO uses is clocked one gate later than its neighbours, about 33 ps at SS, which that ECO must time.
- A whole sign-off run of `sru` at 943 ps cannot pass, because the constraint check and the period goal hold the clock to 833 ps; the grade rests on its timing and power runs (doc/design_review.rst, T1).
- The equivalence of `sru` with release 3.0 is proved unit by unit, with the top's units as black boxes; a proof of the whole design at once was not made. `sru_dual`'s RTL is held to its netlists by the sign-off command's equivalence checks, and to the model by its bench.

## Documents

- doc/plan.rst: the specification, with the arithmetic, pipeline, memories, clocking and floorplan, and the derivative `sru_dual`.
- doc/interface.rst: ports, registers, streams and the record, for both macros.
- doc/integration.rst: what the encoder core needs to place and connect either macro.
- doc/design_review.rst: the reviews of the plan, the specification, the clocking changes and the derivative, and the run that covers each case.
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
    make LEVEL=sru_dual clock-levels
                     # a sign-off run's clock tree level by level at SS (CLOCK_RUN, CLOCK_NAME)
    signoff run signoff/sru.toml --only slack -D period_ps=943 --out build/so-943-slack
                     # the 1.06 GHz grade's timing; its power: --only power -D period_ps=943
                     # -D workload_period=+period_ns=0.943 --out build/so-943-power
    make views       # a level's GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC under
                     # build/LEVEL/views, read back once
    make views-digest  # SHA-256 of each view, the GDS also without its dates
    make views-timing  # slack through the ports of each view, one corner a session
    make equiv-release # sru's RTL against release 3.0's, unit by unit
    make solver-budget # the solver's worst take-to-record cycles from the microcode and the port's
                     # arbitration, at the level's candidate count; fails above 480
    make LEVEL=sru_dual mutant-proofs
                     # the proofs that sru_dual's four surviving mutants change no output: quotient,
                     # preload, window and capture (about 12 to 14 minutes)
    make decap-capacitance  # the decap cells' capacitance at TT, simulated from the kit's netlists
    python3 scripts/power_breakdown.py build/sru/signoff-full --netlist build/sru/signoff-full/layout/final.v
                     # power by group, unit, SRAM, gate and register bank, from a sign-off run
