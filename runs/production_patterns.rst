Ragwort-DBP production patterns of release 1.2
==============================================

Release 1.1 had chains and a flush test but no patterns. We wrote a generator for them (``atpg/``) and ran it on the final netlist and chain order file of the release 1.1 views. The layout did not change. This record gives the runs that decided the pattern set, the checks of that set on the netlist, and the review of the test change that the coverage misses call for.

Runs of the generator
---------------------

Every run is on 4 threads with seed 1, run 3 on 2 threads. The same run, repeated, wrote identical patterns and fault lists, also on another day's build of the same sources. Coverage is test coverage over the uncollapsed lists without the boundary class.

=== ================================================ ======== ========= =========== ========== ==========================================
#   Run                                              Patterns Stuck-at  Transition  Time       Outcome
=== ================================================ ======== ========= =========== ========== ==========================================
1   random patterns and solver, one and two pulses   760      42.5%     11.4%       150 s      stopped by its time limit, transition none
2   X values folded into the encoding, pre-check     6,239    70.5%     not run     443 s      stuck-at alone, 55,560 AU behind macros
3   all classes, no macro class (``chain,stuck,``    10,622   70.55%    25.66%      830 s      the macro shadow at 14.71% and 10.74%
    ``transition``)
4   macro class, write-read access patterns first    8,664    87.03%    25.04%      352 s      transition cut by a budget of 12,000 faults
5   transition faults untestable by their stuck-at   10,881   89.24%    31.88%      566 s      AU ``x_input`` 83,071 transition faults
    proof, budget on real solver calls only
6   release 1.2 (``make atpg``), lower stopping       11,158   91.57%    33.38%      645 s      both targets missed, listed in pending
    points for random and access batches
=== ================================================ ======== ========= =========== ========== ==========================================

Three attempts aimed at the gap. The first was the macro class (runs 3 and 6): the solver finds a load for which every macro reads back at the second pulse the word written at the first, and the rest of the load is random. Its first 224 patterns detected 20,191 stuck-at fault classes, and the macro shadow went from 14.71% to 78.60% of its stuck-at faults. The second filled the free bits of each solver answer with random values rather than the repeated care bit, and solved each fault against one observation point first. On 2 threads the classes found in the first 30 s rose from 8,568 to 12,959, and the stuck-at phase on ``clk`` fell from 360 to 270 s. Merging the answers of several faults into one pattern found fewer faults in the same time, so it was turned off. The third concerned transition faults. A launch-on-capture test contains a stuck-at test of the same site in its capture frame, so a site whose stuck-at fault is proved untestable on that clock cannot be tested for transitions either (33,798 classes on ``clk``). With the solver spent on the rest, transition coverage rose from 25.04% to 33.38%.

Neither target is met. After the first capture pulse, 2,409 of the 4,879 ``clk`` flops cannot hold a known value with random loads, because they take macro read data or the functional inputs. The stuck-at misses are mostly the macro-shadow faults whose three-frame solver runs abort at 300 conflicts (12,999). Raising the limit to 2,000 took 800 s longer, and most still aborted. The breakdown by cause is in *Ragwort-DBP test and debug*, section Production patterns, and the test change in *Ragwort-DBP plan*, section Closing the coverage gap.

From the log of run 6::

    stuck clk deterministic: 65351 of 65351 targets, 15677 generated (0 merged), 1282 unsat, 15666 blocked by X, 9526 without a path, 9 aborted, 0 not confirmed, 7209 patterns, 38876 classes detected, 314.1 s
    macro stuck-at clk deterministic: 21376 of 21376 targets, 366 generated (0 merged), 11 unsat, 583 blocked by X, 0 without a path, 18119 aborted, 0 not confirmed, 292 patterns, 3666 classes detected, 381.8 s
    transition clk deterministic: 77272 of 77272 targets, 3079 generated (0 merged), 18547 unsat, 40671 blocked by X, 9085 without a path, 1927 aborted, 0 not confirmed, 2074 patterns, 7255 classes detected, 594.5 s

Checks of the pattern set
-------------------------

