Ragwort-DBP metal change of release 1.5
=======================================

Releases 1.0 to 1.4 clear DONE, PASS and FAIL_ADDR of every BIST engine at ``rst_n``. The interface keeps the results of a finished run until the next start, and the TAP captures them straight from the ``clk`` flops whenever neither its request handshake nor the synchronized ``bist_active`` is up. So a die that reset its cores between the BIST and the tester's read lost the results, and a capture could meet their fall at the reset's first edge. The fourth patch (``eco/results.patch``) keeps the three fields through ``rst_n``, so that no reset changes them and only a start clears them, and adds the bench's reads across every reset. The bench's bist test fails on release 1.4's RTL (``make eco4-results-bad``)::

   BENCH FAIL bist at 206333000: BIST_STATUS 0000000000000000000 after rst_n, clean run, expected 000000000000001fffe

Release 1.4 was the last base-layer change, so release 1.5 is a change of metal and vias alone on its routed database, made with the spare cells that release 1.4 placed.

The change
----------

In the netlist each result flop loads through a mux whose enable the reset forces, so that the flop clears. ``flow/eco_metal.py`` looks at the gates that drive the D pins of a group (done and pass of an engine, or its FAIL_ADDR bits), down to two levels where those gates serve the group alone. For the leaves of that cone it finds the fewest that, held at a fixed level, make every flop of the group take its own output. Each such leaf is then fed to its loads in the cone through a spare that gives the leaf when the reset is off and the hold level while it acts: an AND or a NAND with the run level of the reset for a hold level of 0, an OR or a NOR with the stop level for 1. An AO22, NAND2, AOI22, NOR2 or OAI22 gives these with its other inputs left on the cluster's tie nets (an AO22 with the cluster's tie-high net on two inputs for the OR). The script then evaluates every flop of the group from the nets on the spares' pins, with and without the reset, and stops unless the flop holds while the reset acts and loads as before otherwise. ``make eco4-metal-plan-bad`` feeds one engine's spares from the wrong reset level, and the check fails on it.

``flow/eco_metal.tcl`` connects the 265 pins that the plan lists, refuses a change to any cell, and routes again only the 116 nets whose pins changed. No cell is placed, moved, resized or removed, and the fill stays.

====================================== =========
Figure                                 Count
====================================== =========
groups of flops                        16 (72 flops)
spares put to use                      48 in 16 clusters: 16 AO22, 9 AOI22, 6 NAND2, 3 NOR2, 1 OAI22, 8 BUFx2, 5 INVx1
tie cells now serving them             25
spare-cell list                        623 of release 1.4's 696 entries
load pins moved                        139
nets routed again                      116, 0 router markers
cells added, removed, moved, resized   0
====================================== =========

Timing of the attempts
----------------------

Every result flop lies at the end of the reset's path from its synchronizer, through the reset's buffer tree and the enable logic of its engine, which is already one of the engine's latest. Each attempt was timed in the flow's own session at SS with extracted wires (``final.rpt``), and the worst ``clk`` endpoint read:

===================================================== ========= ===============================================
Attempt                                               clk WNS   Worst path
===================================================== ========= ===============================================
nearest spare, complement of the enable where present -14.1 ps  ``u_mbist.u_tbl0.pass``, through the inverter on the enable and a NOR2
forms that read the enable itself                     +5.3 ps   ``u_mbist.u_dat1.u_check.fail_addr[1]``, an AO22 27.8 um away, the reset tree's INVx3 at 46.5 fF and 253 ps of slew
each spare on its nearest net of the reset tree       -23.0 ps  ``u_mbist.u_smp1.u_check.fail_addr[1]``, an INVx1 of the tree at 31.3 fF and 480 ps of slew
a reset branch of its own for each engine             +13.1 ps  ``u_sampler.g_row[3].row[2]``, a path that the change does not touch
===================================================== ========= ===============================================

The spares load the reset tree, whose paths through the enables are the ones that end at the result flops, so the last attempt gives each engine a spare buffer on its reset net and a spare inverter behind it, and the tree gets one load an engine. Release 1.4's layout reads +12 ps on the same sampler path.

Sign-off
--------

The recorded run (``signoff run signoff/ragwort_dbp_eco4.toml --record``, row 53 of the runs table) read the layout that ``make eco4-layout`` builds from the committed scripts. A later build of the stage from the same plan gave an identical netlist, DEF and SPEF. Its summary::

   PASS  frozen       7 of 7 items passed, 165 s
   PASS  bench        17 of 17 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 602 s
   PASS  drc          3 of 3 items passed, 646 s
   OPEN  rtl          4 of 6 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 704 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN ragwort_dbp_eco4 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

The frozen check finds 0 changes to ports, pins, pin order, outline, placement, clock tree and base layers, with 0 cells added, removed, moved or resized. It counts 628 nets whose wires differ from release 1.4's, the 116 that the stage routed again and the neighbours whose wires the router redrew around them. Hold at FF is +9.6 ps in every mode against the goal of 5 ps, and the workload's power is 72.6 mW.

The gate-level bench runs the new reads on the final netlist, for example::

   REPORT bist results after rst_n, engine 5 failed: BIST_STATUS 0x00002c000000001bffe, DONE 0xff PASS 0xdf FAIL_ADDR 0x00016000000000
   REPORT bist results around rst_n 500 ps before a capture: 4 of 4 scans as expected, read 0x00002c000000001bffe ...

``rtl`` reports the same items as for release 1.4: 9 registers of the predictor, 128 write pins of the two table macros and 68 undecided BIST compare flops. None of the 72 result flops that the change touches is among them. The item stays in ``signoff/pending`` as a tool row, and ``make eco4-equiv`` proves the synthesis netlist equal to the patched RTL at ``test_mode`` 0 in its place (EQUIVALENT in 12 s), while equiv proves the layout equal to that netlist.

