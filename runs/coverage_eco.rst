Ragwort-DBP coverage ECO of release 1.3
=======================================

Release 1.3 adds the coverage test points of *Ragwort-DBP plan*, section Closing the coverage gap, as a second ECO on the routed database of release 1.1. ``eco/coverage.patch`` adds them to the RTL after ``eco/regions.patch``. The layout stage (``flow/eco_coverage.tcl``) adds the same logic to the released netlist as cells, places, stitches, repairs and routes, and sign-off proves the layout equal to the synthesized patched RTL. The runs below decided the stage. Figures are from the flow's own timer unless sign-off is named.

Netlist change
--------------

``flow/eco_test_points.py`` writes the target netlist from the released one: 1,280 AO22 bypass cells at the macros' read pins, 8 select gates with their inverters, 784 XOR cells in 112 observation trees, 121 new flops, an OR gate for the input registers' scan enable and one inverter of ``test_mode``, 2,204 cells in all. It finds 1,134 input registers by a trace from the functional inputs (ev 76, chk 459, dl 578, mesh 1, reg 20).

The first run gave the target netlist to the router's own netlist update, which rebuilt the logic around the changes: 974 start cells went and 2,885 cells came. The stage now writes the difference of the two netlists as database commands (``flow/eco_edit.py``), so every start cell keeps its master, place and other connections, and the netlist step adds exactly 2,204 cells and removes none.

Routing
-------

With the new cells beside the macro pins and only the changed nets routed again, the incremental global route left an overflow of 10,044 tracks west of the sampler macros, where the sampler and table pin rows face each other across a 23 um channel, and detailed routing ended with 7,200 violations after 14 rounds. A global route of every net from the same placement reported 343 edges over the adjusted capacity by 362 tracks, all with free tracks. The stage therefore destroys every signal wire once the cells are placed and routes the whole block again from a new global route, and the detailed route then closed with no violation in every later run.

=============================== ============ ================ ===============
Route after the ECO's placement Nets routed  Global overflow  Router markers
=============================== ============ ================ ===============
changed nets only               6,159        8,188 tracks     7,200 (stopped)
every signal net                27,905       330 tracks, free 0
=============================== ============ ================ ===============

Timing
------

The first full route missed setup by 35 ps, on the paths from the bypass flops through their select trees into the sampler's compare in capture. The control flops load only in shift and keep their value through every capture pulse (``D = test_mode & q``), so the capture mode gives the paths through their outputs two cycles, as it does for the sampler and table bypass, and the pattern checks show that no pattern relies on them changing. After that the cells added fell from 4,443 to 3,201, because repair no longer buffered those paths.

The bypass cells are held from repair, since a swap of an AO22's like pins would move the write data off the pin that the two-cycle constraint names. A last repair round on the extracted wires mends the few ends that the detailed route leaves short, and routes only the nets that it changes.

Sign-off runs
-------------

The first sign-off run of the ECO failed five checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 319 of 31399 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   26 of 31 items passed
           fail slew/func/SS: 6 pins over; worst eco_tp_u_sram_smp0_bypass_144/A2 0.3315 ns (at most 0.32)
   FAIL  slack        94 of 99 items passed
           fail hold/func/FF: -0.00592 ns (at least 0), u_sram_tbl2.observe[13]$_DFF_P_/QN to u_mesh_tx.g_flit[1].word[54]$_DFF_P_/SI
   FAIL  crossings    15 of 17 items passed
           fail unlisted/capture: 20 crossings with no [[crossing]] entry: u_test_points.input_hold (clk) to u_regs.u_port.transfer_we (reg_clk)
           fail synchroniser/u_regs.u_port.transfer_req*: in mode capture ... stage 1 of 2 (u_regs.u_port.u_sync_ack.meta) must feed one flip-flop of its own clock and nothing else, and feeds u_regs.u_port.transfer_addr[10]

