Ragwort-DBP plan
================

Ragwort-DBP sits beside the private L2 of one server core. For every lookup and fill of the L2 tag pipeline it predicts whether the line is dead, and it stages the lines that the L2 chooses to demote until they leave east on the mesh. The block is one flat level, ``ragwort_dbp``, in ASAP7 at 1.0 GHz, and the die carries 64 copies of it, one per core. What is seen at the ports and registers is specified in *Ragwort-DBP interface*, and this plan does not repeat its rules.

Figures in this plan that come from runs not yet made are derived estimates. They are replaced by measured figures in the run records as the runs are made.

Units and data flow
-------------------

=================== ================================================================================
Module              Contents
=================== ================================================================================
``dbp_event``       event port register, 12-bit signature, table indices, sampled-set test
``dbp_predictor``   lookup and vote, training queue, counter read-modify-write and forwarding
``dbp_sampler``     64 sets of 16 ways in two 64x256, LRU ranks, training requests
``dbp_match``       partial tags and flags of every entry, three check ports
``dbp_demote``      ``dl_*`` port register, entry ring, data and header macros, ``dl_ready``
``dbp_mesh_tx``     576-bit flit register, credit counter
``dbp_regs``        register port handshake, control and status registers, counters
``dbp_mbist``       one March C- engine for each macro, initial zero sweep
``dbp_tap``         IEEE 1149.1 controller, 4-bit IR, BYPASS, IDCODE, BIST data registers
wrappers            ``dbp_sram_*`` with their BIST muxes, ``dbp_icg``, ``dbp_sync``, ``dbp_reset_sync``
=================== ================================================================================

Two streams pass through the block. The event stream enters on the west edge, forms its signature, reads the three predictor tables and returns an answer to the west edge four cycles later. Lookups whose address falls in a sampled set also read the sampler, which may queue a training request that later reads, modifies and writes one counter in each table.

The demote stream also enters on the west edge. A line is captured in the ``dl_*`` port register and written into the data and header macros at the east side. When it reaches the head of the ring and a mesh credit is free, it is read out into the flit register and leaves on the east edge. The check ports compare the partial tag of every staged line in flip-flops, west of centre, so that the answer returns to the west edge in the next cycle.

Each table is indexed by a different function of the signature and of the line's region, the top seven bits of its partial tag (``addr[24:18]``, regions of 16 MB). Table 0 takes the signature alone. Table 1 rotates the signature and adds the 32 MB region (``addr[24:19]``), and table 2 rotates it the other way and adds a 64 MB region that begins 16 MB below each multiple of 64 MB (bits 6..2 of ``addr[24:18] + 1``). Lookup and training form the three indices from the same bits: a lookup from its own address, and a training request from the region bits that it carries. The functions are given in *Ragwort-DBP interface*, section Prediction.

Region folds
~~~~~~~~~~~~

Release 1.0 added two folds of all of ``addr[24:4]`` in tables 1 and 2 (design review R25), which made them per-line tables. A streamed line trains dead only when it leaves the sampler, about 1 MB of traffic later, and a stream never returns to its lines, so one PC streaming through fresh lines was first answered dead after 10 to 12 MB at the reset THRESHOLD of 8 (R29). Release 1.1 folds region bits only. They are far coarser than the sampler's 1 MB of residence, so a stream is learned as fast as table 0 learns it, while code of one signature that works in two regions at least 64 MB apart (aliased PCs, or one PC on two data structures) still owns different counters in tables 1 and 2.

- The boundaries of table 1 lie at multiples of 32 MB and those of table 2 at 48 MB plus multiples of 64 MB, so no boundary changes both indices and the nearest boundaries of the two tables are 16 MB apart.
- A stream that crosses a boundary meets an untrained counter in one table until its first lines past the boundary train, about 1 MB later. Tables 0 and the other table still give 6 when they are saturated, so the answers stay dead. Where a working set of the same signature holds table 0 below 2, the stream loses up to 1 MB of dead answers at each crossing.
- Two lines of one signature share table 1's counter when they agree in ``addr[24:19]`` and table 2's when they agree in bits 6..2 of ``addr[24:18] + 1``. Lines whose distance modulo 2 GB is at least 64 MB either way share neither. Two 16 MB regions in one 32 MB block that no boundary of table 2 splits share all three counters, and lines 2 GB apart agree in every stored bit.
- Two signatures that differ share a counter in table 1 only when they differ in bits 7..2 alone, and in table 2 only when they differ in bits 8..4 alone, each for one pattern of region difference. Table 0 always separates them.

Each index bit of tables 1 and 2 is the XOR of a signature bit and at most one region bit. Table 2's region passes a 7-bit increment first, whose carry into bit 6 is the longest chain. Both are formed in parallel with the read-slot decision, ahead of its select and the BIST mux at the table's address pins.

The reset THRESHOLD is 5. A stream in trained regions sums to at least 6 whatever table 0 holds, and a resident working set of the same signature, whose own region counters are trained live, sums to table 0 alone, at most 3. At 8 the stream's sum stays at 7 or less whenever a working set holds table 0 at 0 or 1, and at 3 or less table 0 alone decides and the working set is answered dead after a stream of its signature. Any value from 4 to 6 separates the two. 5 keeps the working set two counts under the threshold and keeps the stream dead across a boundary while table 0 is 2 or more. THRESHOLD stays a register.

Prediction targets
~~~~~~~~~~~~~~~~~~

The learning bench (``make learning``) measures these on the RTL at the reset THRESHOLD and SAMPLE_SELECT, with 64-byte lines, from the end of the initial sweep. It sends an event in every cycle, seven lookups and then an eviction of an unrelated line, so that training requests take the eviction's read slot, and it keeps sampled lookups at least three cycles apart. Every run must end with ``SKIPPED`` and ``FORCED`` at 0, and the bench fails on a missed target.

1. One PC streams through consecutive fresh lines from three start addresses, each at least 1 MB below the nearest boundary of either table. It is first answered dead within 1.5 MB, and at least 90% of its answers from MB 2 to MB 48 are dead, crossings included.
2. The same PC streams through scattered fresh lines spread over 1 GB or more, with the sampled ones still 16 lookups apart. At least 90% of its answers from MB 4 to MB 48 are dead.
3. The PC of target 1, after its stream, cycles through a 256 KB working set of fresh lines in the 16 MB region where the stream ended, eight passes in all. At most 5% of its answers after the first pass are dead.
4. Two PCs of one signature are interleaved one to one, with their sampled lookups at least three cycles apart. One streams through consecutive fresh lines and the other cycles through a 256 KB working set, which lies at least 64 MB (modulo 2 GB) from every region that the stream passes. The run is made once with both starting together and once with the stream 2 MB ahead, so that table 0 is saturated dead when the working set starts, and it ends when the stream has gone 48 MB past the working set's start. In each, from 4 MB after the working set starts to the end, at least 80% of the stream's answers are dead and at most 10% of the working set's.

The change is an ECO on the release 1.0 layout, described in *Ragwort-DBP layout ECO of release 1.1*, a run record.


Pipelines
---------

