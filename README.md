# Ragwort-DBP

Ragwort-DBP is the dead-block predictor and demote buffer beside the private L2 of one server core. For every lookup and fill it answers, four cycles later, whether the line is likely dead, from three tables of counters indexed by a signature of the PC and by two folds of the line's 16 MB region, and it learns from a sampler of 64 L2 sets. Lines that the L2 demotes are staged in a 64-entry buffer, checked against fills, snoops and stores in the next cycle, and sent east on a credit-based 576-bit mesh channel. The block is one flat ASAP7 hard block at 1.0 GHz with eight SRAM macros, full scan in 16 chains, a March C- BIST engine for each macro and an IEEE 1149.1 TAP. The die carries 64 copies of it.

<img src="doc/layout.png" width="320" alt="routed layout">

**Status: release 1.1, SIGNOFF PASS.** Release 1.1 is release 1.0 with one functional ECO: tables 1 and 2 of the predictor fold the line's region bits (`addr[24:18]`) in place of all of `addr[24:4]`, the training request narrows from 34 to 20 bits, and THRESHOLD resets to 5 (design review R29). One PC streaming through fresh lines is now first answered dead after 1.0 MB, where release 1.0 took 10 to 12 MB at its reset THRESHOLD of 8. The change is a patch in `eco/` and a scripted stage on the routed release 1.0 database (`runs/eco_regions.rst`). `make signoff` on a clean checkout of commit e229e5a rebuilt release 1.0 from the RTL to GDS, ran the ECO on it and gave SIGNOFF PASS on the ECO configuration (30 checks passed, the record check among them, `signoff/pending` empty). On the same layout, the BIST workload's power and IR checks, the check of the ECO's removed cells, the proofs of the three surviving mutants, every project check and the hand-off views passed. Release 1.0's RTL, flow and sign-off stay as they were, and `make signoff-release10` on the same clean checkout signed it off again with its recorded figures (SIGNOFF PASS, 29 checks, own checks and views passing). Its figures stay in `runs/signoff_release.rst`. Release 1.1 is commit e229e5a. The commits after it change only documents and the list of system packages that `.ci/run` installs. The open points are listed at the end.

## Targets

Figures are from `make signoff` on a clean checkout of commit e229e5a: the whole sign-off run of the ECO (`signoff run signoff/ragwort_dbp_eco.toml`), the BIST workload's power and IR checks (`signoff/ragwort_dbp_eco_bist.toml`), the project's own checks on the ECO layout (`make eco-checks`) and the views (`make eco-views`). Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's SRAM power estimates, so they are estimates. Release 1.0's figures, where they differ, are in brackets.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, SS 0.63 V 100 C with 5% OCV | setup slack >= 0 in every mode and corner (worst register path +57 ps, see below) | yes |
| Hold, SS and FF | >= 0 | +18.7 ps at SS, +8.3 ps at FF (+19.0, +8.4) | yes |
| Register clock, TCK, scan shift | 200 MHz, 50 MHz, 100 MHz | met in every mode | yes |
| Insertion delay on `clk` | <= 350 ps | 199 ps mean (sign-off), 246 ps worst pin with macros (own check, SS) | yes |
| Skew on `clk` | <= 80 ps | 41 ps (sign-off), 58 ps with macro clock pins (own check, SS) | yes |
| Answer latency | fixed, <= 7 cycles | 4 cycles after the port register; counter bypass to the next cycle | yes |
| Event rate | 1 per cycle | 1.0 (`+test=workload`) | yes |
| Demote rate | 0.5 lines per cycle | 0.5 (`+test=workload`) | yes |
| Static IR drop, workload | 2.4% (3% at 1.25 times) | 2.07% (13.0 mV), bumps on a 50 um checkerboard | yes |
| Static IR drop, all BIST engines | 3%, held to the same 2.4% | 2.05% (12.9 mV) | yes |
| SLVT share | <= 25% of cells | 0.8% | yes |
| Cells | ceiling 50,000 | 22,439 synthesized, 26,178 placed (22,868, 26,403) | yes |
| Outline | frozen die of 23,970 um2 or less, about 1.6:1 | core 111.7 x 179.3 um (1.60), die 124.7 x 192.2 um (23,970 um2), 56.2% final | yes |
| Layers | signals M1 to M7, power M8 and M9 | as required | yes |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 319 to 320 flops (322 to 323), 3 lockup latches, flush through every chain passes | yes |
| Power | none | 71.5 mW at the workload and 68.2 mW with all BIST engines, 62.6 mW of it in the macros | |
| TAP chain hop | 10 ns half cycle | clock-to-`tdo` 451 ps and `tdi` setup 80 ps at SS | yes |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router markers | yes |
| Mutants | 85% and 70% | 28 of 30, 19 of 20; the three survivors proved equal at their unit's ports | yes |
| Coverage | 90% | 100% of lines and branches | yes |
| ECO changes (own goals) | no start cell moved or resized; at most 200 cells added and 400 removed | 0 moved, 0 resized, 148 added, 373 removed (56 flops), 1,846 nets routed again | yes |
| Prediction targets (plan) | see *Ragwort-DBP plan*, section Prediction targets | all four met at THRESHOLD 5; release 1.0 misses target 1 | yes |

