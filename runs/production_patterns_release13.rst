Ragwort-DBP production patterns of release 1.3
==============================================

Release 1.3 adds test points to the routed release 1.1 layout (*Ragwort-DBP coverage ECO of release 1.3*), and the patterns are generated again from its views. This record gives the bound runs that came before the ECO was drawn, the attempts on the transition target, the final set and its checks. Every generator run used 4 threads and seed 1, and repeats byte for byte at that count. The same command rebuilt release 1.2's patterns with that release's settings, byte for byte.

Bound first
-----------

Before the layout ECO, the generator ran on the release 1.1 netlist with the test points edited in by the ECO's own netlist step (``flow/eco_test_points.py``): once with the input registers alone (1 hold flop, 1,134 scan enables), once with the bypass and the 112 observation flops as well, with the capture constraints of the change (704 two-cycle pins).

================================ ========= =========== =========== =========== =========== ===========
Netlist                          Patterns  Stuck-at    Transition  Stuck-at    Transition  Transition
                                 (after    test cov.   test cov.   ceiling     ceiling     ceiling, all
                                 compac.)                                                  clock faults
================================ ========= =========== =========== =========== =========== ===========
release 1.1 (release 1.2 set)    11,158    91.57%      33.38%
input registers shifted          7,093     93.12%      58.14%      99.32%      71.56%      78.06%
all three changes                8,973     98.26%      70.94%      99.38%      85.12%      91.15%
================================ ========= =========== =========== =========== =========== ===========

The input hold alone moved 51,690 transition faults out of the ``x_input`` class, but most of them then needed a known macro read. With all three changes the stuck-at target is met, and the transition ceiling is 85.1%: 2,520 faults are seen only at masked crossing flops (1.2 points), 5,426 only through macro reads outside the macro class or at the bypass selects (2.7 points), and the clock network holds 12,228 faults (6.0 points) that count only where planted faults show them. About 20 further observation flops (7 on the ``u_regs`` crossing cones, 13 on macro address and control pins) would lift the ceiling by about 1.9 points. We did not add them, since the gap between the figures and the ceiling is mostly solver aborts.

Attempts on the transition target
---------------------------------

1. Observation points. The ECO's 112 observation flops on the sampler and table write side, and a bypass for each macro, took the bound from 58.14% to 70.94%.
2. Generator effort. Five settings of the solver limits were run on the bound netlist. Fewer conflicts on every observation point aborted more (510 patterns and 3,224 aborts by the 7,600th target, against 2,431 and 1,239 by the 11,800th). The kept setting tries each target on one observation point at 1,000 conflicts until a budget of 20,000 attempts, then once on every point at 100, and gives the macro class 1,000 conflicts.
3. Pattern classes. The macro class clears only the bypass flops of the macros that it reads back, and the control flops are assumed at their fill in a first solver attempt and left free in a second. The macro class then reached 97.26% of the macro shadow's stuck-at faults, but its transition instances still abort (2,585 of 10,222 generated none).

One earlier engine trusted a two-cycle pin at the first fast pulse after the slow write pulse of a macro pattern. The check of the two-cycle paths failed on that set (1,339 mismatches in 272 macro patterns), and the rule now trusts only the first pulse after the load.

Final set
---------

The set of the release 1.3 views, from ``make signoff`` on the clean checkout of the release commit (``make atpg``, 1,931 s):

.. code-block:: text

   stuck-at   uncollapsed all 237236  DS 169695 DI 40733 PD 2275 AU 1348 UD 10183 ND 1288 BD 11714 open 0 | test coverage 98.25% (with BD 93.18%), fault coverage 88.70%
   transition uncollapsed all 237236  DS 114016 DI 22592 PD 11536 AU 18891 UD 19271 ND 39216 BD 11714 open 0 | test coverage 69.03% (with BD 65.32%), fault coverage 57.58%
   compaction: 18592 patterns, 6201063 tester cycles, 61768.30 us a copy before; 8936 patterns, 2983299 tester cycles, 29693.42 us a copy after; 0 classes not found again
   target_stuck met (98.25% >= 98%)
   target_transition missed (69.28% with clock credit < 90%), pending: ...

============================ =============== ===============
Figure                       Release 1.2     Release 1.3
============================ =============== ===============
stuck-at test coverage       91.57%          98.25%
transition test coverage     33.38%          69.03% (69.28%
                                             with clock credit)
patterns                     11,158          8,936
tester cycles                3,641,868       2,983,299
test time a copy             36.3 ms         29.7 ms
worst launch toggles         1,172 (1.66x)   3,010 (4.26x)
IR drop, worst launch        2.17%, 81.3 mW  2.13%, 83.1 mW
============================ =============== ===============

Checks
------

Every check of ``make atpg-checks`` passed in ``make signoff`` on the clean checkout, and each bad case failed for its own reason, but one. The launch-power check stopped in the writer of the IR run's include: the worst pattern, a macro pattern, counted 3,017 known launch toggles in its simulation against the generator's 3,010, because the generator takes the nets of two-cycle paths as unknown after a change. The writer now allows more where the netlist has two-cycle paths, and the check was run again in the same build after that fix:

.. code-block:: text

   check-planted-clock-faults: PASS (0 credited clock faults fail their patterns; 588 sampled faults tabled in build/eco2/atpg/checks/planted_clock/clock_faults.tsv; 1496 runs, 0 to 5 s a run, 908 s in a
   patterns-sim-parallel: PASS (parallel, 8936 patterns, 45270713 strobes, 49 s)
   patterns-sim-serial: PASS (serial, 97 patterns, 492382 strobes, 179 s)
   patterns-sim-random: PASS (random, 8936 patterns, 45270713 strobes, 57 s)
   patterns-sim-stale: PASS (parallel, 8936 patterns, 45270713 strobes; 5237388 pin pulses after the first, 922526 with a stale value; 95 s)
   check-planted-faults: PASS (200 of 200 planted faults fail the patterns; 1 to 4 s a run, 303 s in all, 2 at a time)
   check-fault-proofs: PASS (60 of 60 faults proved undetectable; 114 proofs, 3 to 5 s a proof, median 4 s, 213 s in all, 2 at a time)
   check-capture-ir: power pass, ir pass, 83.07 mW, IR drop 2.129%, 266 s
   check-launch-power: PASS (over the toggle limit, and the IR run of the worst pattern passed)

Of the 200 planted faults, 52 sit at the ECO's own cells. The planted clock faults fail the patterns at 39 of 40 sampled clock-pin sites of ``clk`` flops for a slow fall, and at every sampled site for a slow rise. A slow fall is never seen by a one-pulse stuck-at pattern, and on ``tck`` flops it is seen at 2 of 40 sites. Only the 505 sampled sites that fail are credited.

What was not checked: the clock faults of the sites that were not sampled (an estimate at the sampled rates, 74.78%, is given and not credited), the lockup latches' and macros' clock pins, delays other than a gross delay of a whole edge, and the patterns with cell delays.
