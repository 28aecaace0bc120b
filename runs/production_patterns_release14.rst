Ragwort-DBP pattern bound of release 1.4
========================================

Release 1.4 is the last base-layer ECO on the routed release 1.3 database (*Ragwort-DBP plan*, section Last base-layer ECO). This record gives the generator runs that came before the ECO is drawn: the three changes that add no cell, each measured on the release 1.3 netlist, and the bound with the candidate observation points edited in. Every generator run used 4 threads and seed 1. The machine carried other runs at the same time (load 14 to 28 on 15 cores), so the run times are long.

Changes with no cell added
--------------------------

Each change is measured alone against the release 1.3 set, on the netlist and chain order file of the release 1.3 views. The first row is the set of ``make eco2-views`` from this checkout, which equals the release 1.3 record (8,936 patterns, 2,983,299 tester cycles).

================================== ========== ========== ========== ======================================
Run                                Stuck-at   Transition Patterns   Change in the classes
                                   test cov.  test cov.
================================== ========== ========== ========== ======================================
release 1.3 set                    98.25%     69.03%     8,936      505 clock faults credited: 69.28%
crossing masks held                98.25%     70.55%     8,929      AU blocked 2,520 to 0, DS +3,072
``tms`` driven                     98.29%     69.36%     8,967      AU x_input 8,326 to 7,881
``tms`` and the abort pass         98.30%     73.52%     9,701      ND aborted 26,591 to 15,539
every clock-network site planted   98.25%     74.72%     8,936      11,740 of 12,222 clock faults credited
================================== ========== ========== ========== ======================================

- **Crossing masks** (``ATPG_MASKS_CROSSING=held``). The capture constraints write every crossing from clock to clock, so no exception had to be rewritten. All 221 crossing endpoints pass the timer's check that their own-clock paths are plain setup checks at the period (216 with such a path, 5 synchronizer first stages with none), and none stays masked. Of the 2,520 faults seen only there, 1,546 are now detected, 539 abort, 318 are proved redundant and 117 need an input that capture leaves unknown. The parallel simulation of the new set passed (8,929 patterns, 45,569,364 strobes). The three bad cases of the masks script fail for their own reasons under both settings.
- **``tms`` driven** (``ATPG_DRIVEN=tms``). With the crossing endpoints still masked, 144 of the TAP's 171 flops are not strobed, so driving ``tms`` gains only 0.33 points here, as design review R73 expected. The gain is measured again with the masks held in the bound below.
- **Abort pass** (``--abort-pass-conflicts 2000``, with ``tms`` driven). Every target that a phase left aborted is tried once more at 2,000 conflicts on every observation point, twice the main limit and twenty times the 100 conflicts that most transition targets got after the main pass's attempt budget. In the ``clk`` transition phase it tried 23,357 of 26,808 aborted targets (the other 3,451 were detected by its own patterns first): 2,484 got a pattern, 3,558 were proved untestable and 17,315 aborted again, in 1,750 s. The macro class gained nothing (0 of 4,407 transition targets). Transition coverage rose by 4.16 points, and the pass added 734 patterns and 2.4 ms of test time a copy.
- **Clock network.** Every site (6,111 sites, both edges, every pattern class of its clock, 36,100 runs in lists of up to 200 faults a simulator run) was planted on the release 1.3 set. 11,740 of the 12,222 clock-network transition faults fail their patterns and are credited. No slow fall is seen by a one-pulse stuck-at pattern, as expected, and of the ``tck`` flops only 27 (rise) and 8 (fall) of 171 fail a transition pattern. The run took 88 minutes at 4 jobs under that load. The clock pins of the three lockup latches and of the macros were not planted.

Bound
-----

The candidate observation points come from the cones where the release 1.3 set left its aborted, untestable and possibly detected transition faults. A trace of the faults to the flops that observe them showed that 88% of the aborted faults of the address match reach only ``chk_snoop_hit`` and ``chk_snoop_sent``, since the snoop port has no cancel path, and that the BIST compare of each engine shows a failing bit only while the other fifteen bits of its group match, which the bypass seldom gives. ``flow/eco_observe.py`` adds the points to the release 1.3 netlist. It finds the nets of the observed functions by random-simulation signatures (2,048 patterns), and every wanted function had a net:

========================================= ======= ======= ====================================
Point                                     Flops   XOR2    Sources
========================================= ======= ======= ====================================
snoop match parity, one per match group   8       56      the eight snoop match bits
BIST compare parity, one per 16 bits      80      1,200   read data against the expected word
macro address and enable parity           12      82      each macro port's address and enable
========================================= ======= ======= ====================================

