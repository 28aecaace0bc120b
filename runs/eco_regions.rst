Ragwort-DBP layout ECO of release 1.1
=====================================

Release 1.1 changes the predictor's table indices to region folds (design review R29) as a functional ECO on the routed release 1.0 database. The RTL and bench change is ``eco/regions.patch``, which ``make eco-source`` applies to a copy in ``build/eco/src``. ``make eco-layout`` synthesizes that copy with the release 1.0 synthesis script and runs one stage, ``flow/eco_regions.tcl``, on ``build/layout/final.odb``. The release 1.0 RTL, flow and database are untouched, and ``make signoff-release10`` still signs them off.

What the stage does
-------------------

- The fill comes out, and every cell's master and place and every net's pins are recorded.
- ``flow/eco_netlist.py`` lists the released registers that the patched netlist no longer holds. These are the 56 queue flops of bits 12 to 25 of each 34-bit entry (set and the low tag bits).
- ``flow/eco_scan.tcl`` traces the 16 chains as built, takes the 56 flops out (the link that left each flop now starts on the net that fed its scan input), and balances the chains by passing flops between neighbouring chains only. A flop passed west leaves the west end of its chain's stripe and goes in where it adds the least wire. A dynamic program picks the four chains that keep the extra flop so that the fewest flops pass. It writes the chain table that the scan flush check reads.
- ``flow/eco_netlist.py`` then writes the target netlist. It is the released netlist as it stands, with every functional input of a register, clock gate, macro and output port buffer connected to a copy of the patched netlist's logic, whose leaves are the released registers and ports. The queue flops that hold the same values keep their release 1.0 names (``eco/register_map.py``).
- The router's own netlist command takes on the target by function, keeps every cell that still computes a signal of it and removes the rest: ``Of 23048 inputs of registers, blocks and output ports 26 get another signal. 87 gates of the new netlist come ... The solver proved 1904 nets equal and gave up on 0.``
- Every start cell is locked and held from repair. New cells are legalized into free sites, repaired for setup and hold, and legalized again.
- Wires are taken up only on nets whose pins changed or whose cells are new, and these are routed by incremental global and detailed routing. Fill, the database, the DEF, the netlist and the SPEF follow, as in the main flow's last stage.

Runs
----

The first run routed clean but missed setup by 84.9 ps at SS, from ``u_sampler.compare_tag[7]`` to ``u_sampler.g_row[5].row[34]``. The netlist command had replaced part of the sampler's tag compare with copied gates, which hung on the compare register's output and gave it 18 loads at a 205 ps slew. Repair with every start cell held (``setDoNotTouch``) sized the new cells and buffered their loads (38 endpoints, 31 hold buffers), and the worst setup slack of the flow's extraction became 0 (the lockup latches) with every flop endpoint positive. The second run passed 324 flops between chains, with the extra flops kept by the longest chains, and the dynamic program brought that to 292 and the nets routed again from 1,414 to 1,354.

While the ECO's checks and views first ran, their make rules pointed the main flow's layout folder at the ECO's, and a nested make, which does not inherit ``-o``, ran the main flow's stages there and overwrote the ECO layout in the middle of a sign-off run. The views and checks now take a folder of their own (``VIEW_LAYOUT_DIR``, ``CHECKS_LAYOUT_DIR``) and the ECO has its own GDS and report rules, so no main-flow stage can run in the ECO's folder. Every figure below comes from the clean-checkout run, which had no such overlap.

The first whole sign-off of the ECO failed three checks. ``rtl`` paired the queue's flops by name, but the same name stands for another bit of a 20-bit entry than of a 34-bit one (``64 of 5086 registers' next states differ from the RTL: u_predictor.ev_pred_dead, ...``). The ECO configuration now lists the queue under ``[[retimed]]``, so it is paired by function, and the check passed. ``goals`` could not read the learning figures, because sign-off reads figures from the main bench alone. The start of target 1 stays as an extra bench run that fails on a miss, and the goals bound the ECO's cell changes only. ``record`` had no row for the ECO, and the run with ``--record`` wrote it.

``signoff run signoff/ragwort_dbp_eco.toml --record`` on the layout of commit 1ece20e then gave the lines below, and ``make signoff`` on a clean checkout of commit e229e5a rebuilt release 1.0 and the ECO and gave the same figures, with the record check passing (20 of 20)::

    PASS  frozen       6 of 6 items passed, 241 s
    PASS  slack        99 of 99 items passed, 356 s
    PASS  rtl          6 of 6 items passed, 651 s
    PASS  equiv        6 of 6 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=22439 ... cell_area_um2=3886.1 ... power_mw=71.508 ... setup_slack_ns=0 hold_slack_ns=0.008313
    SIGNOFF PASS ragwort_dbp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clean-checkout run compared the record as well and ended with ``SIGNOFF PASS ragwort_dbp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

Figures
-------

Release 1.0 is the clean-checkout run of ``signoff_release.rst``, and release 1.1 the clean-checkout ``make signoff`` of commit e229e5a: the sign-off run above, the BIST workload's power and IR run (``signoff/ragwort_dbp_eco_bist.toml``) and ``make eco-checks``. It took 35 minutes and ended with exit status 0.