- The new flops were created under their netlist names with plain brackets, where the database escapes them, so the parasitics of 319 nets did not reach them. ``flow/eco_edit.py`` now escapes them as the netlist reader does.
- The first placement of the new flops followed their chain links, so the last new flop of each chain tail went to the scan output buffer and pulled its neighbours after it. Chain pins no longer pull, the control flops and their selects start at the mean of the select's loads, and the hold miss on the long link went with it.
- The register after the register port's acknowledge synchronizer is an input register, so in capture its scan input made the first stage feed a second flop. It keeps the plain scan enable. The input hold's scan enables of the 20 register port flops on ``reg_clk`` are listed as a static crossing of the capture mode.
- Both the slew misses and the next run's (16 scan enables of observation flops at 0.389 ns, on a net of the released scan tree that repair may not buffer) are mended by a buffer of its own for the new flops' scan enable, and by a repair with 10% slew and capacitance margin at placement and global route.

The second run also failed the clock slew at TT (61.1 ps against 60 ps at an observation flop), because the 32 observation flops of one macro had all joined the nearest leaf of the tree. Each leaf now takes at most two new flops.

The third run passed every check of sign-off, but the project's own clock check, which counts the macros' clock pins as sinks, read 86.4 ps of skew against 80 ps (``u_sram_dat1`` clock at 193 ps, an observation flop of ``u_sram_smp1`` at 280 ps). Routing every net again had routed the clock tree again too, and its existing sinks now arrived up to 30 ps later (the leaf of that flop at 275 ps). Two ways of choosing the leaves did not help: two new flops a leaf sent flops to farther leaves, whose edges slowed beyond the clock slew limit at 619 pins, and 16 observation flops on their macro's own clock net made that net the latest at 291 ps. The stage now keeps the wires of every clock net whose pins did not change, and keeps the nearest leaf with at most six new flops. The own check then reads 73.3 ps.

The last run, on a clean checkout of the release commit, passed every check:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 121 changes
   PASS  electrical   31 of 31 items passed
   PASS  slack        99 of 99 items passed
   PASS  clocks       55 of 55 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS ragwort_dbp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check-clocks: PASS (worst clk insertion 266.0 ps at func/SS, clk skew 73.3 ps at func/SS; caps 350 and 80 ps)

============================== ============== ==============
Figure (sign-off)              Release 1.1    Release 1.3
============================== ============== ==============
cells added, moved, resized    148, 0, 0      3,174, 0, 0
cells removed                  373            0
placed cells                   26,178         29,352
cell area                      3,886 um2      4,299 um2
hold, SS and FF                +18.7, +8.3 ps +19.5, +7.6 ps
``clk`` insertion, mean        199 ps         223 ps
``clk`` skew                   41 ps          56 ps
``clk`` skew, with macro pins  58 ps          73 ps (own check)
power, workload                71.5 mW        72.1 mW
IR drop, workload              2.07%          2.08%
IR drop, all BIST engines      2.05%          2.06%
============================== ============== ==============

Paths before and after
----------------------

``make eco2-paths`` times both layouts with their own SPEF, one corner a session: setup at SS, hold at FF, in ps of slack. The input registers are those that the ECO's netlist step lists.

============================ ======== ======== ======== ======= =======
Path                         Mode     Setup    Setup    Hold    Hold
                                      1.1      1.3      1.1     1.3
============================ ======== ======== ======== ======= =======
worst register path          func     +38.6    +36.3    +9.9    +10.9
functional read              func     +68.7    +36.3    +146.6  +168.7
BIST read to comparators     bist     +350.7   +127.9   +189.6  +217.7
input register scan-in       capture  +381.9   +383.5   +12.6   +13.3
bypass, one cycle            capture  none     +62.2    none    +77.4
bypass, two cycles           capture  none     +552.2   none    +103.9
through the new cells        capture  none     +36.0    none    +56.7
============================ ======== ======== ======== ======= =======

Two paths lose more than 20 ps. The worst functional read (``u_sram_smp0`` ``rd_out[152]`` to ``u_sampler.g_row[5].row[34]``) loses 32.4 ps: its bypass cell takes 46.1 ps and two buffers that repair put behind it 48.7 ps, against the load that the macro pin no longer drives itself. The BIST read to the comparators loses 223 ps, because a bypass cell, an AO22x1, now drives the loads that the macro pin drove (seven loads and 14.6 fF on ``rd_out[0]``, 128 ps). The bypass cells are held from repair so that their pins keep their roles, so repair could not size them. Both paths keep their slack at sign-off.

What was not run: a second seed of the placement, any attempt to keep the released wires of unchanged nets, sizing the bypass cells by their load in the netlist step, and a layout with fewer observation points.