Cycle *n* below is the period that begins at edge *n*, and cycle 0 is the cycle in which the event or line sits in its port register.

Lookup and fill
~~~~~~~~~~~~~~~

===== ================================================================================
Cycle Work
===== ================================================================================
0     port register, signature fold, sampled-set test
1     read slot, the slot owner's three row addresses are chosen and captured at edge 2
2     table read data valid, captured by the 64-bit row register of each table at edge 3
3     column select, forwarding from the updates of cycles 1 and 2, vote, answer register
4     ``ev_pred_valid`` and ``ev_pred_dead`` on the pins
===== ================================================================================

Training read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that takes the slot of cycle *s* follows the same stages. Its table read is captured at edge *s+1*, its row register at edge *s+2*, its counters are modified in cycle *s+2*, and the masked write lands at edge *s+3*. The slot of cycle *s+1* reads before that write, and the slot of cycle *s+2* reads at the same edge and gets the old row. Both later slots therefore take the counter from the forwarding registers, newest first, which hold the updates modified in the previous two cycles. The forwarding registers are staged by cycle, so they are empty two cycles after the last update, after a BIST run and after ``rst_n``.

Each table's forwarding compares that table's own 12-bit index of the counter, not the row alone and not the signature. An update therefore reaches the next slot in a table whose index it shares, even when the other two indices differ. Forwarding a whole row image would lose an update when two indices share a row in one table.

A training request carries its signature and its line's region bits (``addr[24:18]``) from the sampler, 20 bits with its direction, and waits in the queue in that form. Release 1.0 carried the set and the whole partial tag, 34 bits. The three indices are formed from the queue head and from the event stage's registers in parallel, and the read-slot select then chooses between the two sets of indices. The read stage's index is compared a cycle early with the update stage's and with the newer forwarding register's, in each table on its own, which is six 12-bit compares qualified by the valid flag of the stage compared with. The match bits are registered, so the loop from one update into the next modify is still only the three-way select and the saturating step.

Sampler
~~~~~~~

===== ================================================================================
Cycle Work
===== ================================================================================
0     sampled-set test, set address to both sampler macros, captured at edge 1
1     the 16 ways of the set are read
2     tag compare, LRU update, victim choice and write data, written back at edge 3
3     training request, if any, joins the queue
===== ================================================================================

The macros are single-port, so the next sampled lookup can read only from edge 4, which gives the rule of one sampled lookup in any three cycles.

Demote ingress and egress
~~~~~~~~~~~~~~~~~~~~~~~~~

========== ========================================================================================
Cycle      Work
========== ========================================================================================
*a*        line in the port register, checks compare with it, data and header macros are written
*a+1*      entry valid in the ring (flags and partial tag in flip-flops)
*c*        head decision, commit (credit free, no line in the port register) or leave cancelled
*c+1*      data and header read data valid, captured by the flit and report registers
*c+2 = r*  ``mesh_valid`` with the flit, and the report on ``dl_done_*``
*r+1*      entry still matches, so a check launched before the L2 saw the report answers ``sent``
*r+2*      entry free
========== ========================================================================================

The head decision is used by the check compare in the same cycle, so a check in cycle *c* answers ``sent``. This is the 700 ps path of the block, from the head flags and the credit counter through the compare to the answer register.

Ordering rules
--------------

The rules that the bench verifies are in *Ragwort-DBP interface*. Internally they rest on these choices:

- One ``dl_*`` port register serves ingress, because its write always wins the single-port data macros and egress reads only in a cycle without a write.
- The ring counts every valid entry in ``dl_ready``, the one that still matches after its report included. A slot is written again only after it is free, so a check never sees a new line through an old entry.
- The answer registers and the cancel flags are written at the same edge from the same compare, so a fill or store in the cycle before a commit stops it.
- Counter updates are applied in slot order. A lookup sees every update whose slot came earlier, which is the visibility rule, and the training queue keeps the order of the sampler's requests.

Floorplan
---------

Size
~~~~

The requirement estimates 50,000 cells at about 0.12 um2 a cell, which is 6,000 um2. The eight macros take 7,300 um2:

====================== ===== ============ ==========
Macro                  Count Size (um)    Area (um2)
====================== ===== ============ ==========
``fakeregfile_128x64`` 3     8.36 x 33.6  843
``fakeram7_64x256``    4     33.25 x 46.8 6,224
``fakeregfile_64x64``  1     8.36 x 28.0  234
total                                     7,301
====================== ===== ============ ==========

At 52% starting utilization the core is (6,000 + 7,300) / 0.52 = 25,600 um2. We make it 126 um wide and 203 um tall (752 rows of 0.27 um), a ratio of 1.61, so that the long west and east edges carry the wide interfaces. A margin of 2.16 um (eight rows) on each side for pin access gives a die of about 130 x 207 um.

That estimate assumed 50,000 cells. The first synthesis gave 22,004 cells (2,923 um2 at the slow corner), so at RTL freeze the outline was sized from the measured area instead: (3,090 + 7,301) / 0.52 = 19,980 um2 of core, 111.726 um wide and 179.280 um tall (ratio 1.60), and a die of 124.686 x 192.240 um. The run records keep both counts.

The RTL was frozen at commit de5a708 with this outline. Since then it has changed for these reasons, and the outline stayed as it was:

- At commit 339a092 the write-mask test of the 1R1W BIST engines gained the complementary mask (design review R28, with a failing bench test as its reason).
- The table indices take address folds in tables 1 and 2 (design review R25), with per-table forwarding and a 34-bit queue entry, about 160 flip-flops more.
- A BIST run whose MASK includes a predictor or sampler engine is followed by the zero sweep of all five of those macros (design review R32).
- Release 1.1 folds region bits only into tables 1 and 2, with a 7-bit increment for table 2, narrows the queue entry to 20 bits (56 flip-flops fewer) and resets THRESHOLD to 5 (design review R29). It is an ECO on the release 1.0 layout, and the RTL of release 1.0 stays as it was.

Our own count of the units gives fewer cells than the requirement's estimate. The table is a derived estimate before scan insertion, clock tree and repair:

=================== ========== ===========
Unit                Flip-flops Other cells
=================== ========== ===========
``dbp_event``       180        250
``dbp_predictor``   340        1,300
``dbp_sampler``     560        2,000
``dbp_match``       1,490      5,600
``dbp_demote``      680        600
``dbp_mesh_tx``     590        60
``dbp_regs``        300        1,100
``dbp_mbist``       330        1,700
``dbp_tap``         130        320
wrappers            20         1,750
total               4,620      14,680
=================== ========== ===========

Hold buffers, repair, fan-out trees and the clock tree typically add 6,000 to 8,000 cells, so we expect about 26,000 cells and 3,600 um2 of cells. The outline is fixed at RTL freeze from the measured cell area, and at that figure the core would shrink to about 21,000 um2 at the same utilization.

Macro placement
~~~~~~~~~~~~~~~

All macros have their signal pins on M4 along their west side, so they are placed in R0 with the pins facing the logic that uses them.