``make atpg-checks`` on the set of run 6, on the final netlist of the ECO layout:

========================== ==================================================================================================
Check                      Result
========================== ==================================================================================================
coverage report            ``report: PASS``, 0 errors, 27,227 transition detections, all at chain flops of the pulsed clock
parallel load              ``PASS (parallel, 11158 patterns, 25736672 strobes, 52 s)``
serial shift               ``PASS (serial, 97 patterns, 315257 strobes, 129 s)``, the chain test among them
random inputs              ``PASS (random, 11158 patterns, 25736672 strobes, 41 s)``
planted faults             ``PASS (200 of 200 planted faults fail the patterns; 1 to 5 s a run, 366 s in all, 2 at a time)``
proofs                     ``PASS (60 of 60 faults proved undetectable; 112 proofs, 3 to 5 s a proof, median 3 s, 206 s in all)``
launch power               ``check-launch-power: PASS (over the toggle limit, and the IR run of the worst pattern passed)``
bad cases                  each check failed on its bad case, for the expected reason
========================== ==================================================================================================

The 200 planted faults are 10 for each model (stuck-at 0 and 1, slow to rise and fall), pattern class and clock: the chain test, the stuck-at and transition patterns of ``clk``, ``reg_clk`` and ``tck``, and the macro class. A transition fault is planted as a delay of the one edge, longer than the capture period (1.5, 7 and 25 ns, and 15 ns for the chain test). No planted fault passed the patterns, so no generator fault was found this way.

The proofs found one generator fault during development. Two stuck-at faults classed redundant (sa0 at ``_11532_/B`` and sa1 at ``_11529_/A2``) differ only at address pins of ``u_sram_dat0`` and ``u_sram_dat1``, which a macro read could see. The generator now keeps a fault that reaches a macro input out of the redundant class. The 60 proofs of run 6 are drawn across the undetectable causes: 16 blocked, 16 redundant, 16 tied and 12 unused. 56 are proved by the stuck-at fault of the site (for a transition fault, the stuck-at fault of its slow value), and 4 by the site being constant in capture. The ATPG untestable faults are not proved by the equivalence checker, since each of them differs for some value of a free input or a macro read.

Launch power
------------

The testbench's sustained workload, run on the final netlist, toggles 704.4 flops in a ``clk`` cycle on average, and 1,086 at most. 492 patterns are above 1.25 times that average among the flops that the generator knows, the worst being transition pattern 8463 with 1,172 (1.66 times). In simulation, where the flops that capture unknown values take the simulator's values, stuck-at pattern 36 toggles 1,658. Repeating the last care bit keeps the loads smooth, but the capture responses and the unknown inputs still toggle about a quarter of the flops.

The patterns over the limit therefore got a static IR run on their own activity. A testbench loads the worst pattern through the chains with every clock free-running at its capture period, sets the free inputs to toggle as many flops as it can, and frames the ``clk`` cycle of the launch edge. Sign-off's power and IR checks then run in the capture mode on that window (``signoff/ragwort_dbp_eco_capture.toml``). The tester's 10 ns shift could not be kept in this run, because the power check judges each clock's period over the whole run. The free-running shift loads the 15 chains that hold only ``clk`` flops exactly, and chain 7, which mixes the three clocks, only in part (52 of its flops held another value for pattern 36).

The run on transition pattern 8463, launch edge at 4,002.25 ns, window 4,002 to 4,003 ns::

    PASS  power        5 of 5 items passed, 142 s
    PASS  ir           2 of 2 items passed, 273 s
    check-capture-ir: power pass, ir pass, 81.31 mW, IR drop 2.175%, 276 s

==================== ================== =====================
Figure               Sustained workload Launch of pattern 8463
==================== ================== =====================
Power                71.5 mW            81.3 mW
of it in the macros  62.6 mW            62.6 mW
Flop toggles a cycle 704 on average     2,095 known
IR drop              2.07% (13.0 mV)    2.17% (13.7 mV)
==================== ================== =====================

