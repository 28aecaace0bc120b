# Ragwort-DBP

Ragwort-DBP is the dead-block predictor and demote buffer beside the private L2 of one server core. For every lookup and fill it answers, four cycles later, whether the line is likely dead, from three tables of counters indexed by a signature of the PC and by two folds of the line's 16 MB region, and it learns from a sampler of 64 L2 sets. Lines that the L2 demotes are staged in a 64-entry buffer, checked against fills, snoops and stores in the next cycle, and sent east on a credit-based 576-bit mesh channel. The block is one flat ASAP7 hard block at 1.0 GHz with eight SRAM macros, full scan in 16 chains, a March C- BIST engine for each macro and an IEEE 1149.1 TAP. The die carries 64 copies of it.

<img src="doc/layout.png" width="320" alt="routed layout">

**Status: release 1.3, SIGNOFF PASS, with the transition coverage target missed and listed as pending.** Release 1.3 adds test points to release 1.1's routed layout as a second ECO, so that the production patterns know the state of the block in capture: the registers that take functional inputs take their chain neighbours' bits instead, each macro can return its own write data in place of its read data, and 112 observation flops watch the write side of the sampler and the tables. The ECO added 3,174 cells and moved, resized and removed none. The patterns regenerated on its netlist reach 98.25% stuck-at and 69.03% transition test coverage, against targets of 98% and 90% (release 1.2: 91.57% and 33.38%), so the stuck-at target is met and the transition target is missed after three attempts, with its causes in `signoff/pending`. `make signoff` on a clean checkout of commit bcea351, standing beside the lock so that the lock check ran, rebuilt release 1.0 and both ECOs and gave SIGNOFF PASS on the coverage ECO's configuration (30 checks passed). It then passed the BIST power and IR run, both ECOs' cell-list checks, the mutant proofs, every test point run and proof, the project's own checks and the views, generated the patterns (and release 1.2's again, byte for byte equal to the earlier build's) and passed every pattern check and bad case, with the transition miss read from `signoff/pending`, and ended with exit status 0. The run took 136 minutes. The figures below come from it. Release 1.3 is commit bcea351; the commits after it change only documents and `runs/signoff.csv`, whose figures of the coverage ECO now are this run's. Release 1.2 is commit b31beda and release 1.1 commit e229e5a, and `make signoff-release12` and `make signoff-release10` still build them. The open points are listed at the end.

**Release 1.4, the last base-layer ECO on release 1.3's routed database, is in progress and not signed off.** It adds spare cells (58 clusters, 696 cells) and observation test points (100 flops and 1,338 XOR2: the snoop match of each match group, the BIST compare of each 16 bits, the address and enable pins of each macro port), and the patterns gain three changes that add no cell: crossing endpoints unmasked where the capture constraints time their own-clock paths, `tms` driven by the tester, and every clock-network site planted. Before the ECO is drawn, the bound on the release 1.3 netlist with the points edited in and the masks held gives 98.62% stuck-at and 79.94% transition test coverage with the clock credit of its own planted runs, short of the 91% that the plan asks. The abort pass, which gained 4.2 points on the release 1.3 netlist, is not yet in that figure, and the expected shortfall of about 7 points is recorded by cause in `runs/production_patterns_release14.rst`. A first layout of the ECO stage added 2,437 cells (0 moved, resized or removed), keeps +9.7 ps of hold at FF and 79.6 ps of clock skew with the macro pins, and passed 28 sign-off checks, with `rtl` failing and the configuration not yet recorded, both listed in `signoff/pending`. The release 1.4 patterns, views and the switch of `make signoff` to release 1.4 are not done, so `make signoff` still signs off release 1.3. The release 1.4 figures come from runs of this tree at commits fb1ea04 to 481c294, recorded in `runs/production_patterns_release14.rst` and `runs/last_eco.rst`. CI (`.ci/run` with an empty home folder) passed on a clean clone of c99a414 in 13 minutes.

## Targets