- The demote data pair stands along the east edge, one above the other (93.6 um), with the header macro north of it. The flit register sits west of the pair beside its pins, and the flit crosses over the pair on M6 to the east pins.
- The sampler pair stands in the north half, west of the demote column, so that no column carries all four 64x256 and their current is spread over two bump columns.
- The three tables stand one above the other near the west edge in the north half (100.8 um). The event port register, hash and predictor logic sit between them and the event pins.
- The partial tags and compare logic sit west of centre, between the check pins and the ``dl_*`` pins, which take the middle of the west edge.
- The register block, TAP and test control take a strip along the south edge.

Pins
~~~~

Signals route on M1 to M7. West and east pins go on the horizontal layers M4 (pitch 0.048 um) and M6 (0.064 um), south pins on the vertical layer M5 (0.048 um).

===== =========== ==== ======================================== ===================================
Edge  Length (um) Pins Contents                                 Tracks and pitch
===== =========== ==== ======================================== ===================================
west  203         784  ``ev_*`` 99, ``chk_*`` 57, ``dl_*`` 626, 4,230 M4 and 3,170 M6 tracks, pins
                       ``clk`` and ``rst_n``                    alternate M4 and M6 at 0.48 um on
                                                                each layer
east  203         578  ``mesh_credit``, ``mesh_valid``,         over the pair M6 only, 1,460 tracks
                       ``mesh_flit`` 576                        with 1,250 free of straps, pins at
                                                                0.128 um (2 tracks)
south 126         124  register port 85, TAP 5, test 34         2,625 M5 tracks, pins at 1 um
===== =========== ==== ======================================== ===================================

The west pins are ordered from north to south as the event pins, the check pins, ``clk`` and ``rst_n``, and the ``dl_*`` group. The east pins in front of the demote pair are on M6 because M4 is blocked over the macros and M5 and M7 are vertical. The 578 flit wires need 37 um of M6 tracks over the 93.6 um of the pair, which is 46% of what the straps leave free. The pin order files for both neighbours are written from the final layout with the other views, as *Ragwort-DBP integration notes* describe.

Power grid
~~~~~~~~~~

================ ============ ======================= ==========================================
Layer            Direction    Width and pitch (um)    Use
================ ============ ======================= ==========================================
M1, M2           rails        0.018, row pitch         cell rails
M5               vertical     0.216 at 2.7            over every macro and the logic
M6               horizontal   0.288 at 5.4            also over the demote pair
M7               vertical     0.544 at 5.4
M8               horizontal   2.0 at 6.0 per rail      mesh, VDD and VSS 3.0 um apart
M9               vertical     2.0 at 6.0 per rail      mesh, fed by the bumps
================ ============ ======================= ==========================================

The bumps lie on a 50 um array with VDD and VSS on alternate sites in a checkerboard, so each rail's nearest bumps are 70.7 um apart. A bump feeds the M9 straps of its rail within its 16 um pad, which is two or three straps. The die of about 130 x 207 um holds three columns and four rows of bump sites. We centre them, so the sites lie at x = 15 + 50 *i* and y = 28.5 + 50 *j* from the die origin, with VDD where *i* + *j* is even. That gives six bumps for each rail. The offset follows the die size. At RTL freeze it was set at (12.5, 20.0) um from the die origin, which puts every pad over M9 straps of its own rail, and the integration notes state it.

Power estimate
~~~~~~~~~~~~~~

============================ ========== ===================================================
Source                       Power (mW) Basis
============================ ========== ===================================================
four ``fakeram7_64x256``     20         5 mW each at 1 GHz (requirement estimate)
three ``fakeregfile_128x64`` 6          2 mW each
one ``fakeregfile_64x64``    3          3 mW
clock tree and flip-flops    4          4,620 clock pins, about 40% clocked in each cycle
data paths and compare       15         512-bit ingress and egress at half rate, 48 check
                                        address bits fanned out to 64 entries in each cycle
leakage                      1          SS, 100 C, LVT
workload total               49         derived estimate
at 1.25 times                61
BIST run                     35         every macro at its estimate, engines and clock
============================ ========== ===================================================

The macros alone give 36 mW at 1.25 times, which is 1.42 W/mm2 over the core, and the demote pair with the header macro gives 4.9 W/mm2 over its own area. Sign-off adds the macro estimates to each instance and takes the logic from the workload's activity.

IR drop budget
~~~~~~~~~~~~~~

The requirement allows 3% per rail at 1.25 times the workload power, measured from the bumps. The locked limit checks the grid from the bump sites down, at the workload's power, and is 2.4% (3% at 1.25 times, since a static drop scales with the current).

Drops of the levels of a hierarchy add, so a limit is shared out between them. Here no level of the die lies between a bump and this block's cells, because the bumps land on the block's own M9 straps. The bump and the package lie above the point from which the requirement measures. The whole 3% at 1.25 times therefore belongs to the block's grid. An earlier version of this plan kept 1.0% of it for the bump and package, and so held the block to 2.0% at 1.25 times (1.6% at the workload). That share had no figure behind it, and it is withdrawn.

At 1.25 times the block draws 61 mW at 0.63 V, which is 97 mA in each rail, or 16 mA a bump on average. A disc estimate around one bump gives only part of the drop, because the die corners lie 71 to 80 um from the nearest bump of one rail. We therefore solved the M8 and M9 mesh as a resistive sheet on a 1 um grid, with the straps of each bump pad held at the supply and the macro and logic currents placed as in the floorplan. M8 and M9 have 0.4 ohm per square (0.01 kohm/um at their 0.04 um minimum width, as sign-off takes them). The solver agrees within 4% with the closed form for one bump in a square.

================================ =========== ============== ==============
M8 and M9 straps (per rail)      Bump offset Mesh at 1.25 x Mesh, workload
================================ =========== ============== ==============
1.6 um at 8.0 um                 centred     1.87%          1.50%
2.0 um at 8.0 um                 centred     1.51%          1.21%
2.0 um at 6.4 um                 centred     1.32%          1.05%
1.6 um at 10.8 um, die 139 x 216 (20, 20)    3.42%          2.74%
1.6 um at 10.8 um, die 139 x 216 centred     2.58%          2.07%
================================ =========== ============== ==============

The worst point in every case is a die corner far from its rail's bumps, not the macros. M8 and M9 allow 2.0 um at most, and wide metal on a long run needs 1.0 um of spacing, so we take 2.0 um straps at 6.0 um per rail with a 1.0 um gap between VDD and VSS, a little denser than the 6.4 um row of the table. Centring the sites on the die takes 0.5% to 0.8% off the corners.

Below the mesh the drop is set by the strap segments between crossings and by the via arrays, with the kit's layer and via resistances. The largest single term is the V5 array where an M5 strap crosses M6, about 0.6 mV under logic. Over the demote pair the macros draw 6.4 uA/um2 against 3.6 on average, so the path from their M4 pins up to M6 drops about 1.9 mV.

