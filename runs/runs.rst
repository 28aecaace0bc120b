Runs
====

Each row is a run that reached the stage named. Slack is at the slow corner in the functional mode unless noted, from the flow's own report up to routing and from the sign-off command after it. Hold is the worst of both corners. Overflow counts global-route edges over capacity, and DRC counts the router's markers (sign-off's deck for the whole runs). From row 13 the overflow column counts the gcells that the global route's congestion report lists, which the router then cleared (the report of run 12 listed 25). Rows 13 to 20 give the flow's own figures on the extracted final layout, and row 21 sign-off's.

== ============================= ================ ========= ====== ========== ======== ====== ================ ============================================
#  Run                           Stage reached    WNS (ns)  TNS    Hold (ns)  Overflow DRC    Cell area (um2)  Outcome
== ============================= ================ ========= ====== ========== ======== ====== ================ ============================================
1  first synthesis, DEPTH 64     synthesis        +0.005    0      n/a        n/a      n/a    2,923            22,004 cells, DEPTH stays 64
2  tables facing west            floorplan        n/a       n/a    n/a        n/a      n/a    n/a              6.9 um channel to the sampler, tables moved
3  first route                   routing          +0.068    0      +0.010     0        8      4,024            macro keep-out over table pins, fixed
4  whole sign-off, 23:01 layout  sign-off         0.000     0      -0.046     0        0      3,947            fails listed in sign-off record 1
5  grid, trees, test_mode fix    sign-off groups  0.000     0      +0.007     0        0      3,842            slack, electrical, IR pass (IR 2.05%)
6  placed, current netlist       detailed place   +0.102    0      n/a        7        n/a    3,766            placed goal met (-0.05 ns)
7  final, current netlist        sign-off         0.000     0      -0.0001    0        0      3,845            record 2, two checks failed
8  stitch and hold margin fix    sign-off         0.000     0      +0.0007    0        0      3,885            record 3, SIGNOFF PASS
9  ECO stage last                sign-off         0.000     0      +0.0178    0        0      3,944            record 4, SIGNOFF PASS
10 write-mask fix, outline held  sign-off         0.000     0      +0.0150    0        0      3,903            SIGNOFF PASS, 625 pins moved
11 pins from committed order     sign-off         0.000     0      +0.0176    0        0      3,950            trst_n lost its port buffer
12 port buffers kept             sign-off         0.000     0      +0.0173    0        0      3,917            record 5, SIGNOFF PASS
13 per-table indices, old flow   final layout     +0.112    0      +0.018     30       0      4,155            3,919 hold cells, runs/hold_repair.rst
14 port leaves up, macro aim     final layout     +0.121    0      +0.015     26       0      4,109            clk skew 181 ps, dropped
15 macro aim, later margins 5 ps final layout     +0.093    0      +0.014     28       0      4,088            2,593 hold cells
16 later margins 5 ps            final layout     +0.111    0      +0.013     25       0      4,089            2,563 hold cells
17 run 15, missed ends only      final layout     +0.098    0      +0.004     29       0      4,037            1,264 hold cells
18 run 16, missed ends only      final layout     +0.130    0      +0.002     21       0      4,009            1,043 hold cells
19 run 18, data port leaves up   final layout     +0.146    0      +0.009     36       0      4,032            1,015 hold cells, no gain
20 run 18, port leaves split     final layout     +0.131    0      +0.010     32       0      4,026            1,112 hold cells, dropped
21 release, clean checkout       sign-off         0.000     0      +0.0084    21       0      3,931            record 6, SIGNOFF PASS, release 1.0
22 release 1.1 ECO, first        ECO route        -0.085    n/a    +0.0055    n/a      0      n/a              sampler compare loaded by copied gates
23 release 1.1 ECO, new cells     sign-off         0.000     0      +0.0083    n/a      0      3,886            ECO record, SIGNOFF PASS, release 1.1
24 patterns, no macro class       ATPG             n/a       n/a    n/a        n/a      n/a    n/a              stuck-at 70.55%, transition 25.66%
25 patterns, release 1.2         ATPG             n/a       n/a    n/a        n/a      n/a    n/a              91.57% and 33.38%, pattern record
26 launch of pattern 8463        sign-off power   n/a       n/a    n/a        n/a      n/a    n/a              81.3 mW, IR drop 2.17%, passes
27 bound, input registers only   ATPG             n/a       n/a    n/a        n/a      n/a    n/a              93.12% and 58.14%, ceilings 99.32%, 71.56%
28 bound, all three changes      ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.33% and 70.90%, ceilings 99.38%, 85.16%
29 coverage ECO, netlist update  ECO placement    n/a       n/a    n/a        n/a      n/a    n/a              974 start cells rebuilt, direct edit instead
30 coverage ECO, changed nets    ECO route        -0.174    n/a    +0.010     8,188    7,200  n/a              route stopped, every net routed again
31 coverage ECO, every net       ECO route        -0.035    n/a    +0.005     475      0      n/a              select paths in capture, 4,443 cells
32 control paths two cycles      sign-off         0.000     0      -0.006     330      0      4,386            5 checks failed, 3,201 cells
33 names, places, sync enable    sign-off         0.000     0      pass       n/a      0      n/a              scan enable slew 0.389 ns, clock slew 61 ps
34 own enable buffer, leaf cap 2 sign-off         0.000     0      pass       n/a      0      n/a              clock slew 101.6 ps at 480 pins
35 own enable buffer, leaf cap 6 sign-off         0.000     0      +0.0086    238      0      4,329            SIGNOFF PASS, own clock check 86 ps
36 clock wires kept, leaf cap 6   sign-off         0.000     0      +0.0076    229      0      4,299            SIGNOFF PASS, release 1.3, skew 73 ps
37 patterns, release 1.3         ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.25% and 69.03%, 8,936 patterns
38 launch of pattern 251         sign-off power   n/a       n/a    n/a        n/a      n/a    n/a              83.1 mW, IR drop 2.13%, passes
39 make signoff, clean checkout  release          0.000     0      +0.0076    n/a      0      4,299            every step passed, 136 minutes
40 masks held, release 1.3       ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.25% and 70.55%, 221 endpoints unmasked
41 tms driven, release 1.3       ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.29% and 69.36%
42 every clock site, release 1.3 planted faults   n/a       n/a    n/a        n/a      n/a    n/a              11,740 of 12,222 fail, 74.72% credited
43 bound, snoop and BIST points  ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.28% and 72.32%
44 bound, all points, masks held ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.62%, 74.32%, 79.94% with clock credit
45 bound, tms and abort pass     ATPG             n/a       n/a    n/a        n/a      n/a    n/a              time limit cut later phases, not a bound
46 tms and abort pass, 1.3       ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.30% and 73.52%, 9,701 patterns
47 release 1.4 ECO, first        sign-off         0.000     0      +0.0097    n/a      0      4,652            28 passed, rtl and record failed
48 release 1.4 ECO, recorded     sign-off         0.000     0      +0.0097    n/a      0      4,654            28 passed, rtl open as a tool row
49 release 1.4 patterns          ATPG             n/a       n/a    n/a        n/a      n/a    n/a              98.57% and 82.54% with clock credit
50 launch of pattern 7878        sign-off power   n/a       n/a    n/a        n/a      n/a    n/a              83.7 mW, IR drop 2.19%, passes
51 make signoff, this tree       release          0.000     0      +0.0097    n/a      0      4,654            every step passed, rtl open, 93 minutes
52 make signoff, clean checkout  release          0.000     0      +0.0097    n/a      0      4,654            same files, stopped in the plants at 93 min
53 release 1.5 metal change      sign-off         0.000     0      +0.0096    n/a      0      4,654            28 passed, rtl open as a tool row
54 make signoff, clean checkout  release          0.000     0      +0.0096    n/a      0      4,654            same files, launch check's own fault, 220 min
55 make signoff, clean checkout  release          0.000     0      +0.0096    n/a      0      4,654            same files, every step passed, 252 min
56 make signoff-release14      release          0.000     0      +0.0097    n/a      0      4,654            release 1.4 figures again, 263 min
57 make signoff, clean checkout  release          0.000     0      +0.0096    n/a      0      4,654            hold check passed, stopped in the plants
== ============================= ================ ========= ====== ========== ======== ====== ================ ============================================

Sign-off reports a setup slack of exactly 0 because the worst endpoints are the lockup latches, which borrow time. Every flop endpoint has positive slack.

Rows 22 and 23 are the ECO of release 1.1 on the database of row 21 (``eco_regions.rst``). It routes only the changed nets, so no global-route overflow is reported. Rows 27 and 28 are the generator's bound runs on the release 1.1 netlist with the test points edited in, and rows 29 to 36 the coverage ECO of release 1.3 on the database of row 23 (``coverage_eco.rst``). Rows 37 and 38 are the patterns of row 36's netlist and the IR run on the launch cycle of their worst pattern (``production_patterns_release13.rst``). Rows 40 to 46 are the generator runs before the last base-layer ECO of release 1.4: the changes without a cell on the release 1.3 netlist and the bound with the candidate points (``production_patterns_release14.rst``). Rows 47 and 48 are the whole sign-off runs of the release 1.4 ECO stage on the database of row 36 (``last_eco.rst``). Rows 49 and 50 are the production patterns of row 48's netlist and the IR run on the launch cycle of their worst pattern (``patterns_release14.rst``). Row 51 is ``make signoff`` on this tree at commit 1036bc9 with the build of rows 48 to 50. It found every layout, the views' netlist and the patterns up to date by content (the same netlist and pattern files), ran every sign-off, own and pattern check again, and ended with exit status 0, with the rtl check open as the tool row of ``signoff/pending``. Row 52 is ``make signoff`` on a clean checkout of commit b070120 beside the lock. It rebuilt the same netlists, DEF, fault list, patterns and STIL file as row 51's build, passed every step up to the pattern checks, and was stopped at the end of the session in the clock-network plants. Row 53 is the recorded sign-off run of the release 1.5 metal change on the database of row 48, which uses 48 spare cells and changes no cell (``metal_eco.rst``). Row 54 is ``make signoff`` on a clean checkout of commit fcade47 beside the lock. It rebuilt the same netlists, DEF, fault list, patterns and STIL file as row 53's build, passed the whole sign-off (SIGNOFF OPEN, 29 passed, the rtl tool row open) and every other step but the launch toggle check, whose own fault the record describes, and the mended check then passed on the same build. Row 55 is ``make signoff`` on a clean checkout of commit 1a10d8d beside the lock, with the mended launch toggle check. It rebuilt the same netlists, DEF, fault list, patterns and STIL file as row 53's build, gave the same sign-off (SIGNOFF OPEN, 29 passed, the rtl tool row open), passed every other step and ended with exit status 0 after 252 minutes, while ``make signoff-release14`` ran beside it. Row 56 is that run, on this machine's build at the same commit: release 1.4's sign-off (SIGNOFF OPEN, 29 passed, its rtl tool row open), every other step passed, and its patterns gave release 1.4's figures again (9,334 patterns, 98.57% stuck-at and 82.54% transition test coverage with the clock credit); it ended with exit status 0. Row 57 is ``make signoff`` on a clean checkout of commit fb99981 beside the lock, which adds the bench's check of the BIST hold length (``bist_hold.rst``). It gave the same sign-off (SIGNOFF OPEN, 29 passed, the rtl tool row open), with the new check passing in the four gate-level bist runs, and passed the BIST power and IR run (68.8 mW, 2.06%), every cell-list check and bad case, ``make bench-hold-bad``, the proofs, the test point runs, the own checks, the path table and the views. The generator gave row 55's figures again (9,313 patterns, 98.57% stuck-at, 76.88% transition before the clock credit, 31.6 ms a copy) in 141 minutes. The run was stopped at the end of the session in the clock-network plants, after 57 of 188 lists, so the later pattern checks did not run in it. Beside it, on the same build, the parallel, serial and random pattern simulations and their bad case passed (9,313 patterns, 48,150,839 strobes, no mismatch); the stale-path simulation was stopped with the run, and the planted faults, the fault proofs and the launch check were not run. Row 39 is ``make signoff`` on a clean checkout of commit bcea351, which rebuilt release 1.0 and both ECOs to the layout of row 36 (same figures, and the same layout picture) and ran every sign-off, own and pattern check, and ended with exit status 0. Rows 24 to 26 are runs of the production-pattern generator on the final netlist of row 23 and the IR run on the launch cycle of its worst pattern (``production_patterns.rst``). Runs of the RTL that decided something have records of their own: ``learning_time.rst`` measures how long a streaming PC takes to be answered dead (design review R29). ``bist_hold.rst`` measures the length of the BIST hold on an empty buffer, which the bench now checks.