=================================== ============================= =============================
Figure                              Release 1.0                   Release 1.1 ECO
=================================== ============================= =============================
cells added, removed                n/a                           148, 373 (56 flops)
cells resized, moved                n/a                           0, 0
nets routed again                   n/a                           1,846 (sign-off's count)
setup, every mode and corner        >= 0                          >= 0
worst register to register, SS      +140 ps                       +57 ps
worst register to SRAM, SS          +191 ps                       +134 ps
hold, SS and FF                     +19.0 ps, +8.4 ps             +18.7 ps, +8.3 ps
clk insertion and skew (sign-off)   200 ps, 41 ps                 199 ps, 41 ps
clk insertion and skew (own check)  246 ps, 58 ps                 246 ps, 58 ps
IR drop, workload and BIST          2.07%, 2.05%                  2.07%, 2.05%
power, workload and BIST            71.6 mW, 68.3 mW              71.5 mW, 68.2 mW
cells synthesized, placed           22,868, 26,403                22,439, 26,178
cell area, utilization              3,931 um2, 56.5%              3,886 um2, 56.2%
hold delay cells                    1,178                         1,189
SLVT share                          0.8%                          0.8%
scan chains                         16 of 322 to 323 flops        16 of 319 to 320 flops
mutants, coverage                   28/30, 19/20, 100%            28/30, 19/20, 100%
=================================== ============================= =============================

Setup and hold are the same in each of the five modes, since every mode times the same paths at these corners: setup slack is 0 at SS, TT and FF (the lockup latches, every flop positive), and hold is +18.7 ps at SS, +14.0 ps at TT and +8.3 ps at FF, against +19.0 ps at SS and +8.4 ps at FF in release 1.0.

The worst register path is the sampler's compare into the row register, now through the copied gates, and the worst path into a macro runs from the queue count through the slot select to the read address of table 2. Both keep positive slack at SS in every mode (``checks/setup_paths.py`` on the run's timing folder).

The own checks on the ECO layout (``make eco-checks``)::

    check-xprop layout_final: PASS (1561 samples, no control output unknown after any reset)
    check-scan: PASS (16 chains of 319 to 320 flops, 319 to 320 shift cycles; flushed 5260 bits through 16 chains in 648 cycles)
    check-clocks: PASS (worst clk insertion 246.3 ps at func/SS, clk skew 58.1 ps at func/SS; caps 350 and 80 ps)
    check-clock-slew: PASS (180150 pin edges against the kit's max_transition; worst 123.7 ps of 227.0 at u_sram_tbl2.u_macro/rclk, func/SS)
    check-vt: PASS (SLVT 0.8% of 26178 cells, cap 25%; utilization 56.2%)
    check-pins: PASS (every pin of the layout stands where views puts it)
    check-views: PASS (the views read into a parent; arcs at SS within 10 ps of the layout)

``make eco-frozen-check`` compares the committed list of removed cells (``signoff/ragwort_dbp_eco.frozen.toml``, written by ``make eco-frozen``) with the one that the layout gives, and its bad case, a list without one name, fails as it should.

Release 1.0 alone
-----------------

``make signoff-release10`` on the same clean checkout of commit e229e5a signed off release 1.0 as released, in 28 minutes with exit status 0: ``SIGNOFF PASS ragwort_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check passing (20 of 20), the BIST power and IR run, every own check (``check-scan: PASS (16 chains of 322 to 323 flops ...)``, ``check-vt: PASS (SLVT 0.8% of 26403 cells ...)``) and the views.

Mutants
-------

The mutant check of the ECO run caught 28 of 30 and 19 of 20, and the same three mutants as in release 1.0 survive. ``make mutant-proofs`` proves each equal to the design at the ports of its own unit, with every input of that unit free (``tests/proofs/README.rst``), and ``make mutant-proofs-bad`` shows each proof failing on a mutant of the same line that does change those ports::

    mutant-proof-13 reset: PASS (successful proof by k-induction, DONE (PASS, rc=0), 8 s)
    mutant-proof-13: PASS (successful proof by k-induction, DONE (PASS, rc=0), 1 s)
    mutant-proof-24: PASS (engine_0 (abc pdr) returned PASS, DONE (PASS, rc=0), 38 s)
    mutant-proof-108: PASS (Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...; 5 s)
    mutant-proof-13-bad: PASS (the proof failed on the bad mutant at miter.sv:163.9-163.45 step 3, DONE (FAIL, rc=2), 1 s)
    mutant-proof-24-bad: PASS (the proof failed on the bad mutant at miter.sv:128.11-128.59 step 4, DONE (FAIL, rc=2), 18 s)
    mutant-proof-108-bad: PASS (Verdict: NOT-EQUIVALENT (exit 1); 6 s)

Mutant 13 writes zero into table 2 under a full mask in the last read element, where the word is already zero. Mutant 24 opens the row register's clock gate in every cycle, which loads values that no vote uses. Mutant 108 toggles ``sweep_only`` of the dat0 engine, which the engine reads only where the toggled value equals the true one. The proof of 13 assumes that the tables are swept after reset and that the predictor reads no table in the first reset cycle, and a second proof on the whole block checks both.

Not done
--------

- The rtl check pairs the queue's flops by function, not by name. The patched netlist is proved equal to the patched RTL by the equivalence step of ``make ci``, and sign-off's equiv check proves the layout equal to that netlist.
- The floorplan script of the main flow (``make layout-check``) reads the placed database of release 1.0 and was not run on the ECO layout. Its scan items are covered there by the scan flush check.
- The chains were balanced by passing flops between neighbours, not stitched again from scratch, so their order is the release 1.0 order with 292 flops moved to the next chain.