The drop stays under the locked 2.4%. Most of the power is the macros' estimate, which does not follow the activity, so the margin rests on that estimate. The launch toggles are those of the testbench with the free inputs chosen, and glitches are not counted, since the activity comes from a run without cell delays.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit b31beda, with an empty ``build/``, took 54 minutes. It rebuilt release 1.0 and the ECO, signed off the ECO with the figures of release 1.1, wrote the views with the STIL file, and ran every pattern check. The generator took 605 s and wrote the same patterns and fault list as the run above::

    SIGNOFF PASS ragwort_dbp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    patterns-sim-parallel: PASS (parallel, 11158 patterns, 25736672 strobes, 63 s)
    patterns-sim-serial: PASS (serial, 97 patterns, 315257 strobes, 92 s)
    check-planted-faults: PASS (200 of 200 planted faults fail the patterns; 1 to 5 s a run, 385 s in all, 2 at a time)
    check-fault-proofs: PASS (60 of 60 faults proved undetectable; 112 proofs, 3 to 4 s a proof, median 3 s, 184 s in all, 2 at a time)
    check-capture-ir: power pass, ir pass, 81.31 mW, IR drop 2.175%, 245 s
    check-launch-power: PASS (over the toggle limit, and the IR run of the worst pattern passed)

The clone stood outside the project's folder, so the lock check had nothing to compare. A lock-only run of the same commit inside it passed.

Review of the test change
-------------------------

The plan of the test change (*Ragwort-DBP plan*, section Closing the coverage gap) was read by one reviewer who had no part in the patterns or the plan, with the requirements, the generator's log and fault list, the final netlist and the sign-off timing tables. The reviewer reproduced every point of the loss table from the log. The findings, and what the plan now says:

== ========== ============================================================ ===================================================
#  Severity   Finding                                                      Answer in the plan
== ========== ============================================================ ===================================================
1  serious    the bounds did not add up: (1) and (2) with every PD fault   bounds restated as upper limits, (3) made required,
              resolved give 82.8%, and with the clock pins 89.4%           each change measured by the generator first
2  serious    10,196 of the 13,664 blocked transition faults reach only    cause split into write data (6.1 points) and
              macro write data, not crossing flops                         crossings (1.4)
3  serious    a bypass on ``test_mode`` alone removes real reads from      a scan-loaded bypass-enable flop, the multiplexer
              every capture, and the BIST comparators read ``rd_out``      ahead of every load, BIST included
4  serious    the write-path figure was a read-address path, and a         one cycle for the data and header macros, two with
              blanket two-cycle bypass loses the at-speed gain             hold for the sampler and tables, masks by path
5  moderate   inputs forced to 0 launch only falling edges                 registers hold their loaded value, about 550 cells
6  moderate   the hold would reach ``tdi`` and ``tms``                     TAP inputs left out, hold flop recirculates, reset 0
7  moderate   the gate delays were low (AND2 28 to 45 ps, AO22 40 ps)      AO22 at 40 ps, margins +188 and +166 ps given
8  moderate   hold and constraints of the new paths were missing           hold at FF and written constraints required
9  moderate   half of the clock-pin faults cannot be seen                  rule proposed, at most half of the 6.6 points
10 moderate   the change's own faults were not counted                     about 2,900 transition and 2,560 stuck-at faults
11 moderate   the ECO steps were missing                                   listed: patch, equivalence, restitch, flush,
                                                                           BIST and TAP runs, switching check, interface
12 minor      the flop counts did not match a structural count             both counts given with their method
== ========== ============================================================ ===================================================

The reviewer did not check the interface notes or the test document in full, IR drop and power, the layout's density, the shift and TAP timing modes, or the generator's models, and made no generator or timing runs.

What was not run
----------------

- The patterns were simulated without cell delays. At-speed behaviour rests on the generator's masks and on the planted transition faults, which are delays of a whole edge.
- The macro models of the simulator keep their word when a control pin is unknown, so the testbench makes the read data unknown after such an edge itself.
- The transition faults of the clock network (11,986) are not modelled and stay not detected.
- The stuck-at set has 7,887 patterns because merging of solver answers was turned off. Merging found fewer faults in the same time.
