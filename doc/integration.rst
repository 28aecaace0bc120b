Ragwort-DBP integration notes
=============================

Ragwort-DBP is a flat hard block, placed 64 times on the die, once beside the private L2 of each core. The L2 connects on the west edge, the mesh stop on the east edge, and the register port, TAP and test ports on the south edge. The ports, registers and their timing are specified in *Ragwort-DBP interface*. These notes cover what the die and the neighbours must do for the block to work as specified.

Placement
---------

The die is 124.686 x 192.240 um (core 111.726 x 179.280 um), sized from 52% utilization of the synthesized cells and macros and fixed at RTL freeze. The supply enters only through the bumps above the block, on the 50 um array with VDD and VSS on alternate sites. The block's grid is built for a fixed bump offset:

- A VDD bump site lies at (12.5, 20.0) um from the block origin, and the block holds sites at x = 12.5 + 50 *i*, y = 20.0 + 50 *j*. VDD is on the sites with *i* + *j* even. The offset puts every pad over M9 straps of its own rail, and the static drop in the run records holds only for it.
- A bump feeds the M9 straps of its rail that lie within its 16 um pad.
- Instances may be stepped by any multiple of 50 um in x and y whose two multiples add to an even number, so that each instance sees VDD on the same sites.
- Every instance is placed in R0. The pin sides are fixed, and a flip in y would also swap the rails.

Supplies and clock
------------------

The block's grid ends in a mesh of 2.0 um straps on M8 (horizontal) and M9 (vertical), with VDD and VSS alternating 3.0 um apart, centre to centre, so that each rail repeats every 6.0 um. The abstract makes pins of the M8 and M9 straps and blocks every layer up to M9 over the rest of the die. The supply reaches the block from the bumps above the M9 straps, at the offset given under Placement, and a parent may also strap to the M8 pins.

==== ====== ===== ================================== ================
Pin  Use    Layer Straps, centre x (um)              Extent in y (um)
==== ====== ===== ================================== ================
VDD  power  M9    18, at 10.48 + 6 *i* (*i* = 0..17) 6.471 to 185.769
VSS  ground M9    19, at 7.48 + 6 *i* (*i* = 0..18)  6.471 to 185.769
==== ====== ===== ================================== ================

The M8 straps of both rails run east to west at the same 6.0 um pitch and are pins too. The ``ragwort_dbp.lef`` of the views gives their exact places.

The interface budgets count from the mean arrival of ``clk`` at the block's own registers, so the parent's tree must reach the ``clk`` pin earlier than the neighbours' flops by the block's insertion delay. The figures below are from the release 1.4 layout (*Ragwort-DBP last base-layer ECO of release 1.4*, its recorded sign-off run). Release 1.0 had 200 ps, 246 ps, 41 ps and 58 ps.

===================================== ======= ====================================
Figure                                Value   Measured by
===================================== ======= ====================================
``clk`` insertion, mean               206 ps  sign-off
``clk`` insertion, latest pin         273 ps  the project's clock check at SS, with
                                              the macro clock pins
``clk`` skew                          61 ps   sign-off
``clk`` skew with the macro pins      80 ps   the project's clock check at SS
===================================== ======= ====================================

The limits are 350 ps of insertion and 80 ps of skew. The SS timing model also gives the clock tree path of each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``) against the input slew, for a parent tool that balances from the model. The reset lengths and the order at power-up are given under Resets.

Interface budgets
-----------------

The block is closed against these delays outside it, counted from the mean clock arrival at its port registers. The neighbours must deliver inputs and take outputs within them.

================== ================= =========== =======================
Interface          Edge              Delay       Clock
================== ================= =========== =======================
L2 event and check west              350 ps      ``clk``
L2 data            west              400 ps      ``clk``
mesh channel       east              500 ps      ``clk``
register port      south             2.25 ns     ``reg_clk``
TAP                south             10 ns       ``tck``
================== ================= =========== =======================

