Sign-off record 6: per-table indices and release 1.0
====================================================

The three predictor tables held the same counters, because each index was a rotation of one 12-bit signature (design review R25). Tables 1 and 2 now add two folds of address bits 24..4 to the signature, and the forwarding compares each table's own index (commit a802de3). The changed plan was read by one reviewer with the requirements and the plan alone, and the six findings are R29 to R34 of the review table. Two of them changed the RTL as well: the plan's wording of the forwarding compares (R31, the RTL already compared both stages) and the sweep of all five predictor and sampler macros after a BIST run that tested part of them (R32). MANUFACTURER became a parameter of the top, as the interface already said.

The new indices add about 160 flip-flops, and synthesis gives 22,868 cells against 22,157 before. The outline and the committed pin order held, and the layout closed on them.

Runs
----

The layout of the new RTL with the flow of eb17e37 placed 3,919 hold delay cells. The cause and the trials are in ``runs/hold_repair.rst``, rows 13 to 20 of the run table. The flow now repairs hold to 15 ps at the tree, 5 ps at global route and 10 ps in the ECO stage, and mends only the ends that miss the margin (commits 9e85f85 and a58f06e).

============================== ================== ==================
Figure                         Record 5 (eb17e37) Record 6
============================== ================== ==================
Synthesized cells              22,157             22,868
Placed cells                   27,559             26,403
Hold delay cells               3,192              1,178
Cell area                      3,916.5 um2        3,931.0 um2
Utilization                    56.4%              56.5%
Hold, FF                       +17.3 ps           +8.4 ps
Hold, SS                       +37.6 ps           +19.0 ps
clk mean arrival at SS         205 ps             200 ps
clk skew (sign-off)            45 ps              41 ps
Power, workload                71.4 mW            71.6 mW
Power, all BIST engines        68.1 mW            68.3 mW
Mutants                        28/30, 19/20       28/30, 19/20
============================== ================== ==================

The delay cells fell by 2,014 and the cell area stayed within 0.4%, since the new flip-flops took about what the cells saved. Power moved by 0.2 mW, of which 62.6 mW is in the macros. Fast-corner hold keeps 8.4 ps, against 17.3 ps before, because the ECO stage now stops at its margin.

IR drop
-------

The plan kept 1.0% of the 3% for the bump and package, with no figure behind it. The requirement measures from the bumps, and the bumps land on this block's own M9 straps, so no level of the die adds a drop. The plan now gives the block the whole 3% at 1.25 times, which is the locked 2.4% at the workload, and ``ir_share`` is closed. Sign-off still takes the kit views' own macro power plus the specification's estimates, which no kinder basis may replace. No grid change was made. The worst points are the same two macros before and after:

======== ==== ============================= ============== ==============
Run      Rail Worst point                   Record 5       Record 6
======== ==== ============================= ============== ==============
workload VDD  ``u_sram_tbl0`` (10.7, 169.1) 2.05%, 12.9 mV 2.07%, 13.0 mV
workload VSS  ``u_sram_hdr`` (114.0, 115.0) 1.98%, 12.5 mV 1.98%, 12.4 mV
BIST     VDD  ``u_sram_tbl0`` (10.7, 169.1) 2.04%, 12.8 mV 2.05%, 12.9 mV
BIST     VSS  ``u_sram_hdr`` (114.0, 115.0) 1.93%, 12.2 mV 1.93%, 12.2 mV
======== ==== ============================= ============== ==============

The worst standard cells lie at the north-west corner (10.3 mV on VDD) and beside the header macro on the east edge (8.5 mV on VSS), the corners farthest from their rail's bumps.

Setup by mode
-------------

Sign-off gives a setup slack of 0.000 ns, which is the lockup latches borrowing time. ``checks/setup_paths.py`` reads the per-endpoint slacks of the sign-off timing at SS (``timing/MODE/SS/sta.tsv`` in the sign-off folder) and leaves the latches out:

======= ======== ========== ============================================= ========================================
Mode    Endpoint Slack (ps) Start                                         End
======= ======== ========== ============================================= ========================================
func    register 140        ``u_sampler.compare_tag[9]$_DFF_P_/QN``       ``u_sampler.g_row[6].row[32]$_DFF_P_/D``
func    macro    191        ``u_predictor.update_index[2][0]$_DFF_P_/QN`` ``u_sram_tbl2.u_macro/wdata_in[63]``
shift   register 4659       ``u_tap.state[1]$_DFF_PP1_/QN``               ``u_tap.tdo$_DFF_N_/D``
shift   macro    9191       ``u_predictor.update_index[2][0]$_DFF_P_/QN`` ``u_sram_tbl2.u_macro/wdata_in[63]``
capture register 140        ``u_sampler.compare_tag[9]$_DFF_P_/QN``       ``u_sampler.g_row[6].row[32]$_DFF_P_/D``
capture macro    191        ``u_predictor.update_index[2][0]$_DFF_P_/QN`` ``u_sram_tbl2.u_macro/wdata_in[63]``
bist    register 140        ``u_sampler.compare_tag[9]$_DFF_P_/QN``       ``u_sampler.g_row[6].row[32]$_DFF_P_/D``
bist    macro    243        ``u_mbist.u_smp0.element[0]$_DFFE_PP_/QN``    ``u_sram_smp0.u_macro/wd_in[247]``
tap     register 140        ``u_sampler.compare_tag[9]$_DFF_P_/QN``       ``u_sampler.g_row[6].row[32]$_DFF_P_/D``
tap     macro    191        ``u_predictor.update_index[2][0]$_DFF_P_/QN`` ``u_sram_tbl2.u_macro/wdata_in[63]``
======= ======== ========== ============================================= ========================================

