# Ragwort-DBP

Ragwort-DBP is the dead-block predictor and demote buffer beside the private L2 of one server core. For every lookup and fill it answers, four cycles later, whether the line is likely dead, from three tables of counters indexed by a signature of the PC and by two folds of the line's 16 MB region, and it learns from a sampler of 64 L2 sets. Lines that the L2 demotes are staged in a 64-entry buffer, checked against fills, snoops and stores in the next cycle, and sent east on a credit-based 576-bit mesh channel. The block is one flat ASAP7 hard block at 1.0 GHz with eight SRAM macros, full scan in 16 chains, a March C- BIST engine for each macro and an IEEE 1149.1 TAP. The die carries 64 copies of it.

<img src="doc/layout.png" width="320" alt="routed layout">

**Status: release 1.5 (commit 1a10d8d), sign-off open on one tool row, with the transition coverage target missed and listed as pending.** Release 1.5 mends the BIST results, which releases 1.0 to 1.4 cleared at `rst_n`, while the TAP could capture them straight from the `clk` flops. In release 1.5 no reset changes DONE, PASS and FAIL_ADDR, and only the start of their engine's run clears them. The mend is a fourth patch of the RTL and bench (`eco/results.patch`), and it is drawn as a change of metal and vias alone on release 1.4's routed database: 48 of the spare cells that release 1.4 placed take it, and no cell is placed, moved, resized or removed (`runs/metal_eco.rst`). The bench's new reads across every reset fail on release 1.4's RTL and pass on release 1.5's RTL and final netlist.

The whole sign-off run of the release 1.5 configuration passed 28 checks and recorded its figures in `runs/signoff.csv` (SIGNOFF OPEN). Its frozen check finds the base layers unchanged. Its `rtl` check reports the same nine predictor registers and 128 table macro pins as for release 1.4, none of them touched by the change, and stays in `signoff/pending` as a tool row, with `make eco4-equiv` proving the synthesis netlist equal to the patched RTL and sign-off's equiv proving the layout equal to that netlist. The production patterns, generated again on the release 1.5 netlist with release 1.4's settings, reach 98.57% stuck-at and 82.53% transition test coverage with the clock credit (release 1.4: 98.57% and 82.54%), so the stuck-at target is met and the transition target of 90% stays missed, with this figure and its causes in `signoff/pending`. The figures below come from these runs of commit fcade47. `make signoff` on a clean checkout of commit 1a10d8d, beside the lock, rebuilt release 1.0, the three ECOs and the metal change to the same netlists and DEF, and the same fault list, patterns and STIL file, byte for byte. Its sign-off gave SIGNOFF OPEN with 29 checks passed, the lock and record checks among them, and only the tool row open, and every other step passed, so that `make` ended with exit status 0 after 252 minutes. Release 1.5 is commit 1a10d8d. Commit fb99981 adds a check of the BIST hold's length to the bench's bist test, with its bad case and the figure in the interface notes, and changes no RTL, script or layout (`runs/bist_hold.rst`); the commits after it change only documents and records. `make signoff` on a clean checkout of fb99981, beside the lock, rebuilt the layouts and gave the same sign-off (SIGNOFF OPEN, 29 passed, only the tool row open), with the new check passing in every gate-level bist run of the final netlist. The BIST power and IR run, every cell-list check and bad case, the proofs, the test point runs, the own checks, the path table and the views passed, and the pattern generator gave the same figures (9,313 patterns, 98.57% stuck-at, 76.88% transition before the clock credit). That run was stopped at the end of the session in the clock-network plants, the first of the pattern checks. Beside it, the parallel, serial and random pattern simulations and their bad case passed on its build, and the other pattern checks did not run. The open points are listed at the end.

Release 1.4 (commit 1036bc9) passed `make signoff` on its own build. `make signoff-release14` builds it again with its own settings and patterns: run on this machine's build at commit 1a10d8d, beside the clean run, it ended with exit status 0 after 263 minutes, with SIGNOFF OPEN (29 passed, release 1.4's rtl tool row open) and release 1.4's pattern figures (9,334 patterns, 98.57% stuck-at and 82.54% transition test coverage with 12,211 clock faults credited, worst launch IR 2.19%). Release 1.3 (commit bcea351) was signed off with SIGNOFF PASS by `make signoff` on a clean checkout in 136 minutes, and `make signoff-release13` still builds it. `make signoff-release12` builds release 1.2 (commit b31beda) and `make signoff-release10` release 1.0; release 1.1 is commit e229e5a. CI (`.ci/run` with an empty home folder) passed on clean clones of commit 21d7541 in 16 minutes, of commit a914a04 in 23 minutes, of commit 1a10d8d in 20 minutes and of commit fb99981 in 51 minutes, the last three beside other runs.

