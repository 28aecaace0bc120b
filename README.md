# Ragwort-DBP

Ragwort-DBP is the dead-block predictor and demote buffer beside the private L2 of one server core. For every lookup and fill it answers, four cycles later, whether the line is likely dead, from three tables of counters indexed by a signature of the PC and by two folds of the line address, and it learns from a sampler of 64 L2 sets. Lines that the L2 demotes are staged in a 64-entry buffer, checked against fills, snoops and stores in the next cycle, and sent east on a credit-based 576-bit mesh channel. The block is one flat ASAP7 hard block at 1.0 GHz with eight SRAM macros, full scan in 16 chains, a March C- BIST engine for each macro and an IEEE 1149.1 TAP. The die carries 64 copies of it.

<img src="doc/layout.png" width="320" alt="routed layout">

**Status: release 1.0, SIGNOFF PASS.** `make signoff` from a clean checkout of commit 0c0d630 rebuilt the block from the RTL to GDS and gave SIGNOFF PASS (28 checks and the record check passed, `signoff/pending` empty). The power and IR checks with all eight BIST engines running, every project check and the hand-off views passed on the same layout (`runs/signoff_release.rst`). Clean checkouts of commits bf4a169 and 0c5d009 on another machine gave the same result and figures. The RTL was frozen at commit de5a708 with the outline below and has changed since for three findings of the design review: the complementary write-mask test of BIST (R28, commit 339a092), the per-table indices of the predictor (R25, commit a802de3) and the sweep after a partial BIST run (R32, same commit). The open points are listed at the end.

## Targets

Figures are from `make signoff` on a clean checkout of commit 0c0d630: the whole sign-off run (`signoff run signoff/ragwort_dbp.toml`), the BIST workload's power and IR checks (`signoff/ragwort_dbp_bist.toml`), the project's own checks (`make checks`) and the views (`make views`). Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's SRAM power estimates, so they are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, SS 0.63 V 100 C with 5% OCV | setup slack >= 0 in every mode and corner (worst register path +140 ps, see below) | yes |
| Hold, SS and FF | >= 0 | +19.0 ps at SS, +8.4 ps at FF | yes |
| Register clock, TCK, scan shift | 200 MHz, 50 MHz, 100 MHz | met in every mode | yes |
| Insertion delay on `clk` | <= 350 ps | 200 ps mean (sign-off), 246 ps worst pin with macros (own check, SS) | yes |
| Skew on `clk` | <= 80 ps | 41 ps (sign-off), 58 ps with macro clock pins (own check, SS) | yes |
| Answer latency | fixed, <= 7 cycles | 4 cycles after the port register; counter bypass to the next cycle | yes |
| Event rate | 1 per cycle | 1.0 (`+test=workload`) | yes |
| Demote rate | 0.5 lines per cycle | 0.5 (`+test=workload`) | yes |
| Static IR drop, workload | 2.4% (3% at 1.25 times) | 2.07% (13.0 mV), bumps on a 50 um checkerboard | yes |
| Static IR drop, all BIST engines | 3%, held to the same 2.4% | 2.05% (12.9 mV) | yes |
| SLVT share | <= 25% of cells | 0.8% | yes |
| Cells | ceiling 50,000 | 22,868 synthesized, 26,403 placed | yes |
| Outline | frozen die of 23,970 um2 or less, about 1.6:1 | core 111.7 x 179.3 um (1.60), die 124.7 x 192.2 um (23,970 um2), 56.5% final | yes |
| Layers | signals M1 to M7, power M8 and M9 | as required | yes |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 322 to 323 flops, 3 lockup latches, flush through every chain passes | yes |
| Power | none | 71.6 mW at the workload and 68.3 mW with all BIST engines, 62.6 mW of it in the macros | |
| TAP chain hop | 10 ns half cycle | clock-to-`tdo` 451 ps and `tdi` setup 80 ps at SS | yes |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router markers | yes |
| Mutants | 85% and 70% | 28 of 30, 19 of 20 | yes |
| Coverage | 90% | 100% of lines and branches | yes |

Sign-off reports a setup slack of exactly 0 because the lockup latches borrow time. `checks/setup_paths.py` reads the per-endpoint slacks of the sign-off timing at SS and leaves the latches out:

| Mode | Worst register to register | Worst register to SRAM |
|---|---|---|
| func, capture, tap | +140 ps, `u_sampler.compare_tag[9]` to `u_sampler.g_row[6].row[32]` | +191 ps, `u_predictor.update_index[2][0]` to `u_sram_tbl2` `wdata_in[63]` |
| bist | +140 ps, the same path | +243 ps, `u_mbist.u_smp0.element[0]` to `u_sram_smp0` `wd_in[247]` |
| shift (10 ns) | +4,659 ps, `u_tap.state[1]` to `u_tap.tdo` | +9,191 ps, as in func |