============================================= ================== ======
Part of the path                              Estimate at 1.25 x Budget
============================================= ================== ======
M9 and M8 mesh, bump to the farthest point    1.32%              1.40%
M7 and M6 straps, V6 to V8                    0.12%              0.15%
M5 straps, V1 to V5 and the rails under logic 0.17%
M4 macro pins to M6 over the demote pair      0.30%
worst of the two above                        0.30%              0.35%
margin                                                           1.10%
block grid from the bumps, worst terms added  1.74%              3.00%
============================================= ================== ======

The block's share of 3.0% at 1.25 times is 2.4% at the workload's power, which is 15 mV, and the estimate there is 1.4%. The BIST run draws 35 mW with the macros at their full estimate, and its mesh drop solves to 0.76%. M6 stays at the 5.4 um pitch, since doubling it would add about 0.25% below the mesh. Both runs are measured by the sign-off IR check on the routed database, with the bump sites as feed points. Sign-off takes each macro at the kit view's own power plus the specification's estimate, so its macros draw about twice this estimate, and its drops come out near 2.0%. The run records give the worst points.

Clocking
--------

=========== ======= =======================
Clock       Period  Relation
=========== ======= =======================
``clk``     1.0 ns  main
``reg_clk`` 5.0 ns  asynchronous to ``clk``
``tck``     20.0 ns asynchronous to both
=========== ======= =======================

``clk`` enters at the middle of the west edge. A root buffer drives a trunk to the core centre, and an H-tree of four levels splits the core into 16 regions of 31.5 x 50.75 um with about 290 sinks each. Below each tap a buffer drives five branch buffers, each branch buffer drives five leaf gates, and each leaf gate drives one leaf buffer with 10 to 14 sinks. ``dbp_icg`` is an ICGx1, which is slow with more than a few femtofarads on its output, hence the buffer behind it. Free leaves take a buffer of the same delay in place of the gate, so gated and free subtrees have equal depth. Wide enables are split so that every gate serves one leaf buffer. The macro clock pins join the nearest leaf after the tree is built, with buffers added to balance them.

Insertion delay
~~~~~~~~~~~~~~~

Delays are from the LVT Liberty at SS (0.63 V, 100 C) for the loads shown, with wire RC from the kit's layer values.

============================ ============ ======================= ==========
Stage                        Cell         Load                    Delay (ps)
============================ ============ ======================= ==========
root, trunk of 63 um on M7   BUFx12f      13 fF                   27
H-tree level 1, 2 x 51 um    BUFx12f      23 fF                   33
H-tree level 2, 2 x 32 um    BUFx12f      16 fF                   28
H-tree level 3, 2 x 25 um    BUFx12f      14 fF                   27
H-tree level 4, 2 x 16 um    BUFx12f      10 fF                   24
tap to five branch buffers   BUFx12f      17 fF                   29
branch to five leaf gates    BUFx6f       16 fF                   34
leaf gate to leaf buffer     ICGx1        2 fF                    27
leaf buffer to 12 sinks      BUFx6f       12 fF                   33
total                                                             262
with a 5% late derate                                             275
============================ ============ ======================= ==========

We aim at 300 ps, which leaves 25 ps for detours around macros and 75 ps below the 350 ps cap.

Skew
~~~~

=============================================== ==========
Source                                          Budget (ps)
=============================================== ==========
H-tree branches (macro detours, unequal loads)  10
tap and branch loads, four to six each          8
leaf loads, 10 to 14 sinks a leaf buffer        6
gated against free leaves                       8
wire spread inside a leaf region                6
macro clock pins joined after the tree          10
5% derate on the 120 ps below the tap           12
total                                           60
=============================================== ==========

The aim of 60 ps leaves 20 ps below the 80 ps cap. The skew script measures both at SS and FF in every mode.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``reg_rst_n`` pass ``dbp_reset_sync`` and reset their domains synchronously, since no ASAP7 scan flop has an asynchronous reset. ``trst_n`` clears the TAP state, the IR and the TAP's control bits asynchronously (DFFASRHQNx1 with a scan mux ahead of D), and ``test_mode`` holds that clear off. The only crossings are the register handshake, the TAP's BIST request and acknowledge, and the BIST results. No reset changes the results, which change only when their engine's run starts or ends. The TAP captures them through its own copy while its request handshake or the synchronized ``bist_active`` is up, and directly only while both are down.

Modes
-----

=========== ===================================== ================================= ==========================================
Mode        Clocks                                Held                              Purpose
=========== ===================================== ================================= ==========================================
``func``    all three at their periods            ``test_mode`` 0, ``scan_en`` 0    mission mode
``shift``   all three ports at 10 ns, in phase,   ``test_mode`` 1, ``scan_en`` 1    chain load and unload
            resting low
``capture`` as ``func``                           ``test_mode`` 1, ``scan_en`` 0    at-speed launch and capture on ``clk``
``bist``    as ``func``                           BIST mux select 1                 March at 1 GHz on every macro
``tap``     as ``func``                           ``test_mode`` 0                   TAP access, ``tdo`` from the falling edge
=========== ===================================== ================================= ==========================================

Every interface budget holds in every mode but ``shift``. The output delay of ``tdo`` is set against the falling edge of ``tck``, so its 10 ns counts from the launching edge.

Test
----

- Full scan in 16 chains, stitched by placement and balanced to within one flop. A chain that changes clock domain gets a lockup latch at each change, and each chain changes domain as seldom as the balance allows.
- Scan flops are SDFH, or SDFL for the falling-edge flops of the TAP. Falling-edge flops go at the head of their chain and the shift clocks rest low. A rising-edge flop ahead of a falling-edge one would pass its new bit at the falling edge of the same pulse, so the two would hold one bit.
- No chain ends on the first stage of a synchronizer.
- One March C- engine for each macro, started together or by mask from the TAP. The 1R1W engines also test the write mask. After ``rst_n`` the engines of the five predictor and sampler macros run only their write-zero element, which is the initial sweep.
- The TAP has a 4-bit IR, IDCODE after reset, BYPASS, and private instructions for BIST control and status.

Production patterns
~~~~~~~~~~~~~~~~~~~

Release 1.1 has the chains, the lockup latches and a flush test, but no patterns. Release 1.2 adds them without changing the layout. They are generated by the project's own generator (``atpg/``) from the netlist and chain order file of the hand-off views, and the coverage is measured on that netlist.