The clock insertion delay of the block is at most 350 ps (aim 300 ps) with skew within 80 ps, to match the L2 tag pipeline and the mesh stop.

Pin order
---------

The pin order of each edge is kept in ``views/``: ``ragwort_dbp.west.pins`` for the L2, ``ragwort_dbp.east.pins`` for the mesh stop and ``ragwort_dbp.south.pins`` for the register port, the TAP and the test ports. Each line gives a pin, its layer and the centre of its shape along the edge from the block origin, from north to south on the west and east edges and from west to east on the south edge. The floorplan places the west and south pins from these files, and the east pins by a fixed rule in front of the macros that feed them, so the order holds when the netlist changes. ``make views`` writes the order of the final layout again, and the pin check fails unless it equals the files. The order is:

- West, from north to south: ``ev_*`` and the answers, the three check ports with their answers, ``clk`` and ``rst_n``, then ``dl_valid``, ``dl_ready``, ``dl_addr``, ``dl_meta``, ``dl_data`` and ``dl_done_*``. Pins alternate between M4 and M6.
- East: ``mesh_credit``, ``mesh_valid`` and ``mesh_flit``, on M6, in front of the demote macros.
- South: the register port, the TAP and the test ports, on M5.

TAP chain
---------

The tester drives all 64 TAPs as one daisy chain. ``tdo`` changes on the falling edge of ``tck`` and the next TAP samples ``tdi`` on the rising edge, so one hop of the chain is a half-cycle path of 10 ns at 50 MHz. The hop must hold the block's clock-to-``tdo``, the wire and any buffer between the two blocks, the next block's ``tdi`` setup, and the ``tck`` skew between the two blocks.

The figures below are measured from the ``tck`` edge at the block's own pin, with extracted wires and 5% OCV and no clock uncertainty, by ``make eco3-views`` on the release 1.4 layout. Release 1.0's views gave 451 ps and 202 ps for clock-to-``tdo``. Each is the worse of the SS and FF corners.

=========================================== ========== ========
Figure                                      Value      Corner
=========================================== ========== ========
clock-to-``tdo``, latest                    488 ps     SS
clock-to-``tdo``, earliest                  219 ps     FF
``tdi`` setup to the rising edge            77 ps      SS
``tdi`` hold after the rising edge          127 ps     SS
``tms`` setup to the rising edge            247 ps     SS
``tms`` hold after the rising edge          115 ps     SS
=========================================== ========== ========

A hop between two blocks therefore takes 0.57 ns of the 10 ns before wire, buffers and ``tck`` skew. Hold has nearly the half cycle to spare, since ``tdo`` changes next about 10 ns after the rising edge that the next TAP samples on.

The IDCODE manufacturer field is the top-level parameter MANUFACTURER. It is fixed when the hard block is synthesized, so integration must give its code before the block is built for the die. The released views are built with the default of 0, and every instance shares the part number 0xDB01.

Resets
------

Each domain has its own reset, which acts only while its clock runs. ``trst_n`` acts without ``tck``. At power-up, hold all three resets low, start ``clk`` and ``reg_clk``, and release them in any order.

============= ============================= ======================================================
Reset         Hold low                      Wait after it rises in cycle *j*
============= ============================= ======================================================
``rst_n``     8 ``clk`` cycles              inputs on the pins from cycle *j+2* are accepted,
                                            ``dl_ready`` rises in cycle *j+3* at the earliest, and
                                            answers are not dead until ``STATUS.INIT_DONE`` rises
                                            (at most 140 cycles)
``reg_rst_n`` 4 ``reg_clk`` cycles          a request on the pins from ``reg_clk`` cycle *j+2* is
                                            served
``trst_n``    10 ns, ``tck`` may be stopped the TAP is in Test-Logic-Reset with IDCODE selected
============= ============================= ======================================================

