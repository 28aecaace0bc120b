# Ragwort-DBP

Ragwort-DBP is the dead-block predictor and demote buffer beside the private L2 of one server core. For every lookup and fill it answers, four cycles later, whether the line is likely dead, and it learns from a sampler of 64 L2 sets. Lines that the L2 demotes are staged in a 64-entry buffer, checked against fills, snoops and stores in the next cycle, and sent east on a credit-based 576-bit mesh channel. The block is one flat ASAP7 hard block at 1.0 GHz with eight SRAM macros, full scan in 16 chains, a March C- BIST engine for each macro and an IEEE 1149.1 TAP. The die carries 64 copies of it.

<img src="doc/layout.png" width="320" alt="routed layout">

**Status: SIGNOFF PASS, with two own targets not yet run.** The whole sign-off run on the layout built from commit cb12a45 gives SIGNOFF PASS (28 checks passed, no sign-off item pending), and the project's own checks pass on the same layout. The static IR drop with all BIST engines running and the `tdo` timing figures are not yet run, and stand in `signoff/pending`, so the block is not yet fully signed off. The RTL is frozen at commit de5a708 with the outline below. Hold margin at the fast corner is thin (+0.7 ps), and the open work is listed at the end.

## Targets

Figures are from the whole sign-off run (`signoff run signoff/ragwort_dbp.toml --record`, verdict SIGNOFF PASS) and the project's own checks (`make checks`) on the layout built from commit cb12a45. Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's SRAM power estimates, so they are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, SS 0.63 V 100 C with 5% OCV | setup slack >= 0 in every mode and corner | yes |
| Hold, SS and FF | >= 0 | +10.2 ps at SS, +0.7 ps at FF | yes |
| Register clock, TCK, scan shift | 200 MHz, 50 MHz, 100 MHz | met in every mode | yes |
| Insertion delay on `clk` | <= 350 ps | 205 ps mean (sign-off), 254 ps worst pin with macros (own check, SS) | yes |
| Skew on `clk` | <= 80 ps | 39 ps (sign-off), 72 ps with macro clock pins (own check, SS) | yes |
| Answer latency | fixed, <= 7 cycles | 4 cycles after the port register | yes |
| Event rate | 1 per cycle | 1.0 (`+test=workload`) | yes |
| Demote rate | 0.5 lines per cycle | 0.5 (`+test=workload`) | yes |
| Static IR drop | 2.4% at the workload (3% at 1.25 times) | 2.05% (12.9 mV) on the workload, bumps on a 50 um checkerboard | yes |
| SLVT share | <= 25% of cells | 0.7% | yes |
| Cells | about 50,000 planned, 100,000 ceiling | 21,910 synthesized, 26,782 placed | see below |
| Outline | about 1.6:1 from 52% utilization | core 111.7 x 179.3 um (1.60), die 124.7 x 192.2 um, 56.2% final | yes |
| Layers | signals M1 to M7, power M8 and M9 | as required | yes |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 312 to 313 flops, 3 lockup latches, flush of 5,144 bits passes | yes |
| Power at the workload | none | 71.4 mW, of which 62.6 mW in the macros | |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router markers | yes |

The RTL needs far fewer cells than the plan's estimate, even with DEPTH at 64, the largest allowed. No logic was added to reach the estimate, and the outline was sized from the measured area (see `runs/synthesis_depth.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off checks of the lock, the design description, the testbench, coverage and mutants, then synthesis and the layout flow through detailed placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout, and the floorplan and scan check. It takes about eight minutes.

- `make bench` runs the twelve testbench runs in the simulator.
- `make signoff` rebuilds from synthesis to GDS, runs the whole sign-off and then the project's own checks (`make checks`: four-state reset, scan flush, clock insertion and skew, clock-tree slew, SLVT share and utilization).
- `make model` runs the two protocol models (Debian's rumur, outside CI).

Required tools: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).

## What is open

- The static IR drop with all eight BIST engines running has not been run. The sign-off configuration has only the functional workload.
- Hold at the fast corner passes by 0.7 ps on an input of the line port register. The scripted ECO stage (`flow/eco.tcl`) gives more margin in the flow's own timing but does not yet feed the signed-off files.
- The three predictor tables hold the same counters, because each index is a rotation of the same signature (design review R25). This is an architecture question and is not changed.
- Hold repair costs about 850 buffers at the clock tree and again at routing, mostly on SRAM inputs.
- The clock-to-`tdo` and `tdi` setup figures of the integration notes are not yet taken from a timing run.
- Hand-off views (LEF, Liberty at both corners, pin order files) are not yet built by the Makefile.
- A BIST mask test with the alternate pattern (0xAAAA) would catch a stuck-at-1 mask bit at even positions, which the present engines miss.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets
- `doc/interface.rst`: every port, register, cycle and reset rule
- `doc/integration.rst`: integration notes, including the bump offset
- `doc/design_review.rst`: the design review table
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every target that is not met or not yet run
