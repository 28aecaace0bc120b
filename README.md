# Ragwort-DBP

Ragwort-DBP is the dead-block predictor and demote buffer beside the private L2 of one server core. For every lookup and fill it answers, four cycles later, whether the line is likely dead, and it learns from a sampler of 64 L2 sets. Lines that the L2 demotes are staged in a 64-entry buffer, checked against fills, snoops and stores in the next cycle, and sent east on a credit-based 576-bit mesh channel. The block is one flat ASAP7 hard block at 1.0 GHz with eight SRAM macros, full scan in 16 chains, a March C- BIST engine for each macro and an IEEE 1149.1 TAP. The die carries 64 copies of it.

<img src="doc/layout.png" width="320" alt="routed layout">

**Status: not signed off.** The last whole sign-off run gives SIGNOFF FAIL with 26 checks passed and two open: a hold miss of 0.073 ps at the fast corner on one input path, and one synchronizer whose first stage also feeds a scan lockup latch. Both stand in `signoff/pending` with their cause. The RTL is frozen at commit de5a708 with the outline below.

## Targets

Figures are from the whole sign-off run (`signoff run signoff/ragwort_dbp.toml --record`) and the project's own checks (`make checks`) on the layout built from commit 4b71eef. The RTL, constraints, testbench and flow are unchanged since that commit. Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's SRAM power estimates, so they are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, SS 0.63 V 100 C with 5% OCV | setup slack >= 0 in every mode and corner | yes |
| Hold, SS and FF | >= 0 | +10.2 ps at SS, -0.073 ps at FF (one endpoint) | no |
| Register clock, TCK, scan shift | 200 MHz, 50 MHz, 100 MHz | met in every mode | yes |
| Insertion delay on `clk` | <= 350 ps | 211 ps (sign-off), 228 ps worst pin (own check, SS) | yes |
| Skew on `clk` | <= 80 ps | 36 ps (sign-off), 48 ps (own check, SS) | yes |
| Answer latency | fixed, <= 7 cycles | 4 cycles after the port register | yes |
| Event rate | 1 per cycle | 1.0 (`+test=workload`) | yes |
| Demote rate | 0.5 lines per cycle | 0.5 (`+test=workload`) | yes |
| Static IR drop | 2.4% at the workload (3% at 1.25 times) | 2.05% (12.9 mV), bumps on a 50 um checkerboard | yes |
| SLVT share | <= 25% of cells | 2.7% | yes |
| Cells | about 50,000 planned, 100,000 ceiling | 21,910 synthesized, 26,250 placed | see below |
| Outline | about 1.6:1 from 52% utilization | core 111.7 x 179.3 um (1.60), die 124.7 x 192.2 um, 56.0% final | yes |
| Layers | signals M1 to M7, power M8 and M9 | as required | yes |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 312 to 313 flops, 3 lockup latches, flush passes | yes |
| Power at the workload | none | 71.3 mW, of which 62.6 mW in the macros | |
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

- The two items in `signoff/pending`.
- The three predictor tables hold the same counters, because each index is a rotation of the same signature (design review R25). This is an architecture question and is not changed.
- Hold repair costs about 850 buffers at the clock tree and again at routing, mostly on SRAM inputs, and the hold margin at FF is thin.
- The clock-to-`tdo` and `tdi` setup figures of the integration notes are not yet taken from a timing run.
- Hand-off views (LEF, Liberty at both corners, pin order files) are not yet built by the Makefile.
- A BIST mask test with the alternate pattern (0xAAAA) would catch a stuck-at-1 mask bit at even positions, which the present engines miss.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets
- `doc/interface.rst`: every port, register, cycle and reset rule
- `doc/integration.rst`: integration notes, including the bump offset
- `doc/design_review.rst`: the design review table
- `runs/`: the table of runs and a record of each run that decided something