Paths before and after
----------------------

``make eco4-paths`` times release 1.4's path table on both layouts, one corner a session, and adds the paths into the result flops:

============================= ======== ============ ============ =========== ===========
Path                          Mode     Setup SS 1.4 Setup SS 1.5 Hold FF 1.4 Hold FF 1.5
============================= ======== ============ ============ =========== ===========
register path                 func     +11.8 ps     +13.1 ps     +10.2 ps    +10.3 ps
BIST read to the comparators  bist     +48.4 ps     +49.2 ps     +215.1 ps   +215.1 ps
bypass, one cycle             capture  +43.3 ps     +43.0 ps     +78.2 ps    +78.2 ps
into the BIST results         func     +206.5 ps    +116.2 ps    +29.8 ps    +29.8 ps
============================= ======== ============ ============ =========== ===========

The worst path into the results runs from the reset synchronizer to ``u_mbist.u_tbl0.pass`` and lost 90 ps to the spares, with 116 ps left. The own clock check reads 272.6 ps of insertion and 79.6 ps of skew with the macro pins, as in release 1.4, since the clock tree is untouched.

Own checks
----------

On the release 1.5 layout ``make eco4-checks`` passed the four-state reset runs of the RTL, the synthesis netlist and the layout, the scan check and flush with the spare list (16 chains of 333 to 334 flops), the clock check, the clock slew check (worst 124.0 ps against 227.0 ps), the Vt mix (SLVT 2.0%), the pin order and the views. ``make eco4-testpoints`` and ``make check-test-points`` on the final netlist passed with their bad cases, and so did the mutant proofs on the release 1.5 sources, where the survivors are mutants 14, 25 and 105. The patch of mutant 105, which is mutant 108 of release 1.4, now carries one line of context, so that it applies to the sources of every release.

Patterns
--------

The patterns are generated again from the release 1.5 views with release 1.4's settings, on 8 threads (``make atpg``, 3,611 s on a machine that was running other jobs). The used spares and the 25 tie cells that now hold their inputs leave the spare list, so their faults join the list of targets. Release 1.4's figures, from its pattern record, stand beside them:

================================ ================ ================
Figure                           Release 1.5      Release 1.4
================================ ================ ================
stuck-at test coverage           98.57%           98.57%
transition, with clock credit    82.53%           82.54%
transition, without the credit   76.88%           76.90%
clock-network faults credited    12,252 of 12,422 12,211 of 12,422
patterns before compaction       20,727           20,758
patterns after compaction        9,313            9,334
tester cycles                    3,175,581        3,182,739
test time of one copy            31.6 ms          31.7 ms
worst launch toggles             3,036            3,082
IR drop of the worst launch      2.19%, 83.6 mW   2.19%, 83.7 mW
================================ ================ ================

The transition target stays missed, and ``signoff/pending`` gives this run's figure and loss table. The BIST power and IR run of sign-off gave 68.8 mW and 2.06%, as for release 1.4. Every pattern check of ``make atpg-checks`` passed on this build with its bad case, and the clock-network plants credited 12,252 faults, with none of them passing its patterns.

The launch toggle check failed at first::

   launch of pattern 1036 (stuck tck F): 6 toggles in the list, 5 in simulation at 10208.000 ns; of the 5329 flops the list knows, 5328 agree, 1 differ

The flop was ``u_tap.tdo``, the block's one falling-edge flop, whose change the list predicts for that pattern. The check's monitor read the flops in the same time step as the capture pulse's falling edge, before that flop had loaded. Release 1.4's spot sample held no pattern in which ``tdo`` changes, so the fault of the check did not show there. The monitor now reads the flops 1 ps after that edge, and the same run gives 6 toggles in both and 5,329 flops that agree. The worst launch toggles 3,036 flops (pattern 7855, 4.19 times the workload's average), and its IR run gives 83.6 mW and 2.19% against the 2.4% share (release 1.4: 3,082 flops, 83.7 mW and 2.19%).

Clean checkout
--------------

``make signoff`` on a clean checkout of commit fcade47, standing beside the lock (row 54 of the runs table), rebuilt release 1.0, the three ECOs and this change in 3 hours 40 minutes on a machine that was running this build's pattern checks and CI at the same time. Its netlists, DEF, fault list, patterns and STIL file are byte for byte those of this record. Its sign-off gave SIGNOFF OPEN with 29 checks passed (the lock and record checks among them) and the rtl tool row open, and every cell-list check, bad case, proof, test point run, own check, the path table, the views and every pattern check passed but the launch toggle check, which failed on pattern 1036 as above. After the check's mend, ``make check-launch-power`` on the same clean build passed (``launch of pattern 1036 (stuck tck F): 6 toggles in the list, 6 in simulation``).

``make signoff`` on a clean checkout of commit 1a10d8d, which holds the mended check and later changes to documents alone, standing beside the lock (row 55 of the runs table), ran from end to end in 252 minutes, while ``make signoff-release14`` ran on another build of the same machine. Its netlists, DEF, fault list, patterns and STIL file are again byte for byte those of this record. Its sign-off gave SIGNOFF OPEN with 29 checks passed and the rtl tool row open, every other step passed with its bad case, and ``make`` ended with exit status 0. The launch toggle check's sample gave 6 toggles in the list and 6 in simulation for pattern 1036, and all 5,329 flops agree; the worst launch (pattern 7855, 3,036 toggles) gave 83.58 mW and 2.19% in its IR run.