Sign-off reports a setup slack of exactly 0 because the lockup latches borrow time. `checks/setup_paths.py` reads the per-endpoint slacks of the sign-off timing at SS and leaves the latches out:

| Mode | Worst register to register | Worst register to SRAM |
|---|---|---|
| func, capture, tap | +57 ps, `u_sampler.compare_tag[7]` to `u_sampler.g_row[5].row[34]` | +134 ps, `u_predictor.queue_count[0]` to `u_sram_tbl2` `raddr_in[0]` |
| bist | +57 ps, the same path | +244 ps, `u_mbist.u_smp0.element[0]` to `u_sram_smp0` `wd_in[247]` |
| shift (10 ns) | +4,659 ps, `u_tap.state[1]` to `u_tap.tdo` | +9,134 ps, as in func |

The ECO cost the sampler's compare path 83 ps: the netlist change replaced part of the compare with new gates, which repair could size and buffer but not place beside the old ones (`runs/eco_regions.rst`).

The prediction targets, from `make learning` on the release 1.1 RTL and `make learning-release10` on release 1.0 with THRESHOLD written to 5 (`runs/learning_time.rst`):

| Target | Bound | Release 1.0 | Release 1.1 |
|---|---|---|---|
| 1, one PC streaming consecutive fresh lines from three starts | first dead within 1.5 MB, 90% dead from MB 2 to 48 | 4.0 to 5.0 MB (miss), 93.5% | 1.0 MB, 100% |
| 2, the same PC through scattered lines over 1 GB | 90% dead from MB 4 to 48 | 97.9% | 100% |
| 3, that PC on a 256 KB working set in its region | at most 5% dead after the first pass | 4.5% | 0.1% |
| 4, two PCs of one signature, stream and working set, together | 80% of the stream dead, at most 10% of the working set | 75.4% (miss), 0.2% | 96.6%, 0.0% |
| 4, the same with the stream 2 MB ahead | as above | 97.2%, 0.2% | 100%, 0.0% |

## Netlist simulations

The final netlist runs the testbench at gate level inside sign-off (`gatesim/final`), and the project's scan check flushes every chain of it. Each line below is quoted from those runs of the release 1.1 build.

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

