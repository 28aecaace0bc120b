Ragwort-DBP production patterns of release 1.4
===============================================

The release 1.4 patterns come from the netlist, chain order file and spare-cell list of the release 1.4 views (``make eco3-views``), with the three changes measured in *Ragwort-DBP pattern bound of release 1.4*: crossing endpoints unmasked where the capture constraints time their own-clock paths, ``tms`` driven by the tester, and a second pass at 2,000 conflicts on every aborted target. The generator ran on 8 threads with seed 1 in ``build/eco3/atpg`` and took 1,973 s, while a sign-off run shared the machine for its first part (load 8 to 11 on 15 cores). The clock-network plants of every site then ran 8 lists at a time.

Setup
-----

- The masks script unmasked 216 crossing endpoints whose own-clock paths are timed at the period, and 5 more that have no own-clock path. None stayed masked, and the 722 pins of the two-cycle paths are read only where stable since the pulse before.
- The front end read 31,797 instances and 5,329 flops in 16 chains of 333 to 334 flops. The 696 listed spares, 58 of them flops with tied clocks, are off the chains, and their 8,584 faults count as UD unused. An unlisted flop with a tied clock still stops the front end (``make atpg-model-spares-bad``).
- The fault list has 251,844 faults of each model, 14,608 more than release 1.3's 237,236, and 11,820 of them are in the boundary class.

Coverage
--------

Test coverage is (DS + DI + PD / 2) / (all - UD), over every fault but the boundary class, and the clock-network faults are credited where their planted faults fail. The all-fault figures count the boundary class in.

================================ ========================== ========================== =========
Figure                           Release 1.3                Release 1.4                Target
================================ ========================== ========================== =========
stuck-at test coverage           98.25%                     98.57%                     98%
stuck-at, all faults             93.18%                     93.66%
transition test coverage         69.03%                     76.90%
transition, with clock credit    69.28%                     82.54%                     90%
transition, all faults, credit   n/a                        78.26%
clock-network faults credited    sampled                    12,211 of 12,422
================================ ========================== ========================== =========

The stuck-at target is met. The transition target is missed by 7.46 points, and the miss stands in ``signoff/pending`` with this figure and its causes. The bound on the release 1.3 netlist with the points and the held masks gave 79.94%, and about 84% was expected with ``tms`` driven and the abort pass, so this set lies 1.5 points under that estimate.

============ ============== ======= ===========
Class        Cause          Faults  Points lost
============ ============== ======= ===========
ND           aborted        15,014  6.94
PD           half unearned  14,881  3.44
AU           macro read     6,228   2.88
AU           unknown input  5,648   2.61
AU           redundant      3,224   1.49
ND           clock network  211     0.10
============ ============== ======= ===========

The aborted faults gather where the bound put them. 5,864 lie in the address match outside the eight groups, where the snoop points do not reach, 3,281 at release 1.3's bypass muxes, 1,435 in the predictor, 1,383 in the sampler and 1,474 in the two sampler BIST engines. The abort pass at 2,000 conflicts gave 2,156 of 23,880 retried targets a pattern and proved 4,979 untestable on their clock. The unknown inputs are mostly ``u_demote`` (1,702) and ``u_regs`` (1,041), and the redundant faults mostly ``u_regs`` (1,695).

Patterns and test time
----------------------

=================================== ============= ============ =============== ============
Set                                 Patterns      Tester       Time a copy     Worst launch
                                                  cycles       (100 MHz shift) toggles
=================================== ============= ============ =============== ============
release 1.3, before compaction      18,592        n/a          61.8 ms
release 1.3, production             8,936         2,983,299    29.7 ms         3,010
release 1.4, before compaction      20,758        7,069,661    70.4 ms
release 1.4, production             9,334         3,182,739    31.7 ms         3,082
=================================== ============= ============ =============== ============

The release 1.4 set holds 1 chain pattern, 814 stuck-at (798 on ``clk``, 3 on ``reg_clk``, 13 on ``tck``), 8,192 transition (7,966, 30 and 196) and 327 macro patterns. Compaction found every detected class again.

The worst launch is pattern 7878 (transition, ``clk``) with 3,082 of 5,329 flops toggling, 4.25 times the workload's 724.6 a cycle. 9,091 patterns exceed 1.25 times the workload, so the launch power check ran the static IR drop on pattern 7878's own activity (``signoff/ragwort_dbp_eco3_capture.toml``): 83.71 mW and 2.19%, which passes the 2.4% limit.

Checks
------

``make atpg-checks`` ran every check of ``ATPG_CHECKS`` on these patterns in 3,263 s:

.. code-block:: text

   check-planted-clock-faults: PASS (0 credited clock faults fail their patterns; 12422 faults at 6211 sites
     tabled; 36700 runs in 188 lists, 2341 s)
   patterns-sim-parallel: PASS (parallel, 9334 patterns, 48256863 strobes, 43 s)
   patterns-sim-serial: PASS (serial, 97 patterns, 506899 strobes, 84 s)
   patterns-sim-random: PASS (random, 9334 patterns, 48256863 strobes, 39 s)
   patterns-sim-stale: PASS (6223640 pin pulses after the first, 1094911 with a stale value; 66 s)
   check-planted-faults: PASS (200 of 200 planted faults fail the patterns; 318 s)
   check-fault-proofs: PASS (60 of 60 faults proved undetectable; 156 s)

The report and every bad case passed as well (``atpg-report-bad``, ``atpg-masks-bad``, ``atpg-masks-through-bad``, ``atpg-masks-endpoint-bad``, ``atpg-stil-driven-bad``, ``atpg-model-spares-bad``, ``patterns-sim-bad``, ``check-planted-faults-bad``, ``check-fault-proofs-bad``, ``check-capture-power-bad``, ``check-capture-ir-bad``), except two. ``patterns-sim-stale-bad`` and ``check-planted-clock-faults-bad`` read release 1.2's netlist and patterns, whose views had been removed by another run, so they could not run. Both now draw their bad input from the release under check: three pins whose transition faults the patterns detect, given as two-cycle pins, and a clock fault that no planted run fails (98991, slow-to-fall at ``clkbuf_leaf_87_clk/A``), credited to the last transition pattern of its clock. ``check-launch-power`` first failed because the capture power script looked for the spare flops in the STIL's chains. It now leaves the listed spares out, and passed when run again.

``make signoff`` then ran every check of the list again on the same files, all of them with their bad cases passing (row 51 of the runs table). The generator was not run again, since its inputs were unchanged by content, and the views carry the same pattern file.

Weaknesses
----------

- The sample of the fault proofs holds 12 UD unused faults, all of them on spares, so the few other unused faults are seldom proved.
- The stuck-at abort pass had nothing to try, since the 495 aborted targets of the main pass had already run at 2,000 conflicts or more. 1,285 stuck-at faults stay aborted (0.57 points).
