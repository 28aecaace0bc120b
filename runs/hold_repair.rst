Hold repair at its cause
========================

The layout of commit eb17e37 carried 3,192 hold delay cells, and with the per-table indices of design review R25 the same flow placed 3,919 (run 13 of the table). Each stage repaired hold to a margin of 15 ps: about 1,000 cells after the clock tree, 1,200 at global route and 1,200 in the ECO stage. We read the fast-corner hold paths at each stage to find where they came from. All runs below start from the same RTL and differ only in the scripts named.

Where the cells went
--------------------

Before the first repair, with the tree built and placement wires, the ends under the 15 ps margin at FF fall into three groups (the shortfall is summed over the ends):

============================================ ===== ==============
Ends                                         Count Shortfall (ns)
============================================ ===== ==============
input ports to their port registers          632   9.2
registers to registers, scan inputs included 626   3.2
registers to SRAM inputs (50 ps hold)        492   4.6
============================================ ===== ==============

Inputs are timed from the mean register arrival with a minimum delay of 0, so a port register that the tree clocks after the mean needs delay on its pin. On the layout of eb17e37 the event registers in the north-west arrived 22 ps after the mean at FF, which leaves the input buffer's 19 ps short of the uncertainty and the library hold::

   0.0  101.9   input external delay (mean clk arrival)
  19.0  123.6 v input688/Y (BUFx4_ASAP7_75t_R)
        123.7   data arrival time
        123.6 ^ u_event.port_pc[40]$_DFF_P_/CLK
   8.0  131.6   clock uncertainty
   8.0  139.6   library hold time
        -15.9   slack (VIOLATED)

The SRAM clock pins hang on buffers that the flow places against the nearest register leaf, aiming 30 ps ahead of it. At the tables they came out 40 to 50 ps after that aim, so about 10 to 20 ps after the leaf itself. The macros' doubled derate scales the macros' own delays, not their hold checks, and moved no hold end.

These groups explain the first repair. They do not explain the later ones. At global route the worst hold slack was +4.2 ps and only two ends were under a 5 ps margin, yet the repair placed 680 cells and ended at +13.6 ps. In the ECO stage of eb17e37's layout the worst end was at +10.6 ps, and the repair placed 1,131 cells to reach +17.3 ps. The router's hold repair pads ends that already meet the margin, as its own log says (slack "to keep in hand"). An option of the tool turns that off, so that only ends that miss the margin are mended. On the global-route database of run 15 it placed no cell and left +5.4 ps.

Runs
----

=== ================================================================================= ===== ===== ===== ===== ======= ========== ======
Run Change                                                                            Tree  Route ECO   Total FF hold Setup (ns) Skew
=== ================================================================================= ===== ===== ===== ===== ======= ========== ======
13  flow of eb17e37, per-table indices                                                999   1,205 1,221 3,919 +18 ps  +0.112     58 ps
14  port leaves one level up, macros aimed at launching registers, later margins 5 ps 1,413 1,000 38    2,433 +15 ps  +0.121     181 ps
15  macros aimed at their launching registers, later margins 5 ps                     1,296 877   131   2,593 +14 ps  +0.093     56 ps
16  later margins 5 ps                                                                999   1,146 109   2,563 +13 ps  +0.111     57 ps
17  run 15 with only missed ends mended                                               1,055 231   2     1,264 +4 ps   +0.098     57 ps
18  run 16 with only missed ends mended                                               795   236   0     1,043 +2 ps   +0.130     57 ps
19  run 18, data port leaves fed higher, ECO margin 10 ps                             791   212   5     1,015 +9 ps   +0.146     59 ps
20  run 18, port registers split onto leaves of their own                             828   149   17    1,112 +10 ps  +0.131     62 ps
=== ================================================================================= ===== ===== ===== ===== ======= ========== ======

Cell counts are the hold cells that each stage's repair reported. Hold, setup and skew are the flow's own figures on the extracted final layout. Sign-off's figures for the chosen flow are in the sign-off record of the per-table indices.

- Run 14 moved 772 port registers one buffer level up. The nets above took the load of the moved leaves, so the tree's skew grew to 181 ps, and more cells were needed than before.
- Aiming the macro clocks at the registers that launch into them (runs 15 and 17) brought every macro within 14 ps of its aim, but the tree stage then needed 260 more cells elsewhere than with the old rule.
- Feeding or splitting off the port register leaves (runs 19 and 20) moved them 10 to 40 ps earlier, and the registers behind them then missed hold instead, because they launch from the same late leaves. Without a schedule for the whole tree this only moves the misses.

Fix
---

The margin now depends on what each stage can see. The tree stage keeps 15 ps against placement wires. Global route repairs to 5 ps, and the ECO stage, on extracted wires, to 10 ps, which leaves room for the router's patches after the repair. Every stage mends only the ends that miss its margin. The option is the router's own, so it stands in ``tools/layout.mk`` and reaches ``repair_hold`` in ``flow/common.tcl`` through the tool setup lines. The macro clock rule and the port registers stay as they were, since neither change paid.

The ports and the SRAM inputs remain the cause of the cells that stay, about 800 after the tree. They are the specification's own budgets (a minimum input delay of 0 from the mean arrival, and the SRAMs' 50 ps hold) against a tree whose skew is 57 ps. A schedule that clocks the west edge early and the SRAMs earlier still would remove most of them, and is left open.
