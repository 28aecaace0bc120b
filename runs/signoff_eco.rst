Sign-off record 4: the ECO stage, the BIST workload and the views
=================================================================

Record 3 passed with hold at +0.7 ps at the fast corner, on an input of the line port register (``dl_data[134]`` to ``u_demote.g_port[2].word[6]``). That is less than the 4 to 6 ps by which hold inside a block reads worse once the parent's flat timing is run, so we made the scripted ECO stage the last layout stage. It reads the filled database, extracts the routed wires, repairs setup and then hold with the flow's 15 ps margin, routes only the changed nets, fills again and writes the final database, DEF, netlist and SPEF. The router reported no marker after it.

Hold repair at the routing stage runs on global-route parasitics, and the extracted wires took many paths below the margin again. The ECO round added 1,489 delay cells and took out 317 buffers and inverters, 1,172 cells in all, counted in the netlists before and after it.

This whole run (``signoff run signoff/ragwort_dbp.toml --record``) is on the layout built from commit 5ec79ba::

    PASS  slack        99 of 99 items passed, 177 s
    PASS  ir           2 of 2 items passed, 456 s
    SIGNOFF PASS ragwort_dbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== ============ ============
Figure              Record 3     Record 4
=================== ============ ============
Hold, FF            +0.7 ps      +17.8 ps
Hold, SS            +10.2 ps     +35.2 ps
Placed cells        26,782       27,954
Cell area           3,884.7 um2  3,943.6 um2
Utilization         56.2%        56.5%
Wire length         250,261 um   251,387 um
clk insertion       205 ps       205 ps
clk skew            39 ps        39 ps
Power, workload     71.4 mW      71.4 mW
IR drop, workload   2.05%        2.05%
=================== ============ ============

