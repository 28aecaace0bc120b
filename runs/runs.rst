Runs
====

Each row is a run that reached the stage named. Slack is at the slow corner in the functional mode unless noted, from the flow's own report up to routing and from the sign-off command after it. Hold is the worst of both corners. Overflow counts global-route edges over capacity, and DRC counts the router's markers (sign-off's deck for the whole runs).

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
== ============================= ================ ========= ====== ========== ======== ====== ================ ============================================

Sign-off reports a setup slack of exactly 0 because the worst endpoints are the lockup latches, which borrow time. Every flop endpoint has positive slack.