- Faults are single stuck-at 0 and 1 and transition faults (slow to rise, slow to fall) at every pin of every standard cell. Fill, tap and decap cells carry none. The SRAM macros are left to BIST. The counts are given uncollapsed and collapsed by the usual equivalence rules, and the targets are judged on the uncollapsed list.
- A fault is detected by simulation, detected by implication (the scan path and the stuck-at faults of the clock network, by the chain test), possibly detected (good value known and faulty value unknown at a strobe), ATPG untestable (no pattern exists under the test-mode constraints, with a proof), undetectable (tied, unused, blocked by a constant of the test mode, or redundant, each with a proof), or not detected (aborted or not modelled). Test coverage is detected plus half the possibly detected, over all faults but the undetectable ones. Fault coverage is detected over all faults. Both are given, because the clock gates that ``test_mode`` holds open hide real defects in their enables without lowering test coverage.
- On the die the L2, the mesh stop and the neighbouring copy drive the functional inputs and ``tdi``, and they are in test too. In capture these inputs are therefore unknown and every output, ``tdo`` included, is masked. Only the clocks, ``test_mode``, ``scan_en``, ``scan_in``, ``rst_n`` and ``reg_rst_n`` are driven, and only ``scan_out`` is strobed. A fault that only a port controls or observes belongs to the boundary class. It is counted, listed and left to the die's patterns.
- ``test_mode`` is 1 throughout. A pattern loads the chains at the 10 ns shift, drops ``scan_en``, waits three 10 ns cycles, pulses one clock and unloads while the next pattern loads. A stuck-at pattern pulses its clock once. A transition pattern is launched on capture, with two pulses at the clock's period in the capture mode (1 ns, 5 ns or 20 ns), and every input held from the last shift pulse to the end of the pair. A transition fault is credited only at a chain flop of the pulsed clock, and endpoints that the capture constraints do not time at that period (the crossings) are masked. No pattern pulses two clocks.
- The macros register their read data, so a pattern of one or two pulses cannot see through them (R47). A third class pulses ``clk`` three times to write a word, read it and capture the read data, with the at-speed pair on the read and the capture. The generator relies only on a read returning the word written earlier in the same pattern.
- The fill of the don't-care bits repeats the last care bit along the chain, to keep the switching at the launch low. The worst pattern's flop toggles at the launch are compared with the sustained workload's per cycle, and a pattern above 1.25 times that figure gets a static IR run on its own activity (R50).
- The targets are a stuck-at test coverage of 98% and a transition test coverage of 90%, both over every fault but the boundary class.
- The patterns go into the hand-off views as STIL (IEEE 1450), the same file for every copy.

Closing the coverage gap
~~~~~~~~~~~~~~~~~~~~~~~~

The patterns of release 1.2 miss both targets: stuck-at test coverage is 91.57% and transition test coverage 33.38% (*Ragwort-DBP production patterns of release 1.2*). Three generator changes were made first, and none closes the gap, because the cause lies in the design. With random loads, 2,409 of the 4,879 ``clk`` flops never hold a known value after the first pulse of a capture. A trace of their fan-in finds 1,489 flops fed by macro read data and 1,114 by the functional inputs, which are unknown on the die. The launch state of a transition pattern is therefore unknown in half of the block, and the macro shadow can be reached only by the three-pulse class, whose solver instances mostly abort.

The loss by cause, in points of test coverage over the faults outside the boundary class, as the release 1.2 log gives it:

============================================ ========= ============ ======================================
Cause                                        Stuck-at  Transition   Change that removes it
============================================ ========= ============ ======================================
unknown launch state, functional inputs      0.7       34.5         input registers shift in capture (1)
macro read data unknown                      6.7 (ND)  8.5          a bypass flop for each macro (2)
observed only at macro write data            none      6.1          bypass and observation trees (2, 3)
observed only at masked crossing flops       none      1.4          observation points (3)
possibly detected, counted half              1.0       6.4          (1) and (2) in part
transition faults at flop clock pins         none      6.6          credit from planted faults (4)
aborted, redundant under the constraints     none      3.1          generator effort
============================================ ========= ============ ======================================

The test change is one ECO on the routed database of release 1.1, released as 1.3 (*Ragwort-DBP coverage ECO of release 1.3*). Ports, pins, pin order, outline, macro placement, the power grid and the clock tree's cells are kept, and no start cell is moved or resized. Every new flop is a scan flop on ``clk``, and the controls act only while ``test_mode`` is 1. Their next state is ``test_mode & q``, so they clear at the first ``clk`` edge of the functional mode and keep their loaded value through every capture pulse, and a pattern that drives ``rst_n`` low does not clear them. The block's patterns load them as each pattern needs, and the die's own patterns load them with 0.

1. Input registers. A new flop, the input hold, asserts the scan enable of every register that takes a functional input while ``test_mode`` is 1, in capture too. Such a register then takes its chain neighbour's bit at each pulse instead of the port, so its value stays known and it can launch either edge. The functional input paths get no gate. A hold in the enables of the ``u_demote.g_port`` clock gates would do nothing, since their test enable is ``test_mode``. ``tdi``, ``tms``, ``trst_n``, the clocks, the resets and the test controls are left out, so the TAP chain of 64 works whatever the flop holds. The faults between the input ports and these registers stay in the boundary class. The scan-in paths of the input registers are timed at the capture period, setup and hold. The register that follows a synchronizer's first stage in its chain keeps the plain scan enable, or the first stage would feed a second flop in capture.
2. Macro bypass. Each macro has its own bypass flop. While it is set, the macro's read data is replaced, ahead of every load including the BIST comparators, by the macro's own write data after the BIST multiplexer. A three-pulse pattern aimed at one macro clears only that macro's flop, so the other macros stay known, and the bypass cells' read inputs are tested there. The bypass joins a write path and a read path into a path that exists only in capture. For the demote data and header macros it fits one cycle. For the sampler and the tables it does not (the worst pairing of write arrival and read slack is 363 ps short at ``u_sram_smp0`` and 19 ps at ``u_sram_tbl0``), so the capture mode gives those paths two cycles with the hold at the launch edge. The generator treats a net through such a path as known at a pulse only where it did not change at the pulse before, and a check of the pattern set shows that no pattern relies on it otherwise. The paths from the control flops' outputs get the same two cycles, because those flops do not change in capture.
3. Observation points. The write data and write masks of the five macros whose bypass takes two cycles (sampler and tables) are observed through XOR trees of eight bits into 112 observation flops, timed at one cycle. They are placed beside their macros and stitched into the 16 chains within one flop of balance.
4. Clock-pin faults. A transition fault at a clock pin or in the clock network counts as detected only where planted faults of that site and edge fail the patterns in simulation, for each pattern class and clock. Both edges are planted, and both figures, with and without this credit, are given.

Before the ECO was drawn, the generator measured the change on the release 1.1 netlist with the test points edited in by the ECO's own netlist step, once with the input registers alone and once with the bypass and the observation points as well (runs 27 and 28 of the runs table):

============================== =========== =========== =========== ===========
Netlist                        Stuck-at    Transition  Stuck-at    Transition
                               test cov.   test cov.   ceiling     ceiling
============================== =========== =========== =========== ===========
release 1.1                    91.57%      33.38%
input registers shifted        93.12%      58.14%      99.32%      71.56%
all three changes              98.33%      70.90%      99.38%      85.16%
============================== =========== =========== =========== ===========

A ceiling counts every possibly detected and aborted fault as detected. With the input registers alone the transition ceiling is 71.56% (78.06% with every clock-network fault credited). With all three changes the stuck-at target is met and the transition ceiling is 85.16%, or 91.18% if every clock-network fault were credited. The transition ceiling stays below 90% because 2,520 faults are seen only at masked crossing flops and 5,349 only through macro reads outside the macro class, and because the clock-network faults can only be credited where planted faults show them detected. More observation points on the crossing flops would lift the ceiling by at most 1.2 points, and we did not add them: the shortfall is recorded with its cause in ``signoff/pending``.