``rst_n`` must also reset the L2's record of unreported lines and the mesh stop's channel, because staged lines are dropped without a report and the credit counter restarts at MESH_CREDITS. A BIST request that arrives during ``rst_n`` or still waits to start is dropped. A run in progress ends. DONE and PASS of its engines that had not yet ended stay 0, and their FAIL_ADDR means nothing. The results of a finished run, and of each engine that had ended before the reset, survive every reset, so the die may reset its cores between the BIST and the tester's read. A register transfer in flight at ``rst_n`` completes after the reset. A transfer cut by ``reg_rst_n`` may or may not have written, and a request right after it is served once the ``clk`` side has finished the cut transfer.

L2 contract
-----------

The L2 keeps every line it demotes until the block reports it. Every accepted line gets exactly one report, in acceptance order, either sent (a flit left on the mesh with the data accepted) or cancelled.

- A line on ``dl_*`` belongs to the L2 until it is accepted, in a cycle with ``dl_valid`` and ``dl_ready`` both 1. The block does not see it before that. The L2 checks its own fills and stores against the line it holds, and either withdraws it or presents it again with new data in the next cycle. ``dl_valid`` may fall while ``dl_ready`` is low.
- A store in the same cycle as the acceptance is seen by the block against its port register. The accepted copy is then older than the L2's, and the line reports cancelled.
- A check on the pins in cycle *t* is answered on the pins in cycle *t+2*. ``hit`` means that a matching staged line was not committed, and a fill or store cancels it. ``sent`` means that a matching line was committed, and its flit carries the data that it had at acceptance.
- A matching line whose sent report appears on the pins by cycle *t+3* was committed at the check. Any other matching line was not, and after a fill or store it reports cancelled.
- Every check that the L2 launches before it has captured a line's report is answered for that line. A check launched in any later cycle no longer sees it.
- The L2 may drop a demoted line at its sent report when it has not stored to the line since acceptance, holds no later unreported demote of the same line and is not presenting it. After a cancelled report the line stays with the L2, which may demote it again later.
- The match uses address bits 15..0, so a ``hit`` or ``sent`` can come from another line with the same bits. A false cancel only costs a demotion.

Mesh credits
------------

The mesh stop starts with MESH_CREDITS = 8 free buffers after ``rst_n`` and returns one credit with each ``mesh_credit`` pulse. A flit takes a credit at its commit in cycle *c* and appears on ``mesh_valid`` in cycle *c+2*. A credit pulse on the pins in cycle *p* can be used by a commit in cycle *p+3*. The loop from one commit to the commit that reuses its credit is therefore 5 cycles plus the mesh stop's own turnaround, from ``mesh_valid`` to ``mesh_credit``.

At one flit every two cycles, eight credits must close that loop in 16 cycles. The mesh stop must therefore return each credit within 11 cycles of the flit's ``mesh_valid`` to hold the full rate of 32 GB/s. A cycle count of the loop gives 0.47 flits per cycle at a turnaround of 12 cycles and 0.38 at 16 when a line is offered in every cycle, and 8/18 and 8/22 when the L2 offers one every second cycle. The credit counter never exceeds MESH_CREDITS, so a pulse without a flit taken is a fault of the mesh stop.

Test access
-----------

``test_mode`` and ``scan_en`` are static. Scan shift runs at 100 MHz on all three clock ports in phase, with the clocks resting low between pulses, through 16 chains from ``scan_in`` to ``scan_out``. The TAP instructions and the BIST registers are given in *Ragwort-DBP interface*.

The chains and their order file, the BIST runs, the TAP instructions and the tester's sequence for one block in the chain of 64 are described in *Ragwort-DBP test and debug*.

Production patterns
~~~~~~~~~~~~~~~~~~~

The production patterns (``ragwort_dbp.stil`` in the views of release 1.4) are the same for every copy. They are generated with the functional inputs and ``tdi`` unknown in capture and every output masked, so a copy passes them whatever its neighbours do while they run.