The script fails when a mode's report is missing, which was seen once on an empty folder.

Mutants
-------

A first run of the mutant check with the new bench caught 27 of 30. Survivor 14 held the sweep after a run of engine 1 off, and a case of the faults run now catches it (a line trained before engine 1 runs alone must answer not dead after it). Three survive, and none changes anything at the pins:

- 13 writes zero under a full mask during the last read element of the tbl2 engine, where every word is already zero and the read at the same edge returns the old word.
- 24 enables the clock gate of the predictor's row register in every cycle. The row is used only after a real read, and the macro output holds between reads, so the extra loads copy the same value.
- 108 makes ``sweep_only`` of the dat0 engine toggle in every cycle. The engine reads it only at element ends, at odd cycle offsets, where the toggled value equals the true one.

Release 1.1 proves all three equal at the ports of their own units (*Ragwort-DBP layout ECO of release 1.1*, section Mutants).

Coverage is 100% of lines and branches.

Netlist simulations
-------------------

The gate-level runs of the final netlist are sign-off's own (``gatesim/final`` in the sign-off folder), on the bench with the SRAM models. Lines of ``run.test=bist.seed1.log``::

    REPORT bist clean engine 0 (predictor table 0, u_sram_tbl0): done 1 pass 1
    REPORT bist clean engine 7 (demote header, u_sram_hdr): done 1 pass 1
    REPORT bist fault engine 6 (demote data 511..256, u_sram_dat1) address 0x25 bit 200 stuck at 1: fail reported at address 0x25, done 1 pass 0

``run.test=faults.seed1.log`` injects into each macro alone, for example::

    REPORT bist fault engine 0 (predictor table 0, u_sram_tbl0) address 0x28 bit 27 stuck at 0: fail reported at address 0x28, done 1 pass 0
    REPORT bist fault engine 7 (demote header, u_sram_hdr) address 0x13 bit 12 stuck at 1: fail reported at address 0x13, done 1 pass 0

``run.test=tap.seed1.log``::

    REPORT tap IDCODE after reset: 0x1db01001, expected 0x1db01001, DR shift 95 bits
    REPORT tap BYPASS: 1-bit register, 0xa5 out after 64 captured zeros of 64 TAPs, DR shift 72 bits
    REPORT tap chain 64: IDCODE 0x1db01001 read with 63 TAPs in BYPASS, IR shift 256 bits, DR shift 95 bits

The scan flush is the project's own check on the final netlist::

    check-scan: PASS (16 chains of 322 to 323 flops, 322 to 323 shift cycles; flushed 5300 bits through 16 chains in 654 cycles)

Whole run
---------

``signoff run signoff/ragwort_dbp.toml --record`` on the layout of commit a802de3 gave::

    PASS  slack        99 of 99 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ragwort_dbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The BIST configuration's power and IR checks passed (68.3 mW, 2.05%), and so did every own check: four-state reset, scan flush, clock insertion and skew (246 ps and 58 ps with the macro pins), clock-tree slew (124 ps of 227 ps), SLVT at 0.8% of cells, the pin order and the views read into a parent (port arcs within 0.6 ps of the block's own timing).

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 0c0d630, with an empty ``build/``, rebuilt synthesis, every layout stage and the GDS in 18 minutes, and every step passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ragwort_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-views: PASS (the views read into a parent; arcs at SS within 10 ps of the layout)

Its figures, the report lines quoted above and the setup table equal those of the run on the working tree. This is release 1.0.

We ran it twice more on a new machine, from fresh clones of commit bf4a169, which changes only the README and this record after 0c0d630, and of commit 0c5d009, which adds the learning-time bench and its make target. ``make signoff`` took 33 and 34 minutes there. Both gave SIGNOFF PASS with the same figures (``hold_slack_ns=0.008424``, ``power_mw=71.585``, ``cell_area_um2=3931``), the record check passed (20 of 20), and the BIST power and IR run, every own check and the views passed, with the lines quoted above unchanged. The commits after 0c5d009 change only that bench, its make target and documents.

Not run or not measured: the learning time of the new indices (R29) and any pattern generation for the scan chains.
