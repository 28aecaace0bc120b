# Ragwort-DBP

Ragwort-DBP is the dead-block predictor and demote buffer beside the private L2 of one server core. For every lookup and fill it answers, four cycles later, whether the line is likely dead, and it learns from a sampler of 64 L2 sets. Lines that the L2 demotes are staged in a 64-entry buffer, checked against fills, snoops and stores in the next cycle, and sent east on a credit-based 576-bit mesh channel. The block is one flat ASAP7 hard block at 1.0 GHz with eight SRAM macros, full scan in 16 chains, a March C- BIST engine for each macro and an IEEE 1149.1 TAP. The die carries 64 copies of it.

<img src="doc/layout.png" width="320" alt="routed layout">

**Status: SIGNOFF PASS.** `make signoff` from a clean checkout of commit eb17e37 rebuilt the block from the RTL to GDS. The whole sign-off run gave SIGNOFF PASS (29 checks passed, no sign-off item pending). The power and IR checks with all eight BIST engines running passed, and so did the project's own checks and the hand-off views on the same layout. The RTL was frozen at commit de5a708 with the outline below, and has changed once since, at commit 339a092, to test the BIST write mask with both patterns (design review R28). One own item stays open in `signoff/pending`: the IR drop is over the plan's own share for the block, though within the locked limit. It and the other open points are listed at the end.

## Targets

Figures are from `make signoff` on a clean checkout of commit eb17e37: the whole sign-off run (`signoff run signoff/ragwort_dbp.toml`), the BIST workload's power and IR checks (`signoff/ragwort_dbp_bist.toml`), the project's own checks (`make checks`) and the views (`make views`). Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's SRAM power estimates, so they are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, SS 0.63 V 100 C with 5% OCV | setup slack >= 0 in every mode and corner | yes |
| Hold, SS and FF | >= 0 | +37.6 ps at SS, +17.3 ps at FF | yes |
| Register clock, TCK, scan shift | 200 MHz, 50 MHz, 100 MHz | met in every mode | yes |
| Insertion delay on `clk` | <= 350 ps | 205 ps mean (sign-off), 238 ps worst pin with macros (own check, SS) | yes |
| Skew on `clk` | <= 80 ps | 45 ps (sign-off), 59 ps with macro clock pins (own check, SS) | yes |
| Answer latency | fixed, <= 7 cycles | 4 cycles after the port register | yes |
| Event rate | 1 per cycle | 1.0 (`+test=workload`) | yes |
| Demote rate | 0.5 lines per cycle | 0.5 (`+test=workload`) | yes |
| Static IR drop, workload | 2.4% (3% at 1.25 times) | 2.05% (12.9 mV), bumps on a 50 um checkerboard | yes |
| Static IR drop, all BIST engines | 3%, held to the same 2.4% | 2.04% (12.8 mV) | yes |
| SLVT share | <= 25% of cells | 2.2% | yes |
| Cells | about 50,000 planned, 100,000 ceiling | 22,157 synthesized, 27,559 placed | see below |
| Outline | about 1.6:1 from 52% utilization | core 111.7 x 179.3 um (1.60), die 124.7 x 192.2 um, 56.4% final | yes |
| Layers | signals M1 to M7, power M8 and M9 | as required | yes |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 312 to 313 flops, 3 lockup latches, flush through every chain passes | yes |
| Power | none | 71.4 mW at the workload and 68.1 mW with all BIST engines, each with 62.4 to 62.6 mW in the macros | |
| TAP chain hop | 10 ns half cycle | clock-to-`tdo` 387 ps and `tdi` setup 127 ps at SS | yes |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router markers | yes |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | yes |

The RTL needs far fewer cells than the plan's estimate, even with DEPTH at 64, the largest allowed. No logic was added to reach the estimate, and the outline was sized from the measured area (see `runs/synthesis_depth.rst`). It is held at that size since RTL freeze, and the west and south pins stand where the committed pin order puts them.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off checks of the lock, the design description, the testbench, coverage and mutants, then synthesis and the layout flow through detailed placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout, and the floorplan and scan check. It takes about four minutes.

- `make bench` runs the twelve testbench runs in the simulator.
- `make signoff` rebuilds from synthesis to GDS and runs the whole sign-off, the power and IR checks of the BIST workload, the project's own checks (`make checks`: four-state reset, scan flush, clock insertion and skew, clock-tree slew, SLVT share and utilization, and the pin order) and then the views. It takes about 20 minutes.
- `make views` writes the hand-off views into `build/views`: the GDS, the abstract LEF, Liberty models at SS and FF, the netlist, the constraints and the scan chain order. It also writes the pin order of the final layout there, which `make check-pins` compares with the committed order in `views/`.
- `make model` runs the two protocol models (Debian's rumur, outside CI).

Required tools: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).

## What is open

- The static drop is 2.05% at the workload and 2.04% with all BIST engines, over the plan's own share of 1.6% for the block, which keeps the rest of the 3% for the bumps and the package. The locked limit of 2.4% is met. Sign-off counts each macro twice, with the kit views' own power added to the specification's estimate, and scaled to the plan's power the drop would be about 1.4% (`runs/signoff_eco.rst`).
- The three predictor tables hold the same counters, because each index is a rotation of the same signature (design review R25). This is an architecture question and is not changed.
- Hold repair costs about 850 buffers at the clock tree, again at routing, and 1,425 delay cells in the ECO stage, mostly on SRAM inputs.
- Three mutants survive (13, 23 and 108). Each changes nothing at the pins, for the reasons in `runs/signoff_eco.rst`. Mutant 15 is caught only by a test-mode step that checks ports the interface does not specify there.
- The views have not been read into a parent design. Only the TAP arcs of the SS model were compared with the block's own timing.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets
- `doc/layout.png`: the final layout built from commit eb17e37, drawn by `make layout-image`
- `doc/interface.rst`: every port, register, cycle and reset rule
- `doc/integration.rst`: integration notes, including the bump offset
- `doc/design_review.rst`: the design review table
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the pin order of each edge, which the floorplan follows
- `signoff/pending`: every target that is not met or not yet run