The count of new cells, restated from the ECO's netlist step and a trial layout on the release 1.1 database: 2,204 cells of the change itself (1,280 AO22 bypass cells, 784 XOR cells, 121 flops, 8 select gates and their 8 inverters, the enable gate and one inverter), and about 1,000 more for the buffer trees of the eight selects, the input registers' scan enable and the new flops' scan enable, the hold cells at FF and repair, about 3,200 in all. The ECO's goal is at most 1.25 times that, 4,000 cells. Every mode and corner keeps setup and hold slack of at least 0 at sign-off. The cost on the paths that the change touches is given before and after in the ECO record.

Last base-layer ECO
~~~~~~~~~~~~~~~~~~~

Release 1.3 meets the stuck-at target (98.25%) and misses the transition target (69.03%, 69.28% with the clock network credited at planted sites). Its layout has no spare cells either, so a fix found after the base layers are frozen would need a new base for all 64 copies. Both are base-layer changes, and they go into one last ECO on the routed database of release 1.3, released as 1.4. The targets stay as they are.

On the coverage formula one point of transition coverage is 2,062 faults (206,251 outside the boundary and undetectable classes). Release 1.3 loses 30.7 points, 20.7 short of 90%:

=============================================== ========= ======== =====================================
Cause (release 1.3 set)                         Faults    Points   Change that removes it
=============================================== ========= ======== =====================================
aborts, mostly address match and BIST compare   26,988    13.1     abort pass, test points
clock-network faults not planted                11,723    5.7      every site planted
possibly detected, the unearned half            5,768     2.8      test points
TAP behind ``tms``, ``tdi`` and the inputs      8,326     4.0      ``tms`` driven (TAP part)
macro reads                                     6,360     3.1      observation points on macro pins
masked crossing flops                           2,520     1.2      crossing masks
structural two-cycle redundancy                 1,685     0.8      none
=============================================== ========= ======== =====================================

The changes come in this order, and the coverage is recorded before and after each:

1. Crossing masks. No pattern pulses two clocks, and a register of another clock last changed at the last shift pulse, three dead cycles before the capture. A start point of another clock is therefore a held value in capture. An endpoint that it reaches is unmasked where the capture constraints time the endpoint's paths from its own clock at the period. The crossing exceptions are written from clock to clock, never to an endpoint, and the masks script refuses one that is. This costs no cell.
2. ``tms`` driven. The die drives ``tms`` and ``trst_n`` of all 64 copies from the tester. In capture ``tms`` is a driven input, held from the last shift pulse and the same for every copy, and ``trst_n`` is held at 1. ``tdi`` stays unknown and ``tdo`` masked. This is a new requirement on the die, stated in the integration notes.
3. Clock network. Every site of the clock network is planted, both edges, for each pattern class and clock. A fault is credited only where its planted fault fails the patterns, as before.
4. Test points. They are chosen from the generator's own lists, by the cone where the aborted, ATPG-untestable and possibly detected transition faults gather: observation flops on the address match, the BIST compare and the macros' address and control pins (XOR-compacted where the tree fits the capture period), and a control point where a cone's sensitizing value never occurs in capture. Control flops keep the release 1.3 rules. They act only while ``test_mode`` is 1, load only in shift, keep their value through capture and reset only while ``test_mode`` is 0.

Before the ECO is drawn, the generator runs on the release 1.3 netlist with the candidate points edited in, the new masks and ``tms`` driven, with a main pass and an abort pass at a higher limit. Points are added until that coverage, with clock credit, is at least 91%, or the expected shortfall is recorded by cause. The cell count of the points and the new flops for each clock leaf, with a skew budget for each leaf, are restated from that run.

The first bound runs are in *Ragwort-DBP pattern bound of release 1.4*. The masks gain 1.5 points, planting every clock-network site credits 11,740 of the 12,222 clock-network faults of the release 1.3 set (74.72%), and ``tms`` driven alone gains 0.3 points while the TAP's endpoints are still masked. The candidate points are observation flops only:

- one snoop match parity for each match group (8 flops, 56 XOR2), because the snoop port reaches only the two snoop answer flops;
- one compare parity for each 16 bits of each BIST engine's read word against the expected word (80 flops, 1,200 XOR2);
- one address and enable parity for each macro port (12 flops, 82 XOR2).

With them and the masks held, the bound is 98.62% stuck-at and 74.32% transition, 79.94% with the clock credit of its own planted runs. The run with ``tms`` driven and the abort pass as well hit the generator's time limit inside the abort pass, so it is not a bound yet. On the release 1.3 netlist the abort pass at 2,000 conflicts gained 4.2 points and ``tms`` 0.3 points, so we expect about 84% and record the shortfall of about 7 points before the ECO is drawn: the address match's compare (4.0 points aborted), the release 1.3 bypass multiplexers (4.1 points), the sampler and predictor behind the two-cycle bypass (4.8 points), functional inputs and ``tdi`` (3.2 points), the unearned half of the possibly detected faults and structural redundancy. The points are 1,438 cells, 100 of them flops, on 28 clock leaves (at most 12 on one). A trial of the ECO stage on the release 1.3 database added about 400 more for the parity inverters, hold cells and repair, so the restated count is about 1,850 cells, and with the 696 spares the ECO's goal on cells added is 1.25 times 1,850 plus 696, 3,000 cells.

Release 1.4 is the last base-layer ECO of the block, so it leaves spare cells behind for fixes in the metal layers. They are added by ``flow/eco_spares.tcl`` on the routed release 1.3 database, before the test points and routing. Placed after the points, the clusters found too little room beside the sampler macros and missed the 15 um reach there (17.1 um). Every spare and its tie cells carry the prefix ``spare_``, and the stage writes their list (instance, cell and the placed origin in um) to ``spare_cells.tsv`` in its reports.

Spare cells are a layout addition with no function, so they are not in the RTL. A spare flop is on no chain and its clock is tied, so the scan check and the generator's front end exempt exactly the listed spares, and an unlisted flop on no chain still fails the scan check (``make check-scan-spares-bad``).

**Count and mix.** Release 1.3 holds 28,899 logic cells. We count every placed standard cell but fill, taps, tie cells and the 441 cells that drive a clock net (the 94 clock gates among them). The spares are 2% of that, 578 cells, which we round to 58 clusters of ten gates. Of the logic cells 27,712 (96%) are RVT, so the spares are RVT, at x1 where the kit has it. ASAP7 has no two-input mux, so an AO22 with the cluster's second inverter on its select stands in for one.