The 100 new flops go to the chain tails for the bound (chains of 333 to 334 flops). They sit on 28 clock leaves of ``clk``, at most 12 on one, all on leaves of the sinks that they observe.

=========================================== ========== ========== ========== ==============================
Run                                         Stuck-at   Transition Patterns   Note
                                            test cov.  test cov.
=========================================== ========== ========== ========== ==============================
snoop and BIST points, masks as in 1.3      98.28%     72.32%     9,047      ND aborted 27,252 to 21,640
all points, crossing masks held             98.62%     74.32%     9,072      79.94% with clock credit
all points, masks, ``tms``, abort pass      98.70%     71.14%     9,071      later phases cut, not a bound
=========================================== ========== ========== ========== ==============================

The clock credit of the second run comes from planting every clock-network site on its own set (6,211 sites with the 100 new flops, 36,700 runs, 60 minutes at 6 jobs): 12,096 of its 12,422 clock-network transition faults fail their patterns.

The third run failed as a bound. Its abort pass was bounded by the generator's time limit (6,600 s), which counts the whole run, so the limit fell inside the abort pass of the ``clk`` transition phase, and the ``reg_clk``, ``tck`` and macro transition phases after it were not tried (45,067 transition faults stay ND). Its stuck-at figure is complete and shows the abort pass there: the stuck-at aborts fell from 1,132 to 712 and stuck-at test coverage rose to 98.70%. In the ``clk`` transition phase the pass, at ten times the main limit, had tried only 7,488 of the 25,601 aborted targets when the limit fell: 224 got a pattern, 1,920 were proved untestable and 5,344 aborted again. At 2,000 conflicts the pass reaches every target in far less time and gains more (above), so the bound is to be repeated at that limit, with no time limit, before the ECO is drawn.

The loss table of the second run with its clock credit, on the coverage formula (one point is 2,151.9 faults of the 215,189 outside the boundary and undetectable classes):

============================================================ ======== ===========
Class and cause                                              Faults   Points lost
============================================================ ======== ===========
ND, aborted by the solver                                    22,439   10.43
ND, clock network, no planted run credits it                 326      0.15
AU, needs an input that capture leaves unknown               6,898    3.21
AU, seen only through a macro read or at the bypass selects  4,371    2.03
AU, redundant under the constraints and two-cycle paths      2,003    0.93
PD, the unearned half                                        14,233   3.31
============================================================ ======== ===========

By cone, the largest losses are the address match outside its groups (8,447 aborted, 4.0 points), the bypass multiplexers of release 1.3 (3,750 aborted, 3,171 untestable and 3,863 possibly detected, 4.1 points), the sampler (1.4), the predictor (1.3), the register block (1.5), the TAP (2,882 behind ``tdi`` and ``tms``, 1.4) and the BIST engines of the two sampler macros (1.0 each). The snoop points moved the address match's aborts from 13,860 to 8,447, but the rest still abort with the points in place: the faults there are observed, and the solver fails on the launch side.

Expected shortfall
------------------

The bound with clock credit is 79.94%, 11.1 points short of the 91% that the plan asks before the ECO is drawn. On the release 1.3 netlist the abort pass at 2,000 conflicts gained 4.2 points, about 60% of them in the address match, and ``tms`` driven 0.3 points. If both gain as much with the points in place, we expect about 84%. The shortfall of about 7 points lies, by cone (the cones overlap the classes):

- the address match's compare, 4.0 points aborted in the bound, of which the abort pass resolved about half on the release 1.3 netlist (13,392 to 6,359 aborted). In capture every tag register takes the same ``tag_in`` at each pulse, because the tag clock gates are open in test mode, and the entries' valid bits follow the ring's next-state logic, so a compare must be sensitized through both;
- the release 1.3 bypass multiplexers, 4.1 points. Their selects never change in capture, their write side is a two-cycle path on the sampler and the tables, and their read side is reached only by the macro class;
- the sampler, the predictor and the BIST engines of the sampler macros behind that bypass, 4.8 points, most of it possibly detected;
- faults that need a functional input or ``tdi``, 3.2 points, part of which ``tms`` removes;
- the unearned half of the possibly detected faults, 3.3 points, and faults redundant under the constraints, 0.9 points.

A control point that holds the valid bits of the match entries in capture (their scan enables asserted, as the input hold does for the input registers) would address the first cone. It was not measured.
