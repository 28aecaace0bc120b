Ragwort-DBP design review
=========================

The plan was reviewed before design work by readers who had no part in it, a second time after its first fixes, a third time, by one reader with the requirements and the plan alone, when the table indices changed after freeze (R29 to R34), and for release 1.1 twice more: the region folds as first proposed (R35 to R39), and the changed plan and interface before the patch was written (R40 to R46). The plan for production patterns after release 1.1 was read once more, with the requirements and the test document, interface and constraints as built (R47 to R51). After release 1.2 the plan of the test change was read twice: by one reader with the requirements, the plan and the generator's log (R60 to R71, first recorded in *Ragwort-DBP production patterns of release 1.2*), and once more against the team's plan of the change, its loss table and the capture constraints (R52 to R59). After release 1.3 the plan of the last base-layer ECO was read once, against the test document, the pattern and ECO records, the masks script, the scan check and the generator's front end as built (R72 to R77). Each finding was shown with a concrete failing case. The table keeps the case, its severity, the fix that the plan and the interface now carry (or why there is none), and the bench test or layout run that covers it. The status column gives the result of the last bench and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 16 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The check compared in cycle 1 and answered at edge 2, one cycle late, while the port register already held the next check.
     - serious
     - Compare from the port register in cycle 0, capture the answer and the cancel at edge 1, and copy the port register beside each group of entries.
     - ``+test=ordering``, placed timing at SS
     - passed
   * - R2
     - A registered ``dl_ready`` accepted line B over line A while A waited for the data macros behind an egress read. A never got a report.
     - serious
     - The ingress write always wins the data macros and egress reads only in a cycle without a write. ``dl_ready`` counts the line in the port register and one more accepted while it falls.
     - ``+test=limits``, ``+test=ordering``
     - passed
   * - R3
     - A store matched the line in the ``dl_*`` port register and answered hit, but the entry was created without the cancel and old data left later.
     - serious
     - A fill or store match on the port register's line creates its entry already cancelled.
     - ``+test=ordering``
     - passed
   * - R4
     - Requests A, B, A in consecutive slots. The third read the table at the edge of the first one's write, got the old row and forwarded only from B.
     - serious
     - Forward the updates of the last two cycles, newest first, into the vote and the modify stage of each table.
     - ``+test=counters``
     - passed
   * - R5
     - Without a register after the table, the vote in cycle 3 saw the next event's row.
     - moderate
     - A 64-bit row register behind each table at edge 3, with forwarding after it.
     - ``+test=counters``, ``+test=random``
     - passed
   * - R6
     - At one event per cycle only evictions gave read slots, so about two thirds of the requests were lost at 2% misses, and all in a run of hits.
     - moderate
     - A full queue takes the next lookup's slot, and that lookup is answered not dead at the normal latency. Both are counted.
     - ``+test=counters`` (all-hit run on sampled sets)
     - passed
   * - R7
     - A miss evicted a valid way while invalid ways remained, so after the zero sweep a set held one line.
     - moderate
     - A miss fills the lowest invalid way and trains nothing. Only a full set evicts its rank-15 way and trains it dead.
     - ``+test=sampler``
     - passed
   * - R8
     - ``rst_n`` in mid-traffic dropped credits returned during the reset and lost the reports of staged lines.
     - serious
     - ``rst_n`` also resets the L2's record of unreported lines and the mesh stop's channel. Outputs are low during the reset and credit pulses are ignored.
     - ``+test=resets``
     - passed
   * - R9
     - A BIST start with ten lines staged switched the macro muxes, and zero flits then left as sent.
     - serious
     - A start waits for the empty ring with ``dl_ready`` low, sampling and training stopped and answers not dead. The March leaves every macro at zero.
     - ``+test=bist``
     - passed
   * - R10
     - ``trst_n`` through a synchronizer never acted with ``tck`` stopped.
     - serious
     - The TAP state, IR and control bits clear asynchronously from ``trst_n``, and ``test_mode`` holds the clear off.
     - ``+test=tap``
     - passed
   * - R11
     - ``tdo`` launched at the falling edge could not meet 10 ns counted to the next rising edge.
     - serious
     - The output delay of ``tdo`` is set against the falling edge. The integration notes give the half-cycle hop and the block's own figures.
     - tap-mode timing of ``tdo``
     - passed
   * - R12
     - The plan placed falling-edge scan flops at the tail of their chains.
     - moderate
     - Replaced by R24, which shows that the tail is the wrong end.
     - scan flush simulation
     - replaced, flush passed
   * - R13
     - A register read cut by ``rst_n``, and events sent before the reset synchronizer released, had no defined outcome.
     - moderate
     - The interface gives the outcome of a transfer at each reset and the cycles to wait after each one.
     - ``+test=resets``
     - passed
   * - R14
     - The one-cycle compare fans three registered addresses out to 64 entries (merged with R1).
     - serious
     - About 540 ps for the compare and 700 ps with the head's commit decision, inside the 1 ns cycle.
     - placed timing at SS
     - passed
   * - R15
     - The SRAM estimates alone give 1.42 W/mm2 at 1.25 times, 4.9 W/mm2 over the demote column, and scaling a measured grid put the drop near 4%.
     - serious
     - Bumps at 50 um in a checkerboard feed M9 within their 16 um pads, M5 straps run over every macro, and no column carries all four 64x256. A solve of the mesh and the strap terms give 1.74% at 1.25 times, inside the block's share of 2.0%.
     - sign-off IR on the workload and on a BIST workload
     - workload passed (2.05%), BIST workload not run
   * - R16
     - A wide enable put hundreds of flops behind one gate, two buffer levels deeper than an entry's gate, about 86 ps of skew at SS.
     - serious
     - Wide enables are split, each gate drives one leaf buffer, gated and free subtrees have equal depth, and early leaves are balanced by buffers.
     - clock insertion and skew script
     - passed
   * - R17
     - Only M6 crosses the demote macros east to west, since M4 is blocked and M5 and M7 are vertical.
     - moderate
     - The east pins in front of the pair go on M6. The flit needs 46% of the M6 tracks that the straps leave there.
     - global route overflow map
     - passed
   * - R18
     - The die had been given the core's size.
     - moderate
     - The core is sized from 52% utilization and the die adds a 2 um margin.
     - floorplan script's utilization figure
     - passed
   * - R19
     - Four credits held the full rate only for a credit round trip of eight cycles.
     - moderate
     - MESH_CREDITS is 8. The loop from a commit to the commit that reuses its credit must close in 16 cycles, which leaves the mesh 11 cycles from ``mesh_valid`` to ``mesh_credit``.
     - ``+test=workload``
     - passed
   * - R20
     - The locked cell limit is twice the estimate.
     - not changed
     - The limit is a ceiling against synthesis settings. The size is held by DEPTH at the first synthesis and reported against 50,000 cells.
     - first synthesis cell count
     - recorded, 21,910 cells
   * - R21
     - A store check in the report cycle found no entry, because the entry was freed at its report, and the store was lost.
     - serious
     - A reported entry stays valid for matching through the cycle after its report.
     - ``+test=ordering``
     - passed
   * - R22
     - A store to the line that the L2 held on ``dl_*`` while ``dl_ready`` was low was not seen by the block, and the line was accepted later with old data.
     - serious
     - The line is the L2's until accepted. The L2 checks its own held line and withdraws it or presents it again with new data, and ``dl_valid`` may fall while ``dl_ready`` is low.
     - ``+test=ordering`` (bench L2 model)
     - passed
   * - R23
     - The sampler never stored the signature of the last access, so reused lines were not learned dead.
     - moderate
     - A sampler hit trains the stored signature live and then stores the hitting lookup's signature.
     - ``+test=sampler``
     - passed
   * - R24
     - A rising-edge scan flop ahead of a falling-edge one at the tail of a chain passes its new bit within one shift pulse, so a bit is lost.
     - moderate
     - Falling-edge flops go at the head of their chain and the shift clocks rest low. This reverses R12.
     - scan flush simulation
     - passed
   * - R25
     - Each table index is a rotation of the same 12-bit signature, so every signature owns one counter in each table, the three counters always agree, and the vote is three times one counter. The skew buys nothing against aliasing.
     - serious
     - Tables 1 and 2 add two different folds of the line's address bits 24..4 (its sampled set and partial tag) to the signature, and lookup and training form the indices from the same bits. The forwarding compares each table's own index. This changes the RTL after freeze, and the changed plan was reviewed again (R29 to R34).
     - ``+test=counters`` (two lines of one signature, forwarding on one table's index, A, B, A' in each table), pipeline model
     - passed
   * - R26
     - A BIST request that waited for the ring was acknowledged at once, so the TAP dropped it and ``trst_n`` could no longer withdraw it. The block stayed in its BIST hold.
     - serious
     - The acknowledge waits for the run to start, and a request that falls while waiting ends the hold.
     - ``+test=bist``
     - passed
   * - R27
     - The interface allowed a credit round trip of 16 cycles from ``mesh_valid`` to ``mesh_credit``. With the block's own latencies eight credits then sustain only 0.38 flits a cycle.
     - moderate
     - The interface states 11 cycles at the mesh stop, pin to pin, which is a 16-cycle loop from commit to the commit that reuses the credit.
     - ``+test=workload``, protocol model
     - passed
   * - R28
     - The write-mask element of the 1R1W engines wrote ones under a mask of the even bits only. A mask pin stuck at 1 on an even bit changed nothing there, and March C- writes with a full mask, so 32 of the 128 stuck-at faults of a mask passed BIST.
     - moderate
     - The write-mask pair runs a second time with a mask of the odd bits and the complementary pattern. This was the first RTL change after freeze.
     - ``+test=faults`` (stuck mask pins)
     - passed

   * - R29
     - One PC streams through fresh lines from reset. Table 0 reaches 3 after three sampled evictions, but in release 1.0 a line's counters in tables 1 and 2 are trained only by sampled lines with the same ``addr[24:4]``, which leave the sampler about 1 MB of traffic later. The sum stays near 3, under the reset THRESHOLD of 8, and the release 1.0 RTL answered the first line dead after 9.9 to 12.0 MB.
     - serious
     - Release 1.1 folds region bits only (``addr[24:18]``) into tables 1 and 2, at 32 MB and at 64 MB shifted by 16 MB, narrows the queue entry to 20 bits and resets THRESHOLD to 5. It is an ECO on the release 1.0 layout.
     - ``make learning`` on the patched RTL (first dead answer at 1.0 MB, 100% dead from MB 2), and ``make learning-release10``, which fails target 1 on the release 1.0 RTL at 4 to 5 MB (``runs/learning_time.rst``)
     - passed
   * - R30
     - The pipeline model let one table stand for three and had two signatures without addresses, so per-table forwarding was not model-checked. The directed case for a lookup two slots after an update spoke of the same signature only.
     - moderate
     - The model has three tables with an index per table for each slot, and a seeded fault forwards on table 0's match alone. The directed case names the same line and signature and adds a lookup that shares one table's index.
     - pipeline model (``FORWARD_PER_TABLE`` fault), ``+test=counters``
     - passed
   * - R31
     - The plan named only the compare of the read stage with the update stage. Requests A, B, A in consecutive slots, matching in table 1 alone, then lose A's update, because the third read takes the old row at the edge of A's write.
     - moderate
     - The plan states six compares, the read stage against the update stage and against the newer forwarding register in each table, each qualified by that stage's valid flag.
     - ``+test=counters`` (A, B, A' sharing one table's index)
     - passed
   * - R32
     - A set is filled with 16 misses and BIST runs with MASK 0x10 (engine 4 alone). Ways 8 to 15 are zeroed while ways 0 to 7 keep ranks 15 to 8, so the next miss gives two ways of one rank and the full-set victim is undefined.
     - moderate
     - A run whose MASK includes any of engines 0 to 4 is followed by the zero sweep of all five predictor and sampler macros, with ``STATUS.INIT_DONE`` at 0 until it ends. This changes the RTL after freeze.
     - ``+test=bist`` (partial mask after a full set), ``+test=faults`` (engines 0 to 4 alone)
     - passed
   * - R33
     - The plan put the index logic at one gate level. Each index bit is the XOR of a signature bit and two address bits, which is two XOR2 levels in the kit.
     - minor
     - The plan states two XOR2 levels, formed from registers in parallel with the read-slot decision.
     - sign-off timing at SS, every path into the tables at +191 ps or more (update_index to wdata_in the worst)
     - passed
   * - R34
     - The plan said in one section that the RTL had changed once since freeze and in another that the table indices changed after freeze.
     - minor
     - The plan lists every change since freeze in one place.
     - none, a document fix
     - fixed
   * - R35
     - A stream that starts 0.75 MB below a region boundary of both tables enters untrained counters before its first lines train, and is first answered dead at 1.75 MB at any THRESHOLD from 4.
     - serious
     - No boundary of table 1 is a boundary of table 2, so a crossing meets one untrained table. Target 1 starts each stream at least 1 MB below a boundary, and the interface states the loss per crossing.
     - ``make learning``, target 1 from three start addresses, crossings included
     - passed
   * - R36
     - A stream and a resident working set of one signature train table 0 dead and live in turn, so it holds 0 or 1 and the stream sums to 7 or less, never dead at THRESHOLD 8.
     - serious
     - THRESHOLD resets to 5, chosen from 4 to 6.
     - ``make learning``, target 4, and the same bench at THRESHOLD 8
     - passed
   * - R37
     - At THRESHOLD 3 table 0 alone meets targets 1 and 2, and a lone working set never trains dead, so the targets passed while ignoring tables 1 and 2.
     - serious
     - Target 4 adds a run with the stream 2 MB ahead, so that table 0 is saturated when the working set starts. Target 3 follows target 1's stream on the same PC and region, so that it tests unlearning.
     - ``make learning``, target 4 with the stream ahead, and the same bench at THRESHOLD 3
     - passed
   * - R38
     - With the two PCs' sampled lookups two cycles apart the second is always skipped and never trains, and target 4 passes for the wrong reason.
     - moderate
     - Sampled lookups at least three cycles apart, ``SKIPPED`` and ``FORCED`` at 0 in every run, and regions that differ in both folds.
     - ``make learning`` (fails on a nonzero ``SKIPPED`` or ``FORCED``)
     - passed
   * - R39
     - The queue entry keeps 34 bits, of which 14 are unread after the revision, 56 flip-flops with their scan muxes.
     - moderate
     - The request carries the region bits alone (20 bits), and the ECO removes the dead flops and stitches the chains again, balanced within one flop.
     - ECO sign-off ``frozen`` check (56 flops and 317 gates listed) and the scan flush simulation on the ECO layout (16 chains of 319 to 320 flops)
     - passed
   * - R40
     - The learning bench sends a lookup in every cycle. A training request then gets no slot of its own, the queue fills, and every later request takes a lookup's slot, about 48,000 forced answers by MB 48.
     - serious
     - The bench sends seven lookups and then an eviction of an unrelated line, whose read slot a request takes.
     - ``make learning`` (``FORCED`` at 0 in every run)
     - passed
   * - R41
     - The directed case for one region put a line 64 MB away in table 1's region, but ``addr[24:19]`` moves by 2 at 64 MB, and which table a line 32 MB away shares depends on where X lies.
     - moderate
     - X lies at ``addr[24:18]`` = 2, and the case names the lines 16 MB above, 32 MB below and 64 MB above with their sums.
     - ``+test=counters`` (one region, one signature)
     - passed
   * - R42
     - Target 4 gave no end to its window, no start addresses and no distance between the working set and the regions that the stream passes. A short window holding one crossing loses 19%.
     - moderate
     - The run ends 48 MB past the working set's start, and the working set lies at least 64 MB, modulo 2 GB, from every region the stream passes.
     - ``make learning``, target 4
     - passed
   * - R43
     - The documents said that regions 64 MB apart never share a counter, but regions at 0 and 2,032 MB share table 2 across the 2 GB wrap, and 16 MB neighbours inside one 32 MB block share all three.
     - minor
     - Both documents state the distance modulo 2 GB and the neighbours that share all three counters.
     - ``+test=counters`` (one region, one signature)
     - passed
   * - R44
     - Scattered lines sampled at random follow each other within two cycles about one time in eight, and ``SKIPPED`` would not stay at 0 in target 2.
     - minor
     - Scattered lines keep their sampled lookups 16 lookups apart.
     - ``make learning``, target 2
     - passed
   * - R45
     - The interface left the order free for events "in the few cycles before" a register write, which a bench cannot check.
     - minor
     - The interface gives the edge from which each register applies: SAMPLE_SELECT and TRAIN_EN exactly from cycle 0, THRESHOLD and PREDICT_EN from three events earlier, and queued requests train after TRAIN_EN falls.
     - none, a document fix
     - fixed
   * - R46
     - The plan's list of changes since RTL freeze still gave a 34-bit queue entry.
     - minor
     - The list has a line for release 1.1.
     - none, a document fix
     - fixed
   * - R47
     - A stuck-at 1 at ``wd_in[31]`` of ``u_sram_smp0`` cannot be seen by a pattern of one or two pulses. The macros register their read data, so the word captured after such a pattern is the one that the last shift edge read, which is unknown. The sampler compare, the BIST compare and muxes and the inputs of the row, flit and done-address registers, about a quarter of the logic, would be ATPG untestable.
     - serious
     - A third pattern class pulses ``clk`` three times, to write a word, read it and capture the read data, with the at-speed pair on the read and the capture. The generator relies only on a read of a word written earlier in the same pattern.
     - coverage by class and cause, with the macro shadow's figure without and with the class (*Ragwort-DBP production patterns of release 1.2*)
     - open: the class of 771 patterns raised the macro shadow from 14.71% to 78.60% of its stuck-at and from 10.74% to 30.62% of its transition faults; both coverage targets are still missed and listed in ``signoff/pending``, with the test change planned (*Ragwort-DBP plan*, section Closing the coverage gap)
   * - R48
     - On the die, ``tdi`` of copies 1 to 63 is the previous copy's ``tdo`` flop, which the same pattern loads. A pattern that moves the TAP into Shift-IR with ``tdi`` at 1 captures another value into ``ir_shift[3]`` on those copies, and good dies fail. The functional inputs, which the neighbours drive, have the same fault.
     - serious
     - In capture every functional input and ``tdi`` are unknown and every output is masked. Faults that only a port controls or observes form a boundary class, which is counted and left to the die's patterns, and the targets cover every other fault.
     - the netlist simulation of the patterns with the free inputs driven to random values in capture
     - fixed: all 11,158 patterns pass with the free inputs random in capture
   * - R49
     - ``mesh_valid`` launched by the first pulse and timed at 500 ps by the capture constraints is strobed by the tester tens of nanoseconds later, so a slow buffer would still pass and be credited.
     - moderate
     - A transition fault is credited only at a chain flop, and every input is held from the last shift pulse to the end of the pair.
     - the transition detections by observation point in the coverage report, and its bad case with a port strobe
     - fixed: 27,227 transition detections, all at chain flops of the pulsed clock, none at a port
   * - R50
     - ``test_mode`` opens all 94 clock gates, so all 5,108 flops clock at both pulses of the at-speed pair, against about 3,000 a cycle in the sustained workload, and random fill toggles half of them. The IR analysis covers only the workload and BIST.
     - moderate
     - The fill keeps the launch switching low, the worst pattern's flop toggles are compared with the workload's, and a pattern above 1.25 times gets an IR run on its own activity under the same limit.
     - the toggle comparison in the pattern record
     - fixed: 492 patterns are over 1.25 times the workload's 704 flop toggles a cycle, and the IR run on the worst one's launch cycle gives 2.17% against 2.4%
   * - R51
     - The plan put falling-edge flops at the tail of a chain. Behind a rising-edge flop, a falling-edge flop takes that flop's new bit at the same pulse and the old bit is lost.
     - moderate
     - The plan's Test section puts them at the head, as built, and every clock waveform of the patterns returns to zero.
     - the chain test pattern, shifted serially in the netlist simulation
     - fixed: the chain test passes, shifted serially through all 16 chains
   * - R52
     - A hold in the ``g_port`` clock-gate enables does nothing: with the hold flop at 1 and a ``clk`` pulse, the nine gates pulse whatever their enable holds, since their test enable is ``test_mode``, so all 576 port flops still take ``dl_data``, ``dl_addr`` and ``dl_meta``, which are unknown on the die.
     - serious
     - The input registers are handled by their scan enable (R53), and the gates stay as they are.
     - ``make check-test-points``, the parallel pattern simulation with random functional inputs
     - fixed: the netlist check of the test points passes with the input registers taking their chain neighbours' bits, and every pattern passes with random functional inputs
   * - R53
     - A static hold launches no transition. A slow-to-rise fault on the probe input of a tag-compare XNOR needs its probe register to change at the launch, and a held register never does, so the 6,144 probe-pin faults, the held registers' outputs, the PC fold and the port-to-``wd_in`` path stay untestable.
     - serious
     - While the input hold and ``test_mode`` are 1, each input register's scan enable stays asserted in capture, so it takes its chain neighbour's bit at each pulse and can launch either edge. No gate goes on the functional input paths.
     - the generator's split of the transition faults behind the inputs, before and after (runs 27 and 28)
     - fixed: the transition faults behind the inputs fell from 62,843 to 8,326 (``x_input``), and transition coverage rose from 33.38% to 69.03%
   * - R54
     - A two-cycle bypass gives no at-speed write-side coverage. On the sampler and tables every launch-on-capture pair whose write source changes at the launch must be masked, so the write-back, LRU update, counter modify and 192 write-mask bits are seen only at the macro inputs, and the mask script stopped on any multicycle path.
     - serious
     - XOR observation trees on the write data and masks of those five macros into 112 one-cycle observation flops, and path masks with their check before the two-cycle constraint.
     - ``make atpg-masks-bad``, ``make patterns-sim-stale`` and its bad case, the coverage of the write side
     - fixed: 112 observation flops; the two-cycle check passes on every pattern and fails on its bad case
   * - R55
     - One bypass flop for all macros leaves stuck-at without margin: a three-pulse pattern aimed at one macro's address side must clear it, so all eight macros read real words, the case in which 18,119 of 21,376 macro-class targets aborted.
     - serious
     - One bypass flop for each macro, so a three-pulse pattern clears only its target's.
     - the macro class's abort count before and after (pattern record)
     - fixed: the macro class aborts 2,426 of 3,332 stuck-at targets against 18,119 of 21,376, and the macro shadow reaches 97.32% of its stuck-at faults
   * - R56
     - The transition bound leaned on a clock-pin credit without evidence. Without it the ceiling was 88.7%, and the planted faults held no clock-pin site. A late capture edge gives data more time, so the reasoning looked at the wrong edge.
     - serious
     - Clock-pin and clock-network transition faults of both edges are planted for each class and clock, only those that fail are credited, and the bound was restated before the ECO was drawn.
     - ``make check-planted-clock-faults`` and its bad case, both coverage figures in the coverage report
     - open: 505 sampled clock-network faults credited (69.28% with, 69.03% without); the transition target is missed and pending
   * - R57
     - A pattern that drives ``rst_n`` low would reset the hold and bypass flops in its capture, since the synchronizer is bypassed in test mode.
     - moderate
     - The control flops have no reset. They clear only while ``test_mode`` is 0.
     - the parallel pattern simulation, whose patterns drive ``rst_n`` low
     - fixed: the control flops have no reset, and the patterns pass
   * - R58
     - The die broadcasts ``scan_in``, so 64 copies capture on the same edge, and one copy's capture drop was already 2.17% at 1.66 times the workload's toggles.
     - moderate
     - The integration notes give one copy's capture power and how many copies may capture at once.
     - the capture IR run of the worst pattern of the new set
     - fixed: 83.1 mW and 2.13% for one copy; all 64 may capture at once within 1.25 times the workload
   * - R59
     - Costs and paths were left out: the input-path margin was quoted on a path without a gate, the bist path from read data to the comparators behind the bypass had no figure, and the cell count left out the select trees and hold cells.
     - moderate
     - The count is restated with the trees and hold cells, and the ECO's timing table names those paths before and after.
     - ``make eco2-paths``, the ECO's cells-added goal
     - fixed: 3,174 cells added against a goal of 4,000; the path table is in the ECO record
   * - R60
     - The plan's transition bounds did not add up: the input hold and the bypass with every possibly detected fault resolved give 82.8%, and 89.4% with the clock pins.
     - serious
     - Bounds restated as upper limits, observation points made part of the change, each change measured by the generator first.
     - runs 27 and 28 (bound first)
     - fixed: ceilings restated, 99.4% stuck-at and 84.9% transition on the release netlist
   * - R61
     - 10,196 of the 13,664 blocked transition faults reach only macro write data, not crossing flops.
     - serious
     - The cause is split into write data (6.1 points) and crossings (1.4).
     - the coverage report by cause
     - fixed
   * - R62
     - A bypass on ``test_mode`` alone removes real reads from every capture, and the BIST comparators read ``rd_out``.
     - serious
     - Scan-loaded bypass flops, and the bypass ahead of every load, BIST included.
     - ``make eco2-testpoints``, ``make check-test-points``
     - fixed: both pass
   * - R63
     - The write-path figure was a read-address path, and a blanket two-cycle bypass loses the at-speed gain.
     - serious
     - One cycle for the demote data and header macros, two with hold for the sampler and tables, masks by path.
     - ``make eco2-paths``, sign-off slack in capture
     - fixed: sign-off slack passes in capture, two-cycle bypass +552 ps, one-cycle +62 ps
   * - R64
     - Inputs forced to 0 launch only falling edges.
     - moderate
     - The input registers shift in capture (R53).
     - run 27
     - fixed
   * - R65
     - The hold would reach ``tdi`` and ``tms``.
     - moderate
     - The TAP inputs, clocks, resets and test controls are left out.
     - ``run.test=tap`` of the netlist bench, ``make check-test-points``
     - fixed
   * - R66
     - The gate delays were low (AND2 28 to 45 ps, AO22 40 ps).
     - moderate
     - Timing taken from the layout, with the paths of R59.
     - ``make eco2-paths``
     - fixed: the functional read lost 32 ps and the BIST read 223 ps, both with positive slack
   * - R67
     - Hold and constraints of the new paths were missing.
     - moderate
     - Hold at FF on the new paths, and written constraints for the two-cycle paths.
     - sign-off slack and exceptions, ``make eco2-paths``
     - fixed: hold at FF +7.6 ps in every mode
   * - R68
     - Half of the clock-pin faults cannot be seen.
     - moderate
     - Credit only from planted faults (R56).
     - ``make check-planted-clock-faults``
     - open, as R56
   * - R69
     - The change's own faults were not counted.
     - moderate
     - The fault list is that of the release 1.3 netlist, the ECO's cells included, and the planted faults include them.
     - the coverage report, ``make check-planted-faults``
     - fixed: 52 of the 200 planted faults sit at the ECO's cells
   * - R70
     - The ECO steps were missing.
     - moderate
     - Patch, equivalence at ``test_mode`` 0, restitch, flush, BIST and TAP runs, switching check and interface notes are all part of release 1.3.
     - ``make signoff``
     - fixed
   * - R71
     - The flop counts did not match a structural count.
     - minor
     - Both counts are given with their method.
     - the pattern record
     - fixed
   * - R72
     - A spare SDFH with its clock tied and on no chain stops the scan check, which lists every flop outside the chains, and the generator, whose clock trace ends at the tie cell and writes no fault list. A later metal fix that uses the flop also needs a clock leaf and a chain place.
     - serious
     - Every spare carries the prefix ``spare_`` and the ECO stage lists them. The scan check and the generator's front end exempt exactly the listed spares, with a tied clock taken as a constant and the spares' faults as undetectable (unused). An unlisted flop on no chain still fails. The integration notes give the metal-only use of a spare flop.
     - the scan check and ``make atpg`` on the release 1.4 netlist, ``make check-scan-spares-bad``, ``make atpg-model-spares-bad``
     - passed
   * - R73
     - A ``tck`` pattern with ``tms`` at 0 and the TAP in Capture-DR sees the slow-to-rise fault in the capture multiplexer of ``dr_shift[40]`` only there, and the masks drop every endpoint that a ``clk`` register reaches, 144 of the TAP's 171 flops. Driving ``tms`` only moves the fault from the unknown-input class to the blocked one, and a ``u_regs`` observation flop meets the same masks.
     - serious
     - Only one clock pulses in a pattern, so a start point of another clock holds its value. Endpoints are unmasked where the capture constraints time their own-clock paths at the period, before any test point is chosen.
     - the masks check and ``make atpg-masks-endpoint-bad``, the masked class before and after in the pattern record
     - passed (216 unmasked, none kept)
   * - R74
     - One point of transition coverage is 2,062 faults. Clock planting at the sampled rates, the unearned half of the possibly detected faults, the TAP behind ``tms`` and 20 observation flops give about 12 points, 81.5%, so about three quarters of the 26,988 aborted faults must also resolve, and release 1.3's effort settings barely moved them.
     - serious
     - The loss table is restated on the coverage formula with the structural classes apart from the aborts. The bound runs the abort pass too, with the aborts per cone, on the netlist with the candidate points, the new masks and ``tms`` driven, and the expected shortfall is recorded before the base layer is drawn.
     - the bound table in the pattern record
     - partly: the bound with ``tms`` and the abort pass hit the time limit before the ECO, and the release 1.4 patterns give 82.54%, 7.46 points short
   * - R75
     - A die program that follows the release 1.3 notes holds ``tms`` at 1, and a release 1.4 ``tck`` pattern that needs 0 fails on all 64 copies.
     - moderate
     - The drive table of the integration notes, the STIL file and the generator's port roles name ``tms`` as driven, and the notes state the change.
     - the STIL file on the final netlist with random inputs other than ``tms`` (``make patterns-sim-random``)
     - passed
   * - R76
     - Release 1.3's first layout missed hold by 5.9 ps at FF on a new flop's scan link, and flat timing of the block in the die is not run, so the ECO could spend the hold margin down to 0.
     - moderate
     - The ECO keeps at least 5 ps of hold at FF as a goal of its sign-off configuration.
     - the ECO's sign-off goals
     - passed (+9.7 ps)
   * - R77
     - The own clock check reads 73.3 ps of skew against 80 ps, and its earliest and latest sinks lie by the macros where the new flops go. In release 1.3 two flops a leaf broke the clock slew limit and the macro's own net reached 98 ps.
     - moderate
     - The bound gives the new flops for each clock leaf and a skew budget for each, before the ECO is drawn.
     - the own clock check on the release 1.4 layout
     - passed (79.6 ps, 0.4 ps of margin)

The protocol models (*Ragwort-DBP plan*, section Protocol models) cover R2, R3, R4, R6, R21 and R22 as well. They have run. Neither finds a counterexample on the rules as written, and undoing each of those fixes gives one.