## Netlist simulations

The final netlist runs the testbench at gate level inside sign-off (`gatesim/final`), and the project's scan check flushes every chain of it. Each line below is quoted from those runs of the release build.

| Run | Shows | Line from the report |
|---|---|---|
| `run.test=bist.seed1` | clean macros pass | `REPORT bist clean engine 7 (demote header, u_sram_hdr): done 1 pass 1` (and engines 0 to 6 alike) |
| `run.test=faults.seed1` | a fault in each of the eight macros is reported at its address | `REPORT bist fault engine 0 (predictor table 0, u_sram_tbl0) address 0x28 bit 27 stuck at 0: fail reported at address 0x28, done 1 pass 0` (and engines 1 to 7 alike) |
| `run.test=tap.seed1` | IDCODE and BYPASS | `REPORT tap IDCODE after reset: 0x1db01001, expected 0x1db01001, DR shift 95 bits`, `REPORT tap BYPASS: 1-bit register, 0xa5 out after 64 captured zeros of 64 TAPs, DR shift 72 bits` |
| `run.test=tap.seed1` | one TAP of 64 | `REPORT tap chain 64: IDCODE 0x1db01001 read with 63 TAPs in BYPASS, IR shift 256 bits, DR shift 95 bits` |
| `make check-scan` | scan flush | `check-scan: PASS (16 chains of 322 to 323 flops, 322 to 323 shift cycles; flushed 5300 bits through 16 chains in 654 cycles)` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off checks of the lock, the design description, the testbench, coverage and mutants, then synthesis and the layout flow through detailed placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout, and the floorplan and scan check. It took 6 minutes on clean checkouts of commits bf4a169 and 0c5d009.

- `make bench` runs the twelve testbench runs in the simulator.
- `make signoff` rebuilds from synthesis to GDS and runs the whole sign-off, the power and IR checks of the BIST workload, the project's own checks (`make checks`: four-state reset, scan flush, clock insertion and skew, clock-tree slew, SLVT share and utilization, the pin order and the views read into a parent) and then the views. It took 18 minutes on one machine and 34 on another.
- `make views` writes the hand-off views into `build/views`: the GDS, the abstract LEF with supply pins on M8 and M9, Liberty models at SS and FF, the netlist, the SPEF, the constraints of each of the five modes and the scan chain order. It also writes the pin order of the final layout there, which `make check-pins` compares with the committed order in `views/`.
- `make model` runs the two protocol models (Debian's rumur, outside CI).
- `make scan-table` writes the chain table of the test document from the layout's stitch report.
- `make learning` measures how long one streaming PC takes to be answered dead at several thresholds (outside CI and sign-off).

Required tools: the `signoff` command (the project's sign-off), Verilator, OpenROAD, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).

## What is open

- Tables 1 and 2 now learn per line address (design review R29). For code whose lines are used once, they learn only through sampled lines of the same address bits, so at the reset THRESHOLD of 8 such a stream is answered not dead for a long time. `make learning` measured it on the RTL. One PC streaming through consecutive fresh lines was first answered dead after 11.0 MB at THRESHOLD 8 (9.9 and 12.0 MB from two other start addresses), 3.5 MB at 4 and 1.0 MB at 3. Through scattered fresh lines at THRESHOLD 8, half of its answers were dead from MB 12 and 90% from MB 35 (`runs/learning_time.rst`). This follows from the architecture and is not changed. Software can lower THRESHOLD for streaming code.
- Hold repair still places about 800 delay cells after the clock tree, 1,178 in all. They sit on the input ports, which are timed from the mean clock arrival with no delay outside, and on the SRAM inputs, which need 50 ps of hold. A clock schedule that clocks the west edge and the SRAMs early was tried in two forms and did not pay (`runs/hold_repair.rst`).
- Three mutants survive (13, 24 and 108). Each changes nothing at the pins, for the reasons in `runs/signoff_release.rst`.
- The views were read into a generated parent of one instance by `make check-views`, not into the die's own design. The model's delay arcs are nominal, so a parent must apply the block's 5% OCV.
- No ATPG was run on the scan chains, and the SRAMs have a typical-only timing view.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets
- `doc/layout.png`: the final layout built from commit 0c0d630, drawn by `make layout-image`
- `doc/interface.rst`: every port, register, cycle and reset rule
- `doc/integration.rst`: integration notes, including the bump offset, supplies, clock figures and views
- `doc/test.rst`: scan chains, BIST, the TAP instruction table and the tester sequence for one TAP of 64
- `doc/design_review.rst`: the design review table
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the pin order of each edge, which the floorplan follows
- `signoff/pending`: every target that is not met or not yet run