Figures are from `make signoff` on a clean checkout of commit bcea351 (release 1.3): the whole sign-off run of the coverage ECO (`signoff run signoff/ragwort_dbp_eco2.toml`, with the lock check), the BIST workload's power and IR checks (`signoff/ragwort_dbp_eco2_bist.toml`), the project's own checks on the ECO layout (`make eco2-checks`), the views (`make eco2-views`) and the pattern checks (`make atpg-checks`). Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's SRAM power estimates, so they are estimates. Release 1.1's figures, where they differ, are in brackets.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, SS 0.63 V 100 C with 5% OCV | setup slack >= 0 in every mode and corner (worst register path +75 ps, see below) | yes |
| Hold, SS and FF | >= 0 | +19.5 ps at SS, +7.6 ps at FF (+18.7, +8.3) | yes |
| Register clock, TCK, scan shift | 200 MHz, 50 MHz, 100 MHz | met in every mode | yes |
| Insertion delay on `clk` | <= 350 ps | 223 ps mean (sign-off), 266 ps worst pin with macros (own check, SS) (199, 246) | yes |
| Skew on `clk` | <= 80 ps | 56 ps (sign-off), 73 ps with macro clock pins (own check, SS) (41, 58) | yes |
| Answer latency | fixed, <= 7 cycles | 4 cycles after the port register; counter bypass to the next cycle | yes |
| Event rate | 1 per cycle | 1.0 (`+test=workload`) | yes |
| Demote rate | 0.5 lines per cycle | 0.5 (`+test=workload`) | yes |
| Static IR drop, workload | 2.4% (3% at 1.25 times) | 2.08% (2.07%), bumps on a 50 um checkerboard | yes |
| Static IR drop, all BIST engines | 3%, held to the same 2.4% | 2.06% (2.05%) | yes |
| SLVT share | <= 25% of cells | 2.0% (0.8%) | yes |
| Cells | ceiling 50,000 | 24,813 synthesized, 29,352 placed (22,439, 26,178) | yes |
| Outline | frozen die of 23,970 um2 or less, about 1.6:1 | core 111.7 x 179.3 um (1.60), die 124.7 x 192.2 um, 58.3% final (56.2%) | yes |
| Layers | signals M1 to M7, power M8 and M9 | as required | yes |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 326 to 327 flops (319 to 320), 3 lockup latches, flush through every chain passes | yes |
| Power | none | 72.1 mW at the workload and 68.5 mW with all BIST engines (71.5, 68.2) | |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router markers | yes |
| Mutants | 85% and 70% | 28 of 30, 19 of 20; the three survivors proved equal at their unit's ports | yes |
| Coverage | 90% | 100% of lines, 99.4% of branches (the bypass arms of two wrappers, which only the test point run reaches) | yes |
| ECO changes (own goals) | no start cell moved or resized; at most 4,000 cells added (1.25 times the plan's count) and none removed | 0 moved, 0 resized, 0 removed, 3,174 added | yes |
| Test points inert at `test_mode` 0 | equal to release 1.1 | proved by the equivalence checker (`make eco2-equiv`), with a bad case | yes |
| Stuck-at test coverage | 98%, every fault but the boundary class | 98.25% (93.18% with the boundary class) (91.57%) | yes |
| Transition test coverage | 90%, every fault but the boundary class | 69.03%, 69.28% with the clock network credited where planted faults fail (33.38%) | no, pending |
| Production patterns | none | 8,936 patterns, 2,983,299 tester cycles, 29.7 ms a copy at the 100 MHz shift, after compaction from 18,592 patterns and 61.8 ms (11,158, 36.3 ms) | |
| Static IR drop, launch of the worst pattern | 2.4% | 2.13% at 83.1 mW, 4.26 times the workload's flop toggles (2.17%) | yes |
| Prediction targets (plan) | see *Ragwort-DBP plan*, section Prediction targets | all four met at THRESHOLD 5 (release 1.1 RTL; the test points change no function) | yes |

Sign-off reports a setup slack of exactly 0 because the lockup latches borrow time. `checks/setup_paths.py` reads the per-endpoint slacks of the sign-off timing at SS and leaves the latches out:

| Mode | Worst register to register | Worst register to SRAM |
|---|---|---|
| func, tap | +83 ps, `u_predictor.update_index[2][0]` to the observation flop `u_sram_tbl2.observe[5]` | +106 ps, `u_predictor.queue_count[0]` to `u_sram_tbl2` `raddr_in[0]` |
| capture | +75 ps, `u_mbist.u_dat1.busy` through the one-cycle bypass of `u_sram_dat1` to `u_mbist.u_dat1.u_check.group_miss[12]` | +106 ps, as in func |
| bist | +102 ps, `u_mbist.u_smp0.element[0]` to `u_sram_smp0.g_observe.observe[31]` | +212 ps, `u_mbist.u_smp0.element[0]` to `u_sram_smp0` `wd_in[251]` |
| shift (10 ns) | +4,658 ps, `u_tap.state[1]` to `u_tap.tdo` | +9,106 ps, as in func |

The ECO's record (`runs/coverage_eco.rst`) gives the paths that the test points touch before and after: the worst functional read lost 32 ps and the BIST read to the comparators 223 ps, both with positive slack.

## Netlist simulations

The final netlist runs the testbench at gate level inside sign-off (`gatesim/final`), and the project's scan check flushes every chain of it. The BIST, fault and TAP lines are from those runs of the release 1.1 build, which release 1.3 repeats with the same results (24 of 24 gate-level items pass). The others are quoted from `make signoff` on the clean checkout of bcea351.

| Run | Shows | Line from the report |
|---|---|---|
| `run.test=bist.seed1` | clean macros pass | `REPORT bist clean engine 7 (demote header, u_sram_hdr): done 1 pass 1` (and engines 0 to 6 alike) |
| `run.test=faults.seed1` | a fault in each of the eight macros is reported at its address | `REPORT bist fault engine 0 (predictor table 0, u_sram_tbl0) address 0x28 bit 27 stuck at 0: fail reported at address 0x28, done 1 pass 0` (and engines 1 to 7 alike) |
| `run.test=tap.seed1` | one TAP of 64 | `REPORT tap chain 64: IDCODE 0x1db01001 read with 63 TAPs in BYPASS, IR shift 256 bits, DR shift 95 bits` |
| `make check-scan` | scan flush | `check-scan: PASS (16 chains of 326 to 327 flops, 326 to 327 shift cycles; flushed 5363 bits through 16 chains in 662 cycles)` |
| `make check-test-points` | the input registers take their chain neighbours' bits, each bypass returns its macro's write data, all inert at `test_mode` 0 | `check-test-points: PASS (7869 unloaded bits, 6400 bypass mux outputs (6243 known), 3740 bits alike at test_mode 0; 27 s)` |
| `make patterns-sim-parallel` | every production pattern on the final netlist | `patterns-sim-parallel: PASS (parallel, 8936 patterns, 45270713 strobes, 73 s)` |
| `make patterns-sim-serial` | patterns of each class shifted through all 16 chains | `patterns-sim-serial: PASS (serial, 97 patterns, 492382 strobes, 260 s)` |
| `make patterns-sim-random` | every pattern with random free inputs in capture | `patterns-sim-random: PASS (random, 8936 patterns, 45270713 strobes, 48 s)` |
| `make patterns-sim-stale` | no pattern relies on a two-cycle path launched at the pulse before | `patterns-sim-stale: PASS (parallel, 8936 patterns, 45270713 strobes; 5237388 pin pulses after the first, 922526 with a stale value; 120 s)` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off checks of the lock, the design description, the testbench, coverage and mutants on release 1.0, then synthesis and the layout flow through detailed placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout and the floorplan and scan check. For release 1.3 it then synthesizes the patched copy, runs the same bench, coverage and mutant checks on it (the learning bench's start of target 1 included), proves the patched netlist equal to the patched RTL, checks that synthesis kept the 121 new flops, runs the testbench's test point run and `make learning-short`. Last, `make atpg-ci` generates stuck-at patterns for the placed netlist of release 1.0, simulates all of them on that netlist and plants eight detected faults, each of which must fail them; the coverage targets are not judged on this short set. It took 15 minutes on a clean checkout of commit fb92dc1, with an empty home folder.

- `make bench` runs the twelve testbench runs of release 1.0 in the simulator. `make eco-source` writes the patched copies of release 1.1 (`build/eco/src`, `eco/regions.patch`) and release 1.3 (`build/eco2/src`, both patches in order), each with its own design file.
- `make signoff` builds release 1.0 from synthesis to GDS, runs the release 1.1 ECO and the coverage ECO on it (`make eco-layout`, `make eco2-layout`), and then the whole sign-off of the coverage ECO, the power and IR checks of the BIST workload, the checks of both ECOs' cell lists, the mutant proofs, the test point runs (synthesis keeps the new flops, the testbench's test point run, the proof at `test_mode` 0, the netlist check through the chains), the project's own checks on the layout (four-state reset, scan flush, clock insertion and skew, clock-tree slew, SLVT share and utilization, the pin order and the views read into a parent), the table of the paths that the ECO touched, the views with the production patterns, and the pattern checks. Every check that the project writes runs with a bad case that it must fail. It took 136 minutes on a clean checkout of commit bcea351, with 4 threads for the layout and the pattern generator. `make signoff-release12` and `make signoff-release10` sign off the earlier releases as they were released.
- `make eco2-views` writes the hand-off views of release 1.3 into `build/eco2/views`: the GDS, the abstract LEF with supply pins on M8 and M9, Liberty models at SS and FF (each corner in a session of its own), the netlist, the SPEF, the constraints of each of the five modes, the scan chain order and the STIL patterns. The pin order, which both ECOs keep, is compared with the committed order in `views/`.
- `make atpg` generates the production patterns from the release 1.3 views into `build/eco2/atpg` (fault list, patterns, STIL file, coverage report and the list of boundary faults), in about an hour on 4 threads, and `make atpg-checks` runs every check of them: the planted clock-network faults, the coverage report against the targets and `signoff/pending`, the capture-mode masks, the STIL file on the final netlist with the chains loaded in parallel, shifted serially, with random free inputs and with the two-cycle paths held stale, 200 planted faults, 60 proofs of undetectable faults with the equivalence checker, and the launch toggles with the IR run of the worst pattern.
- `make eco2-paths` times the paths that the test points touch on the release 1.1 and 1.3 layouts.
- Release 1.4's pieces, while it is in progress: `make eco3-source` (also run by `make eco-source`) writes the copy with all three patches into `build/eco3/src`, `make eco3-synth`, `make eco3-flops`, `make eco3-testpoints` and `make eco3-equiv` (each with its `-bad` case) synthesize it, check that synthesis keeps the 100 observation flops, check every observation flop against the parity of its sources in the testbench and prove the netlist equal to release 1.3 at `test_mode` 0. The pattern settings of release 1.4 are `ATPG_MASKS_CROSSING=held` (with `make atpg-masks-endpoint-bad`), `ATPG_DRIVEN=tms` and the generator's `--abort-pass-conflicts`; the defaults rebuild release 1.3's files byte for byte. `flow/eco_observe.py` edits the observation points into a netlist for a bound run, and `flow/eco_spares.tcl` places the spare cells, whose list the scan check takes (`make check-scan-spares-bad`).
- `make learning` measures the four prediction targets on release 1.1, `make learning-release10` shows release 1.0 missing target 1, and `make learning-thresholds` repeats the targets at THRESHOLD 3, 4, 6 and 8 (outside sign-off, 30 to 40 s each).
- `make mutant-proofs` proves the three surviving mutants equal at their unit's ports, and `make mutant-proofs-bad` shows each proof failing on a mutant that does change them (`tests/proofs/README.rst`).
- `make model` runs the two protocol models (Debian's rumur, outside CI).

Required tools: the `signoff` command (the project's sign-off), Verilator, SymbiYosys with Yosys and z3, OpenROAD, KLayout, Python 3, g++ with the CaDiCaL solver library (Debian's `libcadical-dev`, for the pattern generator) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).

## What is open

- Release 1.4 is not finished. Its bound has not been repeated with `tms` driven and the abort pass at 2,000 conflicts on the netlist with the points (the run at 10,000 conflicts hit the generator's time limit, which counts the whole run, and left later phases untried), so the expected 84% is an estimate, and the shortfall of about 7 points against 91% is recorded by cause. The first ECO layout leaves 0.4 ps of the 80 ps skew limit with the macro pins, fails sign-off's `rtl` check for reasons not yet found, and has no views or patterns. The mutant proof of mutant 13 does not build on the release 1.4 sources. The generator's make rule does not run again when only `ATPG_ARGS` changes. The release 1.3 restitch (`flow/eco_coverage_scan.tcl`) can cut a chain link at a buffer that also drives logic, which the release 1.4 stage avoids and which did not happen in release 1.3's layout.
- The transition coverage target is missed and stands in `signoff/pending`: 69.03% against 90% (69.28% with the clock-network faults credited where planted faults fail). Three attempts were made (the ECO's observation points, generator effort, the macro class per bypass flop). The rest is solver aborts in the address match and the BIST compare (13.1 points), clock-network faults that count only at planted sites (11,723 faults not credited, 5.7 points), possibly detected faults (5.6 points), faults behind the TAP and functional inputs (4.0 points) and behind macro reads (3.1 points), and faults seen only at masked crossing flops (1.2 points). Even with every possibly detected and aborted fault detected the ceiling is 84.9%, so closing it needs more test points (about 20 observation flops on the crossing cones and the macros' address and control pins for 1.9 points) and credit for the clock network, which only planting every site could give.
- The release 1.3 figures credit the clock network from 40 sampled sites of each kind, edge and clock (505 of its 12,222 transition faults). `make check-planted-clock-faults` now plants every site (6,111 on release 1.3, both edges, every pattern class of its clock), which on release 1.3's set credits 11,740 faults (74.72%), in 88 minutes at 4 jobs on a loaded machine and an expected 30 to 40 minutes at 8 jobs. Lockup-latch and macro clock pins are not planted, and the planted faults are delays of a whole edge.
- The bypass cells are AO22x1 cells held from repair, so that their pins keep their roles in the two-cycle constraint. On the BIST read paths they drive the loads that the macro pins drove, and those paths lost 223 ps (still +128 ps). Sizing them by their load in the netlist step was not tried.
- The ECO routed every signal net again, since the incremental route left 7,200 router markers beside the sampler pins; the clock nets kept their wires. `clk` insertion grew from 199 to 223 ps and skew from 41 to 56 ps (73 ps with the macro pins, against 80 ps), because the 121 new flops joined existing leaves.
- The worst capture launch toggles 4.26 times the workload's flops (release 1.2: 1.66 times), and 8,799 of the 8,936 patterns are over 1.25 times. The IR run of the worst launch passes (2.13%), but it uses clocks that run free at their capture periods, so the tester's 10 ns shift was not kept, and most of its 83.1 mW is the macros' fixed estimate. The die must allow 5.3 W if all 64 copies capture together.
- Hold repair still places about 800 delay cells after the clock tree (1,189 in release 1.1). They sit on the input ports, which are timed from the mean clock arrival with no delay outside, and on the SRAM inputs, which need 50 ps of hold (`runs/hold_repair.rst`).
- The rtl check pairs the training queue's flops by function, because the release 1.1 ECO kept their release 1.0 names and the narrower entry gives those names to other bits. The patched netlist is proved equal to the patched RTL in CI, and sign-off's equiv check proves the layout equal to that netlist. The proof of release 1.3 against release 1.1 at `test_mode` 0 uses release 1.1's routed netlist as reference, since against the RTL the checker found no register relation within 1,200 s.
- The testbench's test point run reaches inside the design to set the control flops, which sign-off's bench may not, so it runs outside sign-off, and sign-off's branch coverage (99.4%) misses the bypass arms of two wrappers.
- Sign-off reads figures from the main bench only, so the prediction targets are not sign-off goals. More than two PCs at once were not measured.
- The three surviving mutants (13, 24 and 108) are proved equal at the ports of their own unit, not of the whole block, on the release 1.1 sources, which the test points do not change there.
- The views were read into a generated parent of one instance by the views check, not into the die's own design. The model's delay arcs are nominal, so a parent must apply the block's 5% OCV.
- Hold at FF keeps 7.6 ps inside the block. Flat timing of the block inside the die, with the die's own clock arrivals and wires at the ports, was not run; hold inside a block can read a few ps worse there, so the margin is small.
- The ATPG untestable faults rest on the generator's own proofs; only undetectable faults are proved again by the equivalence checker. The pattern simulations run without cell delays.
- The SRAMs have a typical-only timing view.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets, and the coverage test change with its measured bounds
- `doc/layout.png`: the release 1.3 layout, drawn by `flow/image.tcl` (`make eco2-image`) from the clean-checkout build of commit bcea351
- `doc/interface.rst`: every port, register, cycle and reset rule, and the test points
- `doc/integration.rst`: integration notes, including the bump offset, supplies, clock figures, views and what the die drives in test
- `doc/test.rst`: scan chains, the production patterns and their coverage, BIST, the TAP instruction table and the tester sequence for one TAP of 64
- `doc/design_review.rst`: the design review table
- `atpg/`: the production-pattern generator, the STIL writer, the coverage report and the make rules of the pattern checks
- `eco/`: the patches of releases 1.1 and 1.3 to the RTL and bench, and the make rules of both ECOs
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the pin order of each edge, which the floorplan follows
- `signoff/pending`: every target that is not met or not yet run
