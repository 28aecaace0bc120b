Ragwort-DBP production patterns of release 1.3
==============================================

Release 1.3 adds test points to the routed release 1.1 layout (*Ragwort-DBP coverage ECO of release 1.3*), and the patterns are generated again from its views. This record gives the bound runs that came before the ECO was drawn, the attempts on the transition target, the final set and its checks. Every generator run used 4 threads and seed 1, and repeats byte for byte at that count.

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

The set of the release 1.3 views (``make atpg``, 3,798 s):

.. code-block:: text

   stuck-at   uncollapsed all 238448  DS 170184 DI 41029 PD 2425 AU 1352 UD 10181 ND 1331 BD 11946 open 0 | test coverage 98.20% (with BD 93.06%), fault coverage 88.58%
   transition uncollapsed all 238448  DS 114020 DI 22888 PD 11748 AU 19097 UD 19269 ND 39480 BD 11946 open 0 | test coverage 68.90% (with BD 65.14%), fault coverage 57.42%
   compaction: 18612 patterns, 6207758 tester cycles, 61834.80 us a copy before; 8961 patterns, 2991650 tester cycles, 29776.56 us a copy after; 0 classes not found again
   target_stuck met (98.20% >= 98%)
   target_transition missed (69.14% with clock credit < 90%), pending: ...

============================ =============== ===============
Figure                       Release 1.2     Release 1.3
============================ =============== ===============
stuck-at test coverage       91.57%          98.20%
transition test coverage     33.38%          68.90% (69.14%
                                             with clock credit)
patterns                     11,158          8,961
tester cycles                3,641,868       2,991,650
test time a copy             36.3 ms         29.8 ms
worst launch toggles         1,172 (1.66x)   3,031 (4.29x)
IR drop, worst launch        2.17%, 81.3 mW  2.19%, 83.1 mW
============================ =============== ===============

Checks
------

Every check of ``make atpg-checks`` passed, and each bad case failed for its own reason:

.. code-block:: text

   check-planted-clock-faults: PASS (0 credited clock faults fail their patterns; 588 sampled faults tabled ...; 1496 runs)
   patterns-sim-parallel: PASS (parallel, 8961 patterns, 45392933 strobes, 42 s)
   patterns-sim-serial: PASS (serial, 97 patterns, 491764 strobes, 177 s)
   patterns-sim-random: PASS (random, 8961 patterns, 45392933 strobes, 44 s)
   patterns-sim-stale: PASS (parallel, 8961 patterns, 45392933 strobes; 5256160 pin pulses after the first, 927801 with a stale value; 96 s)
   check-planted-faults: PASS (200 of 200 planted faults fail the patterns; 1 to 3 s a run, 236 s in all, 2 at a time)
   check-fault-proofs: PASS (60 of 60 faults proved undetectable; 113 proofs)
   check-capture-ir: power pass, ir pass, 83.1 mW, IR drop 2.193%, 211 s
   check-launch-power: PASS (over the toggle limit, and the IR run of the worst pattern passed)

Of the 200 planted faults, 53 sit at the ECO's own cells. The planted clock faults fail the patterns at 38 of 40 sampled clock-pin sites of ``clk`` flops for a slow fall, and at every sampled site for a slow rise. A slow fall is never seen by a one-pulse stuck-at pattern, and on ``tck`` flops it is seen at 2 of 40 sites. Only the 505 sampled sites that fail are credited.

What was not checked: the clock faults of the sites that were not sampled (an estimate at the sampled rates, 74.56%, is given and not credited), the lockup latches' and macros' clock pins, delays other than a gross delay of a whole edge, and the patterns with cell delays.