## Targets

Figures are from the release 1.5 runs named above: the whole sign-off run of the metal change (`signoff run signoff/ragwort_dbp_eco4.toml --record`), the BIST workload's power and IR checks (`signoff/ragwort_dbp_eco4_bist.toml`), the project's own checks on its layout (`make eco4-checks`), the path table (`make eco4-paths`), the views (`make eco4-views`) and the pattern run (`make atpg`). Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's SRAM power estimates, so they are estimates. Release 1.4's figures, where they differ, are in brackets.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock `clk` | 1.0 GHz, SS 0.63 V 100 C with 5% OCV | setup slack >= 0 in every mode and corner (worst register path +60 ps, see below) (+61) | yes |
| Hold, SS and FF | >= 0 | +23.8 ps at SS, +9.6 ps at FF (+22.3, +9.7) | yes |
| Register clock, TCK, scan shift | 200 MHz, 50 MHz, 100 MHz | met in every mode | yes |
| Insertion delay on `clk` | <= 350 ps | 223 ps mean (sign-off), 273 ps worst pin with macros (own check, SS), the clock tree of release 1.4 unchanged | yes |
| Skew on `clk` | <= 80 ps | 61 ps (sign-off), 79.6 ps with macro clock pins (own check, SS) | yes |
| Answer latency | fixed, <= 7 cycles | 4 cycles after the port register; counter bypass to the next cycle | yes |
| Event rate | 1 per cycle | 1.0 (`+test=workload`) | yes |
| Demote rate | 0.5 lines per cycle | 0.5 (`+test=workload`) | yes |
| Static IR drop, workload | 2.4% (3% at 1.25 times) | 2.08%, bumps on a 50 um checkerboard | yes |
| Static IR drop, all BIST engines | 3%, held to the same 2.4% | 2.06% | yes |
| SLVT share | <= 25% of cells | 2.0% | yes |
| Cells | ceiling 50,000 | 25,863 synthesized, 31,789 placed, the same cells as release 1.4 (25,845 synthesized) | yes |
| Outline | frozen die of 23,970 um2 or less, about 1.6:1 | core 111.7 x 179.3 um (1.60), die 124.7 x 192.2 um, 60.1% final | yes |
| Layers | signals M1 to M7, power M8 and M9 | as required | yes |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 333 to 334 flops, 3 lockup latches, the 58 spare flops off the chains, flush through every chain passes | yes |
| Power | none | 72.6 mW at the workload and 68.8 mW with all BIST engines | |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, LVS clean, 0 router markers | yes |
| RTL against the final netlist | proved | open: a tool row in `signoff/pending`; the synthesis netlist is proved equal to the patched RTL at `test_mode` 0 by `make eco4-equiv`, and the layout equal to that netlist by sign-off's equiv | tool |
| Mutants | 85% and 70% | 28 of 30, 19 of 20; the three survivors (14, 25 and 105) proved equal at their unit's ports on the release 1.5 sources | yes |
| Coverage | 90% | 100% of lines, 99.4% of branches (the bypass arms of two wrappers, which only the test point run reaches) | yes |
| Metal change (own goals) | metal and vias alone: no cell added, moved, resized or removed, base layers unchanged | 0 of each, base layers unchanged (sign-off's frozen check), 48 spares put to use, 116 nets routed again | yes |
| BIST results through every reset | held from a run's end to the next start (*Ragwort-DBP interface*, section TAP) | the bench's reads after `rst_n` at its minimum length, `reg_rst_n`, `trst_n`, a TMS reset and across captures pass on the RTL and the final netlist, and fail on release 1.4's RTL | yes |
| Hold at FF (own goal) | >= 5 ps, since the block is not timed flat in the die | +9.6 ps | yes |
| Spare cells | about 2% of the logic cells, a cluster within about 15 um of every cell | 58 clusters of 12 cells placed in release 1.4, 580 gates and flops (2.01% of 28,899 logic cells) and 116 tie cells; 623 left after release 1.5 and listed in the views | yes |
| Observation points inert at `test_mode` 0 | equal to release 1.3 | proved on release 1.4's synthesized and routed netlists (`make eco3-equiv`, `make eco3-equiv-layout`), each with a bad case; release 1.5 keeps the points as they are | yes |
| Stuck-at test coverage | 98%, every fault but the boundary class | 98.57% (93.67% with the boundary class) (98.57%) | yes |
| Transition test coverage | 90%, every fault but the boundary class | 82.53% with the clock network credited where planted faults fail, 76.88% without, 78.26% with the boundary class (82.54%) | no, pending |
| Production patterns | none | 9,313 patterns, 3,175,581 tester cycles, 31.6 ms a copy at the 100 MHz shift, after compaction from 20,727 patterns and 70.3 ms (9,334, 31.7 ms) | |
| Static IR drop, launch of the worst pattern | 2.4% | 2.19% at 83.6 mW, 4.19 times the workload's flop toggles (2.19%) | yes |
| Prediction targets (plan) | see *Ragwort-DBP plan*, section Prediction targets | all four met at THRESHOLD 5 (release 1.1 RTL; the test points change no function, and release 1.5 changes only the BIST results) | yes |

Sign-off reports a setup slack of exactly 0 because the lockup latches borrow time. `checks/setup_paths.py` reads the per-endpoint slacks of the sign-off timing at SS and leaves the latches out:

| Mode | Worst register to register | Worst register to SRAM |
|---|---|---|
| func, tap | +66 ps, `u_mbist.u_smp0.element[0]` to the observation flop `u_sram_smp0.g_observe.observe[11]` | +69 ps, `u_predictor.queue_count[0]` to `u_sram_tbl2` `raddr_in[0]` |
| capture | +60 ps, `u_mbist.u_dat1.busy` through the one-cycle bypass of `u_sram_dat1` to `u_mbist.u_dat1.u_check.compare_observe[11]` | +69 ps, as in func |
| bist | +66 ps, as in func | +214 ps, `u_mbist.u_smp0.element[0]` to `u_sram_smp0` `wd_in[251]` |
| shift (10 ns) | +4,658 ps, `u_tap.state[1]` to `u_tap.tdo` | +9,069 ps, as in func |

The metal change's record (`runs/metal_eco.rst`) gives the path table on the release 1.4 and 1.5 layouts: the paths into the BIST results keep +116 ps of setup at SS, and the others stay within 1.3 ps of release 1.4's. The last ECO's record (`runs/last_eco.rst`) gives the paths that the points touch before and after. The functional read of the sampler macros lost 24.5 ps (+36.3 to +11.8 ps), because the BIST compare points tap the read data, and the BIST read to the comparators lost 79.5 ps (still +48.4 ps).

## Netlist simulations

The final netlist runs the testbench at gate level inside sign-off (`gatesim/final`), and the project's scan check flushes every chain of it. The BIST, fault, TAP and BIST results lines are from those runs in the recorded sign-off run of release 1.5 (24 of 24 gate-level items pass), and the others from the release 1.5 runs named above.

| Run | Shows | Line from the report |
|---|---|---|
| `run.test=bist.seed1` | clean macros pass | `REPORT bist clean engine 7 (demote header, u_sram_hdr): done 1 pass 1` (and engines 0 to 6 alike) |
| `run.test=faults.seed1` | a fault in each of the eight macros is reported at its address | `REPORT bist fault engine 0 (predictor table 0, u_sram_tbl0) address 0x28 bit 27 stuck at 0: fail reported at address 0x28, done 1 pass 0` (and engines 1 to 7 alike) |
| `run.test=tap.seed1` | one TAP of 64 | `REPORT tap chain 64: IDCODE 0x1db01001 read with 63 TAPs in BYPASS, IR shift 256 bits, DR shift 95 bits` |
| `run.test=bist.seed1` | results of a failing run kept through `rst_n` alone | `REPORT bist results after rst_n, engine 5 failed: BIST_STATUS 0x00002c000000001bffe, DONE 0xff PASS 0xdf FAIL_ADDR 0x00016000000000` (and after `reg_rst_n`, `trst_n` and a TMS reset alike) |
| `run.test=bist.seed1` | no result bit changes while `rst_n` meets a capture | `REPORT bist results around rst_n 500 ps before a capture: 4 of 4 scans as expected` |
| `run.test=bist.seed1` | BIST hold length on an empty buffer (the clean run of fb99981) | `REPORT bist hold MASK 0x01: dl_ready low for 1290 cycles, expected 1290` (and 650 cycles for MASK 0x20 and 0x80) |
| `make check-scan` | scan flush, spares off the chains | `check-scan: PASS (16 chains of 333 to 334 flops, 333 to 334 shift cycles, 58 listed spare flops off the chains; flushed 5487 bits through 16 chains in 676 cycles)` |
| `make check-test-points` | the input registers take their chain neighbours' bits, each bypass returns its macro's write data, all inert at `test_mode` 0 | `check-test-points: PASS (7969 unloaded bits, 6400 bypass mux outputs (5856 known), 3760 bits alike at test_mode 0; 35 s)` |
| `make patterns-sim-parallel` | every production pattern on the final netlist | `patterns-sim-parallel: PASS (parallel, 9313 patterns, 48150839 strobes, 84 s)` |
| `make patterns-sim-serial` | patterns of each class shifted through all 16 chains | `patterns-sim-serial: PASS (serial, 97 patterns, 506523 strobes, 201 s)` |
| `make patterns-sim-random` | every pattern with random free inputs in capture and `tms` as driven | `patterns-sim-random: PASS (random, 9313 patterns, 48150839 strobes, 68 s)` |
| `make patterns-sim-stale` | no pattern relies on a two-cycle path launched at the pulse before | `patterns-sim-stale: PASS (parallel, 9313 patterns, 48150839 strobes; 6209922 pin pulses after the first, 1094106 with a stale value; 136 s)` |
| `make check-planted-clock-faults` | every clock-network site, both edges, planted alone | `check-planted-clock-faults: PASS (0 credited clock faults fail their patterns; 12422 faults at 6211 sites tabled; 36700 runs in 188 lists, 4180 s)` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off checks of the lock, the design description, the testbench, coverage and mutants on release 1.0, then synthesis and the layout flow through detailed placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout and the floorplan and scan check. For release 1.5 it then synthesizes the patched copy, runs the same bench, coverage and mutant checks on it (the learning bench's start of target 1 included), proves the patched netlist equal to the patched RTL, checks that synthesis kept the 100 observation flops, runs the testbench's test point run and `make learning-short`. Last, `make atpg-ci` generates stuck-at patterns for the placed netlist of release 1.0, simulates all of them on that netlist and plants eight detected faults, each of which must fail them; the coverage targets are not judged on this short set. It took 16 minutes on a clean clone of commit 21d7541, 23 minutes on one of a914a04 and 51 minutes on one of fb99981, with an empty home folder, the last two beside other runs.

- `make bench` runs the twelve testbench runs of release 1.0 in the simulator. `make bench-hold-bad` runs the bist test with the wait before the BIST engines' start inverted, and passes only when the test fails on the length of the hold (`runs/bist_hold.rst`). `make eco-source` writes the patched copies of release 1.1 (`build/eco/src`, `eco/regions.patch`), release 1.3 (`build/eco2/src`, both patches in order), release 1.4 (`build/eco3/src`, three patches) and release 1.5 (`build/eco4/src`, all four patches in order), each with its own design file.
- `make signoff` builds release 1.0 from synthesis to GDS, runs the three ECOs and the metal change on it in turn (`make eco-layout`, `make eco2-layout`, `make eco3-layout`, `make eco4-layout`), and then the whole sign-off of the metal change, the power and IR checks of the BIST workload, the checks of the ECOs' cell lists, the bad cases of the metal plan's check, of the new bench reads and of the BIST hold length, the mutant proofs, the observation point runs (synthesis keeps the new flops, the testbench's test point run), the proof of the synthesis netlist against the patched RTL, the test point run through the chains of the final netlist, the project's own checks on the layout (four-state reset, scan flush with the spare list, clock insertion and skew, clock-tree slew, SLVT share and utilization, the pin order and the views read into a parent), the table of the paths that the ECO touched, the views with the production patterns and the spare list, and the pattern checks. Every check that the project writes runs with a bad case that it must fail. It uses 4 threads for the layout and 8 for the pattern generator and the clock-network plants. `make signoff-release14`, `make signoff-release13`, `make signoff-release12` and `make signoff-release10` sign off the earlier releases as they were released.
- `make eco4-views` writes the hand-off views of release 1.5 into `build/eco4/views` (`make eco3-views` those of release 1.4 into `build/eco3/views`): the GDS, the abstract LEF with supply pins on M8 and M9, Liberty models at SS and FF (each corner in a session of its own), the netlist, the SPEF, the constraints of each of the five modes, the scan chain order, the STIL patterns and the spare-cell list. The pin order, which every ECO keeps, is compared with the committed order in `views/`.
- `make atpg` generates the production patterns from the release 1.5 views into `build/eco4/atpg` (fault list, patterns, STIL file, coverage report and the list of boundary faults), in about 35 minutes on 8 threads, and `make atpg-checks` runs every check of them: the planted clock-network faults at every site (about 40 minutes at 8 jobs), the coverage report against the targets and `signoff/pending`, the capture-mode masks, the STIL file on the final netlist with the chains loaded in parallel, shifted serially, with random free inputs and with the two-cycle paths held stale, 200 planted faults, 60 proofs of undetectable faults with the equivalence checker, and the launch toggles with the IR run of the worst pattern.
- `make eco4-paths` times the path table, with the paths into the BIST results, on the release 1.4 and 1.5 layouts, and `make eco3-paths` the paths that the observation points touch on the release 1.3 and 1.4 layouts.
- Release 1.5's own pieces: `make eco4-source`, `make eco4-synth`, `make eco4-equiv` (with `eco4-equiv-bad`), `make eco4-testpoints` and `make eco4-results-bad`, which runs the new bench reads on release 1.4's RTL and must fail. `flow/eco_metal.py` plans the metal change from the routed release 1.4 netlist and its spare list, and `make eco4-metal-plan-bad` shows its check failing on a plan with the wrong reset level.
- Release 1.4's own pieces: `make eco3-source`, `make eco3-synth`, `make eco3-flops`, `make eco3-testpoints`, `make eco3-equiv` and `make eco3-equiv-layout` (each check with its `-bad` case) synthesize the patched copy, check that synthesis keeps the 100 observation flops, check every observation flop against the parity of its sources in the testbench and prove the synthesized and the routed netlist equal to release 1.3 at `test_mode` 0. `flow/eco_observe.py` finds the observation points' nets in the routed netlist, and `flow/eco_spares.tcl` places the spare cells, whose list the scan check and the pattern generator take (`make check-scan-spares-bad`, `make atpg-model-spares-bad`).
- `make learning` measures the four prediction targets on release 1.1, `make learning-release10` shows release 1.0 missing target 1, and `make learning-thresholds` repeats the targets at THRESHOLD 3, 4, 6 and 8 (outside sign-off, 30 to 40 s each).
- `make mutant-proofs` proves the three surviving mutants equal at their unit's ports on the release 1.5 sources, and `make mutant-proofs-bad` shows each proof failing on a mutant that does change them (`tests/proofs/README.rst`).
- `make model` runs the two protocol models (Debian's rumur, outside CI).

Required tools: the `signoff` command (the project's sign-off), Verilator, SymbiYosys with Yosys and z3, OpenROAD, KLayout, Python 3, g++ with the CaDiCaL solver library (Debian's `libcadical-dev`, for the pattern generator) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).

## What is open

- Sign-off's `rtl` check stands in `signoff/pending` as a tool row. Against the patched RTL it finds nine predictor registers (`ev_pred_dead`, `match_newer`, `match_older` and `newer_count` of tables 0 and 2) and 128 write pins of the `u_sram_tbl0` and `u_sram_tbl2` macros different, and leaves 68 of the 80 BIST compare flops undecided, as it did for release 1.4, on whose layout it passed against release 1.3's RTL and against the patched RTL without the compare flops. None of the 72 flops that release 1.5 changes is among them. Equiv proves the layout equal to the patched synthesis netlist, and `make eco4-equiv` proves that netlist equal to the patched RTL at `test_mode` 0. The registers named are fed by the training queue, which `[[retimed]]` lists since the release 1.1 ECO kept its release 1.0 flops, so they rest on rtl's random runs and not on a proof in any release. The cause inside the check was not found. Run again alone on the release 1.5 build with the same signoff version (1.6d), the check reported the same items.
- The BIST results hold no defined value before the first run after power-up, since no reset may clear them. A tester must start a run before it reads them.
- The transition coverage target is missed and stands in `signoff/pending`: 82.53% against 90% with the clock network credited by its planted runs, after four attempts (release 1.4 gave 82.54%, and release 1.5 adds no test point). Of the 17.47 points lost, 6.92 are solver aborts (5,832 faults in the address match outside the groups, 3,281 at release 1.3's bypass muxes), 3.43 the unearned half of the possibly detected faults, 2.88 faults seen only through macro reads, 2.65 faults behind inputs that capture leaves unknown, 1.50 faults untestable under the test-mode constraints and 0.08 clock-network faults that no planted run fails. Counting every aborted and possibly detected fault as detected gives about 92.9%, so generator effort alone would have to resolve about 7.5 of those 10.4 points. More observation points on the match logic outside the groups and on the bypass muxes would now need the spare cells (58 flops and 58 XOR2 gates in metal-only changes), since release 1.4 was the last base-layer change.
- The layout keeps 79.6 ps of clock skew with the macro pins against the 80 ps limit, a margin of 0.4 ps, which release 1.5 leaves as it was. The functional read of the sampler macros lost 24.5 ps to the compare taps on their read data and keeps +11.8 ps.
- The clock-network plants cover every site of the flops, clock gates and tree buffers, but not the clock pins of the lockup latches and macros, and each planted fault is a delay of a whole edge. 170 clock-network faults have no failing planted run.
- The worst capture launch toggles 4.19 times the workload's flops, and 9,069 of the 9,313 patterns are over 1.25 times. The IR run of the worst launch passes (2.19%), but it uses clocks that run free at their capture periods, so the tester's 10 ns shift was not kept, and most of its 83.6 mW is the macros' fixed estimate. The launch toggle check compares the list with the simulation flop by flop on nine patterns only, and until release 1.5 it read the falling-edge flop `u_tap.tdo` too early, which no earlier sample showed. The die must allow 5.4 W if all 64 copies capture together.
- The sample of undetectable faults that the equivalence checker proves again holds 12 unused faults, all on spares, so the other unused faults are seldom proved. The stuck-at abort pass had nothing to try, and 1,285 stuck-at faults stay aborted.
- `make signoff` has not run to its end since commit fb99981 added the hold length check. Its run on a clean checkout passed every step before the pattern checks and was stopped in the first of them, the clock-network plants. The stale-path simulation, the planted faults, the fault proofs and the launch check have not run on that build.
- The bench measures the BIST hold only for a request that finds the buffer empty and no sweep under way, since the interface gives no length for a request that waits (`runs/bist_hold.rst`).
- `make signoff-release13` has not been run since the generator's run became a content stamp, so its first run regenerates release 1.3's patterns once, which should give the same files.
- The metal change leaves the paths into the BIST results with +116 ps of setup at SS (+206.5 ps in release 1.4), and uses 48 of the 580 spare gates and flops, in 16 of the 58 clusters.
- Hold repair still places about 800 delay cells after the clock tree (1,189 in release 1.1). They sit on the input ports, which are timed from the mean clock arrival with no delay outside, and on the SRAM inputs, which need 50 ps of hold (`runs/hold_repair.rst`).
- The release 1.3 restitch (`flow/eco_coverage_scan.tcl`) can cut a chain link at a buffer that also drives logic, which the release 1.4 stage avoids and which did not happen in release 1.3's layout.
- The testbench's test point run reaches inside the design to set the control flops, which sign-off's bench may not, so it runs outside sign-off, and sign-off's branch coverage (99.4%) misses the bypass arms of two wrappers.
- Sign-off reads figures from the main bench only, so the prediction targets are not sign-off goals. More than two PCs at once were not measured.
- The three surviving mutants are proved equal at the ports of their own unit, not of the whole block, with the tables' test bypass held off as at `test_mode` 0.
- The views were read into a generated parent of one instance by the views check, not into the die's own design. The model's delay arcs are nominal, so a parent must apply the block's 5% OCV.
- Hold at FF keeps 9.6 ps inside the block. Flat timing of the block inside the die, with the die's own clock arrivals and wires at the ports, was not run; hold inside a block can read a few ps worse there, so the margin is small.
- The ATPG untestable faults rest on the generator's own proofs; only undetectable faults are proved again by the equivalence checker. The pattern simulations run without cell delays.
- The SRAMs have a typical-only timing view.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived budgets, and the coverage test change with its measured bounds
- `doc/layout.png`: the release 1.5 layout, drawn by `flow/image.tcl` (`make eco4-image`) from the build of this tree that the release 1.5 figures come from
- `doc/interface.rst`: every port, register, cycle and reset rule, the test and observation points, and the views
- `doc/integration.rst`: integration notes, including the bump offset, supplies, clock figures, views, what the die drives in test and how a metal-only change uses the spares
- `doc/test.rst`: scan chains, the production patterns and their coverage, BIST, the TAP instruction table and the tester sequence for one TAP of 64
- `doc/design_review.rst`: the design review table
- `atpg/`: the production-pattern generator, the STIL writer, the coverage report and the make rules of the pattern checks
- `eco/`: the patches of releases 1.1, 1.3, 1.4 and 1.5 to the RTL and bench, and the make rules of the three ECOs and the metal change
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the pin order of each edge, which the floorplan follows
- `signoff/pending`: every target that is not met or not yet run