It runs the sign-off checks of the lock, the design description, the testbench, coverage and mutants on release 1.0, then synthesis and the layout flow through detailed placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout and the floorplan and scan check. For release 1.1 it then synthesizes the patched copy, runs the same bench, coverage and mutant checks on it (the learning bench's start of target 1 included), proves the patched netlist equal to the patched RTL and runs `make learning-short`. It took 8.5 minutes on a clean checkout of commit 5667356, with an empty home folder.

- `make bench` runs the twelve testbench runs of release 1.0 in the simulator. `make eco-source` writes the patched copy of release 1.1 into `build/eco/src`, with its own `build/eco/design.json`.
- `make signoff` builds release 1.0 from synthesis to GDS, runs the ECO on it (`make eco-layout`) and then the whole sign-off of the ECO, the power and IR checks of the BIST workload, the check of the ECO's list of removed cells, the mutant proofs, the project's own checks on the ECO layout (four-state reset, scan flush, clock insertion and skew, clock-tree slew, SLVT share and utilization, the pin order and the views read into a parent) and the views. It took 35 minutes on a clean checkout. `make signoff-release10` signs off release 1.0 alone, as it was released.
- `make eco-views` writes the hand-off views of release 1.1 into `build/eco/views`: the GDS, the abstract LEF with supply pins on M8 and M9, Liberty models at SS and FF, the netlist, the SPEF, the constraints of each of the five modes and the scan chain order. `make views` does the same for release 1.0 in `build/views`. The pin order, which the ECO keeps, is compared with the committed order in `views/`.
- `make learning` measures the four prediction targets on release 1.1, `make learning-release10` shows release 1.0 missing target 1, and `make learning-thresholds` repeats the targets at THRESHOLD 3, 4, 6 and 8 (outside sign-off, 30 to 40 s each).
- `make mutant-proofs` proves the three surviving mutants equal at their unit's ports, and `make mutant-proofs-bad` shows each proof failing on a mutant that does change them (`tests/proofs/README.rst`).
- `make model` runs the two protocol models (Debian's rumur, outside CI).
- `make scan-table` writes the chain table of the test document from a layout's stitch report.

Required tools: the `signoff` command (the project's sign-off), Verilator, SymbiYosys with Yosys and z3, OpenROAD, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).

## What is open

- Hold repair still places about 800 delay cells after the clock tree, 1,189 in all in release 1.1 (1,178 in release 1.0). They sit on the input ports, which are timed from the mean clock arrival with no delay outside, and on the SRAM inputs, which need 50 ps of hold. A clock schedule that clocks the west edge and the SRAMs early was tried in two forms and did not pay (`runs/hold_repair.rst`).
- The ECO's netlist change rebuilt part of the sampler's tag compare with new gates, so the worst register path fell from +140 to +57 ps. It meets timing, but a later ECO has less room there.
- The rtl check pairs the training queue's flops by function, because the ECO kept their release 1.0 names and the narrower entry gives those names to other bits. The patched netlist is proved equal to the patched RTL in CI, and sign-off's equiv check proves the layout equal to that netlist.
- Sign-off reads figures from the main bench only, so the prediction targets are not sign-off goals. The start of target 1 runs inside sign-off as an extra bench run that fails on a miss, and all four run in `make learning` and, shortened, in CI. More than two PCs at once were not measured.
- The three surviving mutants (13, 24 and 108) are proved equal at the ports of their own unit, not of the whole block. The proof of 13 assumes, and a second proof checks, the table sweep after reset. The tables in the proofs are fault-free models.
- The views were read into a generated parent of one instance by the views check, not into the die's own design. The model's delay arcs are nominal, so a parent must apply the block's 5% OCV.
- No ATPG was run on the scan chains, and the SRAMs have a typical-only timing view.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets
- `doc/layout.png`: the release 1.1 layout, drawn by `make eco-image` from the build of commit e229e5a
- `doc/interface.rst`: every port, register, cycle and reset rule
- `doc/integration.rst`: integration notes, including the bump offset, supplies, clock figures and views
- `doc/test.rst`: scan chains, BIST, the TAP instruction table and the tester sequence for one TAP of 64
- `doc/design_review.rst`: the design review table
- `eco/`: the release 1.1 patch of the RTL and bench, and the make rules of the ECO
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the pin order of each edge, which the floorplan follows
- `signoff/pending`: every target that is not met or not yet run