Release 1.4 adds a requirement on the die. The die drives ``tms`` and ``trst_n`` of all 64 copies from the tester. So ``tms`` becomes a driven input in capture, held from the last shift pulse and the same for every copy. ``trst_n`` is held at 1. ``tdi`` stays unknown, and ``tdo`` stays masked. Release 1.3's patterns left ``tms`` unknown, so a die program written for them may hold ``tms`` at 1, and a release 1.4 ``tck`` pattern that needs 0 would then fail on all 64 copies.

In test the die must drive these pins of every copy:

=============================== ================================================================
Pin                             Drive
=============================== ================================================================
``clk``, ``reg_clk``, ``tck``   the STIL waveforms, 10 ns shift and the capture periods
``test_mode``                   1 for the whole pattern set
``scan_en``                     1 in shift, 0 in capture
``rst_n``, ``reg_rst_n``        the value that each pattern gives, held through its capture
``tms``                         the value that each pattern gives, set before its load and held
                                through its capture
``trst_n``                      1
``scan_in[15:0]``               the pattern data
=============================== ================================================================

The patterns also load the test point flops of release 1.3 (the input hold, the eight bypass flops and the observation flops) and the observation flops of release 1.4 through the chains, so the die drives nothing more for them. The die's own patterns, which take the neighbours in, must load the input hold and the eight bypass flops with 0. The block then behaves in capture as release 1.2 did, with its port registers taking the ports and its macros returning their reads. With ``test_mode`` at 0 the nine flops clear at the first ``clk`` edge.

Every other input may be left to the neighbours, and every output but ``scan_out[15:0]`` is free. The die can therefore broadcast one ``scan_in`` bus and the controls, ``tms`` among them, to all 64 copies and compare each copy's ``scan_out`` with the same expected data, or load them in groups. One copy's patterns take the tester cycles given in *Ragwort-DBP test and debug*, section Production patterns.