Setup still reads 0.000 ns, at the lockup latches, which borrow time. The flow's own report gives the worst flop endpoint at +125 ps.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit bbccabf, with an empty ``build/``, took 21 minutes and rebuilt synthesis, every layout stage and the GDS, then ran the whole sign-off, the BIST workload's power and IR checks, the own checks and the views. Every step passed, and the figures equal those of the run above::

    SIGNOFF PASS ragwort_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-xprop layout_final: PASS (1561 samples, no control output unknown after any reset)
    check-scan: PASS (16 chains of 312 to 313 flops, 312 to 313 shift cycles; flushed 5144 bits through 16 chains in 634 cycles)
    check-clocks: PASS (worst clk insertion 253.6 ps at func/SS, clk skew 72.4 ps at func/SS; caps 350 and 80 ps)
    check-clock-slew: PASS (177270 pin edges against the kit's max_transition; worst 123.3 ps of 227.0 at u_sram_tbl2.u_macro/rclk, func/SS)
    check-vt: PASS (SLVT 0.7% of 27954 cells, cap 25%; utilization 56.5%)

The record check now passes as well (29 checks), since ``runs/signoff.csv`` holds this layout's figures. A first clean run, of commit 6975136, had shown the clock checks failing with ``signoff/ragwort_dbp.toml names no mode`` once the modes had moved to an included file, and commit bbccabf fixed them. The regenerated pin order files equalled the committed ones.

All eight BIST engines
----------------------

The first part of the ``bist`` testbench run starts all eight engines on clean macros with no traffic. It prints a window of 500 ns (7,096 to 7,596 ns) that starts 30 cycles after ``dl_ready`` falls and ends before the shortest engine does. ``signoff/ragwort_dbp_bist.toml`` has the same limits, bumps and checks as the main configuration, with that window as the power workload in the ``bist`` mode. Its power and IR checks (``signoff run signoff/ragwort_dbp_bist.toml --only power,ir``, in the clean checkout above) pass::

    PASS  power        5 of 5 items passed, 201 s
    PASS  ir           2 of 2 items passed, 318 s
    SIGNOFF PARTIAL ragwort_dbp_bist (not signed off): 2 passed; ...

A separate testbench run for this window was tried first, and the design check refused it, since the bench may hold twelve runs at most. The window was meant to end before the shortest engine does, but with this RTL the header engine ran only 512 cycles and ended at 7,574 ns, so the last 22 ns of the window had seven engines. Record 5 repeats the run with the header engine at 640 cycles.

IR drop against the plan
------------------------

============================ =========== ========== ============ ================= ==============
Run                          Power       Macros     Static drop  Locked limit      Plan's share
============================ =========== ========== ============ ================= ==============
sustained workload           71.4 mW     62.6 mW    2.05%        2.4%              1.6%
all eight BIST engines       68.0 mW     62.4 mW    2.03%        2.4%              1.6%
============================ =========== ========== ============ ================= ==============

Both runs meet the locked limit, and the requirement of 3% at 1.25 times the workload (2.56%). Both are over the block's own share in the plan, which keeps 1.0% of the 3% for the bumps and the package. We take the cause to be the power rather than the grid. Sign-off adds the specification's macro estimates (29.0 mW for the eight macros) to the internal power of the kit's macro views (33.4 to 33.6 mW in ``power/instances.tsv``), so each macro is counted twice. Scaled in proportion to the plan's 48.8 mW, the measured drop would be 1.40%, which is the plan's estimate of 1.4%. That scaling keeps the measured current pattern and was not run. The BIST run draws almost as much as the workload for the same reason, since both take the macros at a fixed figure. This stands in ``signoff/pending`` as ``ir_share``.

Views and TAP figures
---------------------

``make views`` wrote the Liberty models at SS and FF, each in a session of its own and without the ports' driving cells and loads, then the abstract, the netlist, the constraints, the scan chain order and the pin order files. The TAP figures, from the ``tck`` pin with 5% OCV and no uncertainty, are:

=================== ========= =========
Figure              SS        FF
=================== ========= =========
clock-to-``tdo``    422 ps    223 ps
(earliest)          347 ps    191 ps
``tdi`` setup       182 ps    64 ps
``tdi`` hold        66 ps     54 ps
``tms`` setup       237 ps    93 ps
``tms`` hold        37 ps     45 ps
=================== ========= =========

The Liberty arc from ``tck`` to ``tdo`` at SS gives 389 to 411 ps at low slew and load, without the derate. The views were not read back into a parent design, so the abstract and the models are checked only by that comparison and by the files' headers.

Mutant survivors
----------------

Record 3 left five survivors, at 26 of 30 and 19 of 20 against bars of 26 and 14. We answered each one, and the mutant check alone (``signoff run signoff/ragwort_dbp.toml --only mutants`` on commit a800a97) then caught 28 of 30 and 19 of 20.

=== ================================================= ========================================================
#   Mutant                                            Outcome
=== ================================================= ========================================================
30  one bit of the dat0 checker's compare stuck at 0  caught by ``faults``, which now runs the four 256-bit
    (group 3, bit 10, which is bit 58)                engines together with the stuck bit in groups 3, 7, 11
                                                      and 15
15  BIST read enable of the header macro stuck at 1   caught by the last step of ``bist``, see below
13  BIST write enable of tbl2 stuck at 1              not reachable at the pins
23  ``read_valid`` of the predictor stuck at 1        not reachable at the pins
108 ``sweep_only`` of the dat0 engine inverted        not reachable at the pins
=== ================================================= ========================================================

- Survivor 15 shows only with ``test_mode`` high, where every clock gate is open and ``dl_done_addr`` follows the read port of the header macro. The new step stages eight lines, sets ``test_mode``, runs the header engine alone and fails on any ``dl_done_addr`` other than the last report or March data. The interface does not specify the ports in test mode, so this step checks the implementation rather than the specification.
- Survivor 13 differs only in the r0 element of the tbl2 engine, where it also writes zero with a full mask to the word being read. Every word is already zero there, and the read at the same edge returns the old word, so the write only repeats the stored value.
- Survivor 23 only enables the clock gate of the predictor's row register in every cycle. The row is used only in the cycle after a real read, when it holds the same macro output as before, since that output does not change between reads.
- Survivor 108 makes the ``sweep_only`` register of the dat0 engine toggle in every cycle after a start. It is read only at the end of the w0 element (cycle 64) and of the r0 element (cycle 640), both even, where it reads 0 as in the design, so run length, DONE and PASS are unchanged.

The twelve runs take about 3.6 s together, and their simulated time grew from 627 to 708 us.