===================== ========= ====================== =================================================
Cell                  A cluster Inputs                 Level
===================== ========= ====================== =================================================
``INVx1``             2         A                      low, one of the two serves the mux's select
``BUFx2``             1         A                      low (the kit's smallest whole-drive buffer)
``NAND2x1``           1         A, B                   high, the level that does not control a NAND
``NOR2x1``            1         A, B                   low
``AOI22x1``           1         A1, A2, B1, B2         low, so either pair can serve as a NAND2
``OAI22x1``           1         A1, A2, B1, B2         A pair low, B pair high, so the gate is a NOR2 of A
``XOR2x1``            1         A, B                   low
``AO22x1``            1         A1, A2, B1, B2         low
``SDFHx1``            1         CLK, D, SE, SI         low, so the flop never clocks and is on no chain
``TIEHIx1``           1                                feeds the four high inputs
``TIELOx1``           1                                feeds the other twenty
===================== ========= ====================== =================================================

Each input takes the level that does not control its gate, so a fix that uses part of a gate (a NAND2 as an inverter, an AOI22 as a NAND2) can leave the inputs it does not need on their tie net. Every output is left open. A cluster is 95 sites (1.39 um2), and the 58 clusters take 80 um2, 0.4% of the core.

**Grid.** Every logic cell must have a cluster within 15 um. A square of pitch *p* has no point farther than *p*/√2 from its centre, so *p* must not exceed 21.2 um. The core of 111.726 x 179.280 um therefore takes 6 columns and 9 rows of squares, 18.62 x 19.92 um, whose half diagonal is 13.6 um.

- 16 of the 54 squares hold no logic cell, since they lie over the macros, and get no cluster.
- 10 of the other 38 have their centre in a macro halo. Their cluster starts at the logic cell of the square nearest the centre.
- The script plans the clusters to 14 um, a micron short of the reach, since a cluster's cells land up to about a micron from its point. The 38 grid points already meet that.
- The 20 clusters left in the budget go over the address match, the sampler and the predictor. 17 stand at the inner corners of the grid's squares that have cells of those units near them, most cells first, and 3 at the cells of those units farthest from any cluster.

A cluster whose point has too little room nearby moves to the nearest spot within 12 um that has one and a half times its sites free, with a gap for the flop. Its cells then take the free sites nearest that spot, widest first, so that every spare lies within 2.8 um of its cluster's centre. Spares never go into a macro halo (1.08 x 0.54 um), onto a site under an M5 strap (whose via stack reaches the rails at every row, about a fifth of the sites), or within 0.1 um of a clock net's pin access below M4.

**Result.** The figures below are from the script run alone on a copy of the release 1.3 database, routed and filled again, on three threads.

============================================ ============================
Figure                                       Value
============================================ ============================
clusters, spare gates, tie cells             58, 580 (2.01%), 116
farthest logic cell from a cluster           13.54 um (``hold2720``)
farthest in ``u_sampler``                    11.35 um
farthest in ``u_match``                      9.66 um
farthest in ``u_predictor``                  9.13 um
placement check, after fill                  passed
router's violations, whole-block DRC check   0, 0
start cells moved, resized or removed        0
start nets routed again by the router        97 signal nets, no clock net
============================================ ============================

The ECO keeps ports, pins, pin order, outline, macros, the power grid and the clock tree's cells, and moves, resizes or removes no start cell. Its [frozen] goals are at most 1.25 times the restated cell count plus the spares, and at least 5 ps of hold at FF at sign-off, since flat timing of the block in the die is not run (release 1.3 has +7.6 ps). The own clock check with the macro pins must stay within 80 ps of skew (73.3 ps in release 1.3) and 350 ps of insertion.

Demote buffer depth
-------------------

The depth sets the size of the match unit, at about 20 flip-flops and 90 other cells an entry, which is 6,000 cells for 64 entries. Depth changes burst absorption only, not the sustained rate. At the first synthesis we count cells at DEPTH = 64. If the count is above 50,000, we take the largest of 64, 48 and 32 whose count stays within 50,000, so that the entries split into equal compare groups of 16. We expect DEPTH = 64 to hold.

Protocol models
---------------

Two Murphi models check the ordering rules before the RTL. ``make model`` generates each verifier with rumur (Debian's package ``rumur``) on two threads, compiles it with ``-O2 -mcx16`` and runs it. ``make model-faults`` undoes one fix of the specification at a time and expects a counterexample from each.

The message model (``model/protocol.m``) has the L2, the block and the mesh stop at the smallest size at which requests collide: two entries, two addresses, one credit. Both start states are explored, with the two addresses on one partial tag and on two. Each rule is one clock cycle. The L2 presents, withdraws and renews lines, stores to lines it holds, fills lines it has dropped, snoops, and drops a line at its sent report when it has not stored to it since acceptance. The block follows the rules of *Ragwort-DBP interface*, with ``dl_ready`` free to stay low (as while BIST waits). The mesh returns its credit after any delay.

The pipeline model (``model/pipeline.m``) follows the predictor and the demote ring cycle by cycle, with their macros and only the stalls and bypasses that the interface states. The predictor part has the three tables with two index values each, and every lookup or request draws its index in each table independently, so any pattern of shared and separate counters can occur. It has the training queue of four, which takes the slot of a lookup or fill when it is full, forwarding two deep in each table on that table's own index, and read-old macro reads. The queue never reads its entries, so a request draws its indices when it takes the slot. A counter holds the version of its last update, counted in cycles since that update's slot, instead of a 2-bit value. Version 5 stands for every update older than both forwarding registers, which is the smallest value that still exposes a missed older register. We dropped the values because the model with 2-bit counters had not finished after 600 s (about 31 million states). The ring part has the port register, the flags, the data and header macros, the egress stages and the credit pipeline. The two parts share no state, so one start state checks each.

Both models check the same properties. An answer, report or flit that the L2 or the mesh does not expect is an error.

- Ownership. The L2 drops a line only when the mesh holds it with current data. No more lines are unreported than there are entries, and no valid entry is written over.
- Data. A line matched by a fill or store that answered ``hit`` is never sent, and every check answer agrees with the reports that follow it. A flit and its report name the same line.
- Order. Reports come in acceptance order, one for each accepted line.
- Deadlock. From every state the ring can drain and a flit can still leave.
- Counters. In each table, every slot sees the updates of all earlier slots to its own index in that table and no others, and each table equals the slot-order reference once no update is in flight.

================== ========== ============= ================
Model              States     Rules fired   Time, 2 threads
================== ========== ============= ================
message model      767,400    11,145,456    about 90 s
pipeline model     300,510    4,077,154     about 30 s
================== ========== ============= ================

Neither model finds a counterexample on the rules as written. Each seeded fault gives one, and each trace is a directed case of the bench:

=============================== ============================================= =============================
Fault                           Counterexample                                Bench case
=============================== ============================================= =============================
``LINGER`` false                check in the report cycle answers no match    ``+test=ordering``
``CHECK_PORT_LINE`` false       check in the acceptance cycle misses the line ``+test=ordering``
``L2_REFRESH`` false            L2 drops a line that left with old data       ``+test=ordering`` (bench L2)
``FORWARD_DEPTH`` 1             lookup two slots after an update misses it    ``+test=counters``
``FULL_QUEUE_TAKES_SLOT`` false training queue overflows under lookups        ``+test=counters``
``FORWARD_PER_TABLE`` false     next slot sees an update to another index     ``+test=counters``
``COMMIT_BYPASS`` false         fill in the commit cycle cancels a commit     ``+test=ordering``
``READY_COUNTS_PORT`` false     a third line is accepted into two entries     ``+test=limits``
``CREDIT_PULSES_COUNTED`` false no flit leaves after the first credit         ``+test=workload``
=============================== ============================================= =============================

What the models leave out:

- Both models let the L2 have one check in flight, and one check port act in a cycle. The three ports compare and cancel independently, so their combinations add nothing new at this size.
- The message model keeps each line's data in its entry, without macros. The pipeline model's L2 neither drops nor refills lines, and its ``dl_ready`` follows the formula alone.
- The sampler's own set read-modify-write is left out. Requests arrive at most one in three cycles, from any event.
- Each table has two index values, and every slot draws its three indices freely, so the hash functions, row sharing and the masked write are left to the bench. Counters hold versions, so saturation, the training direction and the vote sum are left to the bench too.
- Resets, BIST, the register port, the TAP and the answer's dead threshold are left out, as is the throughput of the mesh channel, which we checked by a cycle count of the credit loop.
- The sizes are two entries, two addresses, one credit and two index values in each table. Data are a ghost flag that says whether a copy equals the L2's own.

Test plan
---------

Bench runs
~~~~~~~~~~

================== ===================================================================================
Run                Covers
================== ===================================================================================
``+test=workload`` one event per cycle and one line every two cycles for the sustained rates
                   (FIGURE event_rate and demote_rate), with the mesh model's credit loop at the
                   longest round trip that holds the rate, and the activity for power
``+test=ordering`` address match outcome table in each cycle around *a*, *c* and *r*, cancel on the
                   port register line, commit in the check cycle, check in the report cycle and the
                   one after, all three ports together, a store to the line held while ``dl_ready``
                   is low, reports in acceptance order
``+test=counters`` update visibility for slots 1, 2 and 3 after an update (A, B, A and A, A, A),
                   signatures sharing a row in one table only, saturation, full queue taking a lookup
                   slot with ``FORCED`` and ``TRAINED``, all-hit run on sampled sets, lookups after BIST,
                   two lines of one signature on different counters, forwarding on one table's index,
                   A, B, A' sharing one table's index
``+test=sampler``  hit trains the stored signature live and stores the new one, miss fills the lowest
                   invalid way, 17th tag evicts rank 15 dead, skipped lookups counted
``+test=resets``   each reset alone and together at its minimum length, in mid-traffic, from a random
                   start state, in each cycle of a register transfer, and an access in the first cycle
                   after each reset ends
``+test=regs``     every register's reset value, access and unmapped addresses, changes of THRESHOLD,
                   CONTROL and SAMPLE_SELECT under traffic
``+test=tap``      IDCODE after ``trst_n`` with ``tck`` stopped, TMS reset from a random state, BYPASS in
                   a chain, every instruction and its capture value
``+test=bist``     clean macros pass, a fault injected into each macro reports its address, a start in
                   mid-traffic waits for the empty ring, predictor restarts from zero, the sweep after a
                   run of one sampler engine on a full set
``+test=limits``   ring filled to DEPTH by a burst with credits withheld, credit counter at
                   MESH_CREDITS, queue full, reports in consecutive cycles
``+test=random``   random traffic on every port against the reference model (``+seed=1`` in CI)
================== ===================================================================================

Directed cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the seeded faults is kept as a directed case. Cycles are pin cycles, with an empty ring and free credits at cycle 0.

======================= ======================================================================================
Case                    Sequence and expected outcome
======================= ======================================================================================
check in the report     line A on ``dl_*`` in cycle 1, sent report in cycle 5. A store to A in cycle 5 is
cycle                   answered ``sent`` in cycle 7, and one in cycle 6 is answered with no match in cycle 8.
check in the acceptance line A accepted in cycle 1 and a store to A in cycle 1. The answer in cycle 3 is
cycle                   ``hit``, and A reports cancelled in cycle 5.
store to the held line  A on ``dl_*`` while ``dl_ready`` is low, and a store to A. The bench L2 withdraws A
                        or presents new data, and the flit of A carries the stored data.
commit in the check     line A accepted in cycle 1 commits in cycle 3. A fill of A in cycle 2 is answered
cycle                   ``sent`` alone in cycle 4, and A reports sent in cycle 5.
lookup two slots after  a request takes the read slot of an idle cycle *s*, and a lookup of the same line
an update               and signature takes the slot of *s+2*. Its vote sees the update in all three
                        tables (also *s+1* and *s+3*). A lookup that shares only one table's index sees
                        the update in that table alone.
full queue              lookups in every cycle and a sampled request every three cycles. The queue
                        reaches four, the next lookup is answered not dead and ``FORCED`` counts it.
two regions, one        line X is evicted dead three times, and line Y has X's signature in a region
signature               whose folds both differ. At the reset THRESHOLD X is answered dead (sum 9) and
                        Y not dead (sum 3).
one region, one         line X at 32 to 48 MB (``addr[24:18]`` = 2) is evicted dead three times. Line Y
signature               has X's signature, another set and tag, and X's region, and is answered dead
                        (sum 9). Lines of that signature 16 MB above and 32 MB below X share table 1's
                        or table 2's counter alone and are answered dead (sum 6), and one 64 MB above
                        shares neither and is answered not dead (sum 3).
forwarding on one       a request takes slot *s*, and a probe that shares its index in table *k* alone
table                   takes slot *s-1*, *s+1*, *s+2* or *s+3*. At THRESHOLD 1 the first is not dead and
                        the others are dead, and at THRESHOLD 2 all are not dead (*k* = 0, 1, 2).
A, B, A' in one table   three requests in consecutive slots, A' sharing A's index in table *k* alone. At
                        THRESHOLD 4 A is answered dead from *s+3* on (2 + 1 + 1).
sweep after a partial   set 9 is filled with 16 misses and BIST runs with MASK 0x10. INIT_DONE falls and
BIST                    rises, the next 16 misses train nothing, and the 17th trains its victim dead.
burst without credits   lines on ``dl_*`` in every cycle with ``mesh_credit`` held low. Exactly DEPTH lines
                        are accepted before ``dl_ready`` falls, and none is lost.
credit return           one flit, its credit returned, then a second line. The second flit leaves, and
                        the credit count returns to MESH_CREDITS.
======================= ======================================================================================

Layout runs
~~~~~~~~~~~

====================================== =================================================================
Run                                    Covers
====================================== =================================================================
placed timing at SS                    compare and head decision path, counter forwarding loop,
                                       512-bit paths, port budgets
clock insertion and skew script        insertion at most 350 ps (aim 300), skew within 80 ps (aim 60),
                                       at SS and FF in every mode
global route overflow map              M6 over the demote pair, channels beside the macros
floorplan script's utilization figure  52% starting utilization, die margin, pin sides, macro orientation
scan flush simulation                  16 chains, balance, lockup latches, falling-edge flops at the head
sign-off IR on the workload            static drop within the locked limit, with bump sites as sources
sign-off IR on a BIST workload         the same with every engine running
tap-mode timing of ``tdo``             output delay against the falling edge of ``tck``
====================================== =================================================================