With release 1.5's patterns, one copy's capture power is 83.6 mW in the launch cycle of the worst pattern (3,036 flops toggling, 4.19 times the workload's average), and its static drop is 2.19% against the block's 2.4% share (*Ragwort-DBP metal change of release 1.5*). Release 1.4's worst pattern gave 83.7 mW and 2.19%, and release 1.3's 83.1 mW and 2.13%. Both rest on the SRAMs' power estimates, so they are estimates. The block's grid and the bumps above it are sized for 1.25 times the sustained workload, 90.8 mW a copy (72.6 mW measured on the release 1.5 layout). The worst capture stays under that, so all 64 copies may capture at once on the broadcast ``scan_in`` bus as far as each copy's own grid and bumps go. The die's package and its own grid above the blocks then carry 64 times 83.6 mW, 5.4 W, against the 5.8 W of 64 copies at 1.25 times the workload, which the die's supply must allow for. A die that budgets less must capture in groups, for example two groups of 32.

Faults that only a port controls or observes form the boundary class. They lie on the paths from the functional inputs and ``tdi`` to the first flop or macro, and from the last flop or macro to the outputs and ``tdo``. The block's patterns do not test them, and the die's own patterns must cover them, with the L2, the mesh stop and the neighbouring copies in the loop. The count is given in the same section, and the list of sites is written by ``make atpg`` beside the coverage report.

Metal-only changes
------------------

From release 1.4 on, the layout holds 58 clusters of spare cells for fixes that change only the metal and via layers. Each cluster has two inverters, a buffer, a NAND2, a NOR2, an AOI22, an OAI22, an XOR2, an AO22 (with the second inverter on its select, the kit's stand-in for a two-input multiplexer), a scan flop, and a TIEHI and a TIELO cell that hold the spares' inputs. Every logic cell has a cluster within about 15 um. The instances carry the prefix ``spare_``, and ``ragwort_dbp.spare_cells.tsv`` in the views lists each with its cell and place. The scan check and the pattern generator exempt exactly the listed spares.

A metal-only change places, moves and removes no cell. It cuts a spare's inputs from their tie net, wires them to the nets of the fix, and takes its output from the open pin. Inputs that the fix does not use stay on the tie net, whose level never controls the gate, so a NAND2 can serve as an inverter and an AOI22 as a NAND2. The OAI22's B pair is tied high, so as it stands it is a NOR2 of its A pair.

A spare flop is on no chain, and its clock, data, scan enable and scan input are tied low. Put to use, it needs by metal alone:

- a clock from a leaf of the tree near its cluster, whose skew budget must be checked again, since the flop is one more sink;
- ``SE`` from the nearest buffer of the ``scan_en`` tree;
- a place in a chain. It is cut in between two neighbouring flops of a chain that runs past it, and that chain grows by one flop.

The chains hold n or n + 1 flops. Each spare flop that is put to use goes into a chain of n flops while one is left, so the chains stay within one flop of each other. Only when every chain holds n + 1 flops may the next one go into any chain. A change of the chains changes the chain order file and the patterns, which must be generated again from the changed netlist, and the change needs its own timing, equivalence and sign-off runs.

Every spare put to use must also be taken out of ``ragwort_dbp.spare_cells.tsv``, and so must each tie cell that then holds one of its inputs. The scan check and the pattern generator refuse a listed flop that is on a chain or whose clock is not tied, and the generator also refuses a listed cell that drives anything but another spare.

Release 1.5 is such a change (*Ragwort-DBP metal change of release 1.5*). It puts 48 spare gates of 16 clusters to use for the BIST results, with 25 of their tie cells, and leaves 623 cells on the list. No spare flop is used, so the chains stay as they were.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views``, each corner in a session of its own. The views of release 1.5 are written by ``make eco4-views`` into ``build/eco4/views``, with the chain order file, the production patterns and the spare-cell list of that layout (``make eco3-views`` writes release 1.4's into ``build/eco3/views``):

========================================= =============================================
File                                      Contents
========================================= =============================================
``ragwort_dbp.gds``                       the layout
``ragwort_dbp.lef``                       abstract, supply pins on M8 and M9, every other
                                          used layer blocked over the die
``ragwort_dbp_SS.lib``, ``_FF.lib``       timing models at each corner
``ragwort_dbp.v``                         final netlist
``ragwort_dbp.MODE.sdc``                  constraints of each mode (``func``, ``shift``,
                                          ``capture``, ``bist``, ``tap``) as the block was
                                          closed, budgets from the mean clock arrival
``ragwort_dbp.spef``                      parasitics of the final extraction
``ragwort_dbp.scan_chains.tsv``           order of every chain, with its lockup latches
``ragwort_dbp.stil``                      production patterns (ECO views only), see
                                          *Ragwort-DBP test and debug*
``ragwort_dbp.spare_cells.tsv``           spare cells with their cell and place (release
                                          1.4 on), see *Ragwort-DBP interface*, section
                                          Views
``tap_SS.rpt``, ``tap_FF.rpt``            the TAP figures above
``ragwort_dbp.*.pins``                    pin order of the final layout, equal to ``views/``
========================================= =============================================

The timing models are written without the driving cell and load that the block's own constraints put on its ports, so the parent's drivers and loads count once. They rest on the SRAMs' typical-only Liberty, so arcs through a macro are estimates.

``make check-views`` reads the views into a parent netlist of one instance, with the kit's technology LEF and each corner's Liberty. It fails where a port differs in name, direction or width between the LEF, the Liberty and the netlist, where a LEF pin stands elsewhere than the committed pin order puts it, where the LEF leaves a signal layer (M1 to M7) open over the block or lacks the M8 and M9 supply pins, and where a port's setup or hold slack at SS in the parent differs by more than 10 ps from the block's own timing of that port with its SPEF. The ports that only ``set_max_delay`` bounds (the three resets and ``scan_in[5]``) cannot be carried by a Liberty arc, and the check names them instead of comparing them. A parent must apply the block's 5% OCV derates to the model, since its delay arcs are nominal.
