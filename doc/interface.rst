Ragwort-DBP interface
=====================

Ragwort-DBP answers the L2 tag pipeline of one core with a dead-or-live prediction for every lookup and fill, and stages the lines that the L2 demotes until they leave east on the mesh. This note gives what is seen at the ports and registers, cycle by cycle. The bench and the reference model are written from it.

Conventions
-----------

Every input of the ``clk`` domain is captured by a port register. When an input is on the pins in cycle *t*, the port register captures it at edge *t+1*, and the block works on it in cycle *t+1*. Below, cycle 0 of a transfer is the cycle in which it sits in its port register (so it was on the pins in cycle -1), and cycle *n* is the period that begins at edge *n*. Every output is driven straight from a register.

Parameters
----------

============== ======== ==================================================
Name           Value    Meaning
============== ======== ==================================================
DEPTH          64       demote buffer entries (32 to 64 allowed)
MESH_CREDITS   8        free buffers of the mesh stop after ``rst_n``
MANUFACTURER   11'h000  IDCODE manufacturer field, fixed when the block is built
PART_NUMBER    16'hDB01 IDCODE part number
VERSION        4'h1     IDCODE version
============== ======== ==================================================

Ports
-----

=================================== ===== ===== ============ =====================================================
Port                                Dir   Width Clock        Meaning
=================================== ===== ===== ============ =====================================================
``clk``                             in    1                  main clock, 1.0 GHz
``rst_n``                           in    1     async        reset of the ``clk`` domain, low active
``ev_valid``                        in    1     ``clk``      an event is on ``ev_*``
``ev_type``                         in    2     ``clk``      0 lookup, 1 fill, 2 eviction, 3 ignored
``ev_addr``                         in    46    ``clk``      line address
``ev_pc``                           in    48    ``clk``      PC of the requesting instruction
``ev_pred_valid``                   out   1     ``clk``      an answer is on ``ev_pred_dead``
``ev_pred_dead``                    out   1     ``clk``      1 when the line is predicted dead
``chk_fill_valid``                  in    1     ``clk``      a fill check is on ``chk_fill_addr``
``chk_fill_addr``                   in    16    ``clk``      line address bits 15..0
``chk_snoop_valid``, ``_addr``      in    1, 16 ``clk``      the same for a snoop
``chk_store_valid``, ``_addr``      in    1, 16 ``clk``      the same for a store
``chk_fill_hit``, ``_sent``         out   1, 1  ``clk``      answer of the fill check
``chk_snoop_hit``, ``_sent``        out   1, 1  ``clk``      answer of the snoop check
``chk_store_hit``, ``_sent``        out   1, 1  ``clk``      answer of the store check
``dl_valid``                        in    1     ``clk``      a line is on ``dl_*``
``dl_data``                         in    512   ``clk``      line data
``dl_addr``                         in    46    ``clk``      line address
``dl_meta``                         in    18    ``clk``      carried to the mesh unchanged
``dl_ready``                        out   1     ``clk``      the block accepts a line in this cycle
``dl_done_valid``                   out   1     ``clk``      a report is on ``dl_done_*``
``dl_done_sent``                    out   1     ``clk``      1 sent on the mesh, 0 cancelled
``dl_done_addr``                    out   46    ``clk``      line address of the report
``mesh_credit``                     in    1     ``clk``      one pulse returns one credit
``mesh_valid``                      out   1     ``clk``      a flit is on ``mesh_flit``
``mesh_flit``                       out   576   ``clk``      header in bits 63..0, data above
``reg_clk``                         in    1                  register clock, 200 MHz, asynchronous
``reg_rst_n``                       in    1     async        reset of the ``reg_clk`` domain, low active
``reg_req``                         in    1     ``reg_clk``  request, held until ``reg_ack``
``reg_we``                          in    1     ``reg_clk``  1 write, 0 read
``reg_addr``                        in    16    ``reg_clk``  byte address, bits 1..0 ignored
``reg_wdata``                       in    32    ``reg_clk``  write data
``reg_ack``                         out   1     ``reg_clk``  acknowledge
``reg_rdata``                       out   32    ``reg_clk``  read data, valid while ``reg_ack`` is high
``tck``                             in    1                  test clock, 50 MHz, asynchronous
``trst_n``                          in    1     async        TAP reset, low active
``tms``, ``tdi``                    in    1     ``tck``      sampled on the rising edge
``tdo``                             out   1     ``tck``      changes on the falling edge
``test_mode``                       in    1     static       1 in scan shift and capture
``scan_en``                         in    1     static       1 in scan shift
``scan_in``                         in    16    ``clk``      scan chain inputs
``scan_out``                        out   16    ``clk``      scan chain outputs
=================================== ===== ===== ============ =====================================================

In the RTL the scan chains are not yet stitched, so ``scan_out`` is held at 0 and ``scan_in`` and ``scan_en`` are unread. ``test_mode`` is 0 in mission mode. It forces every clock gate open, bypasses the reset synchronizers and holds off the asynchronous clear of the TAP.

``ev_pred_dead`` and ``dl_done_sent`` are 0 while their valid is 0. ``dl_done_addr`` and ``mesh_flit`` mean nothing without their valid. In mission mode they change only with their valid, and once as ``rst_n`` starts to act (see Resets).

With ``test_mode`` at 1 and ``scan_en`` at 0 the clocks may run at their mission periods, and the registers behind clock gates then load in every cycle. ``dl_done_addr`` and ``mesh_flit`` may therefore change while their valid is 0, and the neighbours must ignore them. ``dl_done_addr`` then shows the header macro's read word of the cycle before. During a BIST run of the header engine alone, with the demote buffer empty, it shows only the address of the last report or a data word of the engine (all zeros, all ones, ``0x1555_5555_5555`` or ``0x2AAA_AAAA_AAAA`` in its 46 bits), never the header of another line.

Release 1.3 adds test points that act only while ``test_mode`` is 1. They are scan flops on ``clk``, loaded by the chains like every other flop:

================================= ====== ==================================================================
Register                          Flops  In capture, while set
================================= ====== ==================================================================
``u_test_points.input_hold``      1      every register that takes a functional input keeps its scan
                                         enable asserted, so it takes its chain neighbour's bit at each
                                         pulse instead of the port
``u_test_points.bypass[k]``       8      macro *k* returns its own write data (after the BIST input
                                         multiplexer) in place of its read data, to every load
``u_sram_tbl*.observe``,          112    each takes the parity of eight write data or write mask bits of
``u_sram_smp*.g_observe.observe``        its macro at every ``clk`` edge, in every mode
================================= ====== ==================================================================

The bypass index *k* is 0 to 2 for the tables, 3 and 4 for the sampler macros, 5 and 6 for the demote data macros and 7 for the header macro. The input hold and the bypass flops load only while ``scan_en`` is 1. With ``test_mode`` at 1 and ``scan_en`` at 0 they keep their value through every pulse, and with ``test_mode`` at 0 they clear at the first ``clk`` edge, whatever ``rst_n`` does. ``tdi``, ``tms``, ``trst_n``, the clocks, the resets and the test controls are outside the input hold. The register that follows a synchronizer's first stage in its chain (``u_regs.u_port.transfer_addr[10]``) keeps the plain scan enable.

In capture with a bypass flop set, the registers that its macro's read data reach take the word on that macro's write-data pins in place of the read word, so the outputs behind them show it one cycle later: ``mesh_flit`` shows the demote data macros' write words when bypass 5 or 6 is set, and ``dl_done_addr`` the header macro's write word when bypass 7 is set. With the input hold set, the port registers show their chain neighbours' bits, and the outputs driven from them follow. The die's own patterns must load all nine control flops with 0, and then the block behaves in capture as in release 1.2.

Release 1.4 adds 100 observation flops on ``clk``. Like the observation flops of release 1.3, they load nothing in the block and are seen only through the scan chains, and each takes the parity of its sources at every ``clk`` edge, in every mode:

================================================= ====== ================================================================
Register                                          Flops  Parity of
================================================= ====== ================================================================
``u_match.g_group[g].u_group.snoop_observe``      8      the snoop match bits of the eight entries of match group *g*
``u_mbist.u_E.u_check.compare_observe[g]``        80     bits 16 *g* to 16 *g* + 15 of engine E's read word XOR its
                                                         expected word (4 groups for each table and the header, 16 for
                                                         each sampler and demote data macro)
``u_sram_tbl*.control_observe[1:0]``,             8      bit 0, the read address and read enable, and bit 1, the write
``u_sram_hdr.control_observe[1:0]``                      address and write enable, at the macro's pins
``u_sram_smp*.control_observe``,                  4      the address, write enable and chip enable at the macro's pins
``u_sram_dat*.control_observe``
================================================= ====== ================================================================

The engine E is one of ``tbl0``, ``tbl1``, ``tbl2``, ``smp0``, ``smp1``, ``dat0``, ``dat1`` and ``hdr``. The macro pins are taken after the BIST input multiplexer, so the control parities follow the BIST engine while it drives the macro. The new flops change no port or register that the neighbours see, and with ``test_mode`` and ``scan_en`` at 0 the routed netlist of release 1.4 is proved equal to that of release 1.3 (*Ragwort-DBP last base-layer ECO of release 1.4*).

The flit carries the header in bits 63..0 (``dl_addr`` in 45..0, ``dl_meta`` in 63..46), ``dl_data[255:0]`` in 319..64 and ``dl_data[511:256]`` in 575..320.

Prediction
----------

An event is a lookup or fill (``ev_type`` 0 or 1), which gets an answer, or an eviction (2), which gets none. Type 3 is ignored. A lookup or fill in cycle 0 is answered with ``ev_pred_valid`` = 1 in cycle 4, exactly, and every cycle can carry one event.

The signature is the 12-bit XOR fold of the PC, ``sig = pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ pc[47:36]``. Each of the three tables holds 4,096 two-bit counters, 32 to a row of 128 rows. A counter is named by its 12-bit index *p*, which gives the column ``p[4:0]`` of row ``p[11:5]``. Tables 1 and 2 add a fold of the line's region, ``addr[24:18]``, which is the top of the partial tag:

=========== ======================================================= ==========================================
Table       Index                                                   Region boundaries
=========== ======================================================= ==========================================
0           ``p0 = sig``                                            none
1           ``p1 = rotl(sig, 4) ^ {r1, 6'b000000}``                 every 32 MB
2           ``p2 = rotl(sig, 8) ^ {7'b0000000, r2}``                48 MB, then every 64 MB
=========== ======================================================= ==========================================

Here ``r1 = addr[24:19]`` and ``r2`` is bits 6..2 of the 7-bit sum ``addr[24:18] + 1``, which wraps at 2 GB. A lookup or fill forms the indices from its own ``ev_pc`` and ``ev_addr``. A training request forms them from the signature it trains and from ``addr[24:18]`` of its line, taken from the stored partial tag of its way, or from the lookup's own address on a hit. Lines of one signature therefore share the counter of table 0, share table 1's when they agree in ``addr[24:19]`` and share table 2's when they agree in ``r2``. Lines whose distance modulo 2 GB is at least 64 MB either way own different counters in both tables 1 and 2. Lines in two 16 MB regions of one 32 MB block that no boundary of table 2 splits (``addr[24:18]`` = 4 and 5, for example) share all three, and lines 2 GB apart agree in every bit that the indices use. Every counter is 0 after the initial sweep.

Release 1.0 folded all of ``addr[24:4]`` into tables 1 and 2, with ``p1 = rotl(sig, 4) ^ a[11:0] ^ {3'b000, a[20:12]}`` and ``p2 = rotl(sig, 8) ^ {a[5:0], a[11:6]} ^ {a[20:12], 3'b000}`` for ``a = addr[24:4]``, and its THRESHOLD reset to 8.

The answer is dead when ``c0 + c1 + c2 >= THRESHOLD``, ``CONTROL.PREDICT_EN`` is 1, the initial sweep has ended, no BIST is waiting or running, and the event's read slot was not taken by training. Otherwise the answer is not dead.

THRESHOLD resets to 5. Code whose lines of one signature die in one region trains its three counters to 3 within a few sampled evictions, and its sum stays at 6 or more while table 0 falls. Code of the same signature that keeps a working set in a region whose folds both differ trains that region's counters to 0, and its sum is table 0 alone, at most 3. A sampled line that is not used again is trained dead only when it leaves its sampler set, about 1 MB of traffic after its lookup (1,024 sampled lines of one in 16). A stream that crosses a region boundary of table 1 or 2 therefore meets an untrained counter in that table for up to 1 MB. Its sum there is 3 plus table 0, which stays dead at THRESHOLD 5 while table 0 is 2 or more.

Sampler and training
--------------------

A lookup (type 0 only) is sampled when ``addr[3:0]`` equals ``SAMPLE_SELECT`` and ``CONTROL.TRAIN_EN`` is 1. Bits 9..4 select one of 64 sampled sets, and bits 24..10 form the 15-bit partial tag. Each set has 16 ways of valid, tag, signature and LRU rank (0 is the most recent). The valid ways of a set hold distinct ranks 0 to *n*-1.

================== ======================================================================================
Case               Action
================== ======================================================================================
hit on way *w*     train the stored signature live, store the lookup's signature in *w*, rank *w* 0, and
                   add 1 to the rank of each valid way below *w*'s old rank
miss, a way free   fill the lowest invalid way (tag, signature, rank 0), add 1 to every other valid rank,
                   train nothing
miss, set full     train the signature of the way of rank 15 dead, replace that way (rank 0), and add 1
                   to every other rank
================== ======================================================================================

Live subtracts 1 from the request's counter in each table, saturating at 0. Dead adds 1, saturating at 3. A hit trains the stored signature with the region bits of the lookup's own tag. A full-set miss trains the signature and the region bits of the stored tag of the way of rank 15.

A sampled lookup in cycle 0 reads its set in cycle 1 and compares in cycle 2, and its training request, if any, joins the queue in cycle 3, in time for the read slot of that cycle. The sampler takes one sampled lookup in any three consecutive cycles. A sampled lookup in cycle 1 or 2 after an accepted one is skipped and counted in ``SKIPPED``. Two sampled lookups to the same set three or more cycles apart see each other's update.

Each event has a read slot in its cycle 1, when the three table addresses are chosen. The training queue holds four requests. The slot goes to the oldest request when the queue is full, or when it is not empty and the event is not a lookup or fill (an eviction, an ignored type or no event). Otherwise the lookup or fill takes it. A lookup or fill whose slot a full queue took is answered not dead at the normal latency and counted in ``FORCED``. Every request that takes a slot is counted in ``TRAINED``.

An update of a counter is seen by every lookup, fill or request whose slot comes later than the update's own slot, in the next cycle included, and that has the same index in that table. The three tables are taken separately: a later slot sees the update in each table whose index it shares, whatever its indices in the other two. Lookups never change a counter.

Initialization and BIST hold
----------------------------

After ``rst_n`` the three tables and both sampler macros are swept to zero, which takes at most 140 cycles. ``STATUS.INIT_DONE`` rises when it ends. During the sweep every answer is not dead and nothing is sampled.

A BIST run is started from the TAP. The request waits until the demote buffer is empty and any sweep under way has ended, and then starts the chosen engines. While the request waits and the run lasts, ``dl_ready`` is low, nothing is sampled, the training queue is emptied and no request takes a slot, and every answer is not dead. The run leaves each tested macro at zero. When its MASK includes any of engines 0 to 4, the three tables and both sampler macros are then swept to zero as after ``rst_n``, so the predictor restarts from its initialized state even when only some of them were tested. While the request waits and the run lasts, ``STATUS.INIT_DONE`` changes only when a sweep under way ends. It is 0 from the end of the run until the sweep ends, at most 140 cycles later, and every answer stays not dead and nothing is sampled until then. ``dl_ready`` may rise at the end of the run.

When the request finds the demote buffer empty and no sweep under way, the hold has a fixed length. ``dl_ready`` is then low for 1,290 cycles in a run whose MASK includes a table engine (0 to 2), and for 650 cycles in any other run. A request that waits for the buffer or a sweep holds it low for longer.

Demote buffer
-------------

A line is accepted in a cycle in which ``dl_valid`` and ``dl_ready`` are both 1. ``dl_valid`` may fall without acceptance while ``dl_ready`` is low. The line belongs to the L2 until it is accepted, so the L2 must check its own fills and stores against a line it holds on ``dl_*`` and either withdraw the line or present it again with new data. From acceptance, the block stages the line and gives exactly one report for it on ``dl_done_*``, and the reports come in acceptance order.

An accepted line is in the port register in cycle 0 and becomes an entry at edge 1. The entry holds the line's partial tag (``addr[15:0]``) and three flags: valid, committed and cancelled.

The head entry commits in a cycle in which it is valid and not cancelled, a mesh credit is free, and the port register holds no line. A commit in cycle *c* takes a credit, and the flit and the sent report appear together in cycle *c+2*. A cancelled head leaves in cycle *c* without a credit or the data port, and its cancelled report appears in cycle *c+2* too. The head moves on in every cycle in which it commits or leaves cancelled, so reports can come in consecutive cycles. An entry stays valid for matching through the cycle after its report, and is free from the cycle after that.

``dl_ready`` is registered. With *V* valid entries (one that still matches after its report included) and *P* lines in the port register in cycle *t*, and *A* lines accepted in cycle *t*, ``dl_ready`` is 1 in cycle *t+1* when *V + P + A + 1* <= DEPTH. A burst of lines therefore fills the buffer to DEPTH without loss.

Address match
-------------

A check (``chk_*_valid``) in cycle 0 compares its address with the partial tag of every valid entry and with the line in the port register. The answer appears in cycle 1: ``hit`` when a matching line is not committed, ``sent`` when a matching entry is committed. Both are 1 when lines of both kinds match, and both are 0 without a match or without a check. An entry that commits in cycle 0 counts as committed.

A fill or store match cancels each matching entry that is not committed, at edge 1. A fill or store match on the line in the port register creates its entry already cancelled. A snoop changes nothing.

The outcome of a check in cycle *k* on line A, where A was accepted into the port register in cycle *a*, commits in cycle *c* and reports in cycle *r*:

========================= ============================================ ===================
Check cycle *k*           Answer                                       Fill or store
========================= ============================================ ===================
*k* < *a*                 no match                                     no effect
*k* = *a*                 hit (port register)                          A is created cancelled
*a* < *k* < *c*           hit                                          A is cancelled
*c* <= *k* <= *r+1*        sent                                         no effect
*k* >= *r+2*               no match                                     no effect
========================= ============================================ ===================

A line that was cancelled gets ``hit`` through cycle *r+1* of its cancelled report. A fill or store check on the head in the cycle before it would commit cancels it, so the head reports cancelled instead. The L2 sees the sent report in cycle *c+2* at the earliest, and every check that it launches before it captures the report (check cycles up to *r+1*) is answered ``sent``.

Data macro port
---------------

The two data macros are single-port. A line in the port register is always written in its cycle 0, and egress reads only in a cycle with no write. At one line in every two cycles both rates hold. A burst of lines delays egress but never a write.

Mesh channel
------------

A credit counter starts at MESH_CREDITS when the reset ends and never exceeds it. Each ``mesh_credit`` pulse returns one credit, and each flit takes one at its commit. A credit pulse in its port register in cycle 0 can be used by a commit in cycle 2. A credit therefore comes back to the counter 16 cycles after its commit when the mesh stop returns it 11 cycles after the flit's ``mesh_valid`` (pin to pin), and eight credits sustain one flit every two cycles up to that 11-cycle return.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until ``reg_req`` falls. The requester must then wait for ``reg_ack`` to fall before its next request. The registers live in the ``clk`` domain, so at the rated clocks the block raises ``reg_ack`` at the fourth ``reg_clk`` edge after the edge that first samples ``reg_req`` high. Unmapped addresses and the bits outside a register's fields read 0 and ignore writes. Counters are 32 bits, wrap, are cleared by ``rst_n`` and ignore writes.

======= ============= ==== ========== ===============================================================
Address Name          Kind Reset      Contents
======= ============= ==== ========== ===============================================================
0x000   ID            RO   0x52444250 block identifier
0x004   CONTROL       RW   0x00000003 bit 0 PREDICT_EN, bit 1 TRAIN_EN
0x008   THRESHOLD     RW   0x00000005 bits 3..0, the dead threshold of the counter sum
0x00C   SAMPLE_SELECT RW   0x00000000 bits 3..0, compared with line address bits 3..0
0x010   STATUS        RO   0x00000004 bit 0 INIT_DONE, bit 1 BIST_ACTIVE, bit 2 RING_EMPTY (no valid entry
                                      and no line in the port register), bits 14..8 RING_COUNT (valid
                                      entries, one still matching after its report included)
0x014   CREDITS       RO   8          bits 3..0, the mesh credit counter, which takes a returned credit
                                      in cycle 1 of its pulse, one cycle before a commit can use it
0x020   LOOKUPS       RO   0          lookups and fills answered
0x024   DEAD          RO   0          answers dead
0x028   TRAINED       RO   0          training requests that took a read slot
0x02C   FORCED        RO   0          lookups and fills whose slot a full queue took
0x030   SKIPPED       RO   0          sampled lookups skipped while the sampler was busy (a lookup that
                                      the sweep or a BIST hold keeps from the sampler is not counted)
0x034   SENT          RO   0          lines sent on the mesh
0x038   CANCELLED     RO   0          lines reported cancelled
======= ============= ==== ========== ===============================================================

A write takes effect in the ``clk`` domain, at edge *w*, before ``reg_ack`` rises. A changed SAMPLE_SELECT or ``CONTROL.TRAIN_EN`` applies exactly to every event whose cycle 0 begins at edge *w* or later, because the sampled-set test is made in cycle 0. A request that was sampled or queued before edge *w* still trains after TRAIN_EN falls. A changed THRESHOLD or ``CONTROL.PREDICT_EN`` applies to every event whose cycle 0 begins at edge *w* - 3 or later, since the vote is made in cycle 3. The bench sees edge *w* only through the register port's synchronizers, so it takes the order with events in the few cycles around it as free.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0101. Test-Logic-Reset selects IDCODE. Data registers shift LSB first, on the rising edge of ``tck``, and ``tdo`` gives bit 0 of the selected register from the falling edge. Outside Shift-IR and Shift-DR ``tdo`` is 0 from the first falling edge of ``tck``, so it is unknown after power-up until ``tck`` runs.

=========== ====== ====== ===============================================================================
Instruction Code   Length Data register
=========== ====== ====== ===============================================================================
IDCODE      0001   32     ``{VERSION, PART_NUMBER, MANUFACTURER, 1'b1}``, 0x1DB01001 by default
BIST_CTRL   1000   9      bits 7..0 MASK (one bit per engine), bit 8 START; captures MASK and 0
BIST_STATUS 1001   73     bit 0 ACTIVE, bits 8..1 DONE, bits 16..9 PASS, bits 72..17 FAIL_ADDR (7 bits
                          for each engine, engine *k* at 17+7*k*); read only
BYPASS      1111   1      captures 0
others             1      as BYPASS
=========== ====== ====== ===============================================================================

An Update-DR of BIST_CTRL with START = 1 and a nonzero MASK requests a run of the masked engines. MASK stays as written until the next update or ``trst_n``. A request stays pending until its run starts, and ``trst_n`` withdraws a pending request (the block then leaves its BIST hold within 40 ``clk`` cycles of ``trst_n`` falling). An update while a request is pending or being handed over (until four to six ``tck`` cycles after its run starts) is ignored, MASK included. A later update while the run is active writes MASK, and its START is ignored. A TMS reset leaves MASK and a pending request alone. ACTIVE is 1 from the request until the last engine ends. DONE, PASS and FAIL_ADDR of an engine are cleared when its run starts, and hold from its end until the next start. No reset changes them, so a finished run can still be read after ``rst_n``, ``reg_rst_n``, ``trst_n`` or a TMS reset. Before the first run after power-up they hold no defined value, and a tester reads them only after a run. FAIL_ADDR is the first address at which a read differed, and PASS is 1 when none did. Read BIST_STATUS only after ACTIVE has been seen at 0, since the other fields may change while it is 1.

============ ================= ========================
Engine       Macro             Function
============ ================= ========================
0, 1, 2      128x64 1R1W       predictor table 0, 1, 2
3, 4         64x256            sampler ways 0-7, 8-15
5, 6         64x256            demote data 255..0, 511..256
7            64x64 1R1W        demote header
============ ================= ========================

Each engine runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with solid data. The 1R1W engines then write ones under a mask of the even bits, read back the pattern and write zero, and repeat this with a mask of the odd bits, so that every write-mask pin is tested at both values. Every tested macro ends at zero.

Resets
------

Each clock domain has its own reset, and each acts only while its clock runs. ``clk`` and ``reg_clk`` must both run while either of their resets is asserted, because the register handshake clears through both sides. The logic behind ``rst_n`` and ``reg_rst_n`` resets synchronously after a two-flop synchronizer. ``trst_n`` clears the TAP asynchronously and needs no clock.

============= ========================== ===============================================================================
Reset         Minimum length             Effect
============= ========================== ===============================================================================
``rst_n``     8 ``clk`` cycles           clears the prediction pipeline, sampler, training queue, demote buffer, credits,
                                         registers and counters, and restarts the initial sweep. ``dl_ready``,
                                         ``mesh_valid``, ``ev_pred_valid``, every check answer and every report are 0
                                         from cycle 3 after ``rst_n`` falls until the reset ends. ``dl_done_addr``
                                         and ``mesh_flit`` may load once at edge 3, then keep that value
``reg_rst_n`` 4 ``reg_clk`` cycles       clears the register port handshake. ``reg_ack`` is 0 from cycle 3 after
                                         ``reg_rst_n`` falls until the reset ends
``trst_n``    10 ns, ``tck`` may stop    puts the TAP in Test-Logic-Reset with IDCODE selected, and clears MASK and a
                                         pending BIST request
============= ========================== ===============================================================================

If ``rst_n`` rises in cycle *j*, the reset ends at edge *j+3*: inputs on the pins in cycle *j+2* are the first accepted, and those before are ignored. ``dl_ready`` is 0 through cycle *j+2*. The same holds for ``reg_rst_n`` and ``reg_clk``.

``rst_n`` also resets the L2's record of unreported lines and the mesh stop's channel. Staged lines are dropped without a report, credit pulses during the reset are ignored, and the counter restarts at MESH_CREDITS. A BIST request that arrives during ``rst_n`` or still waits to start is dropped. A run in progress ends. DONE and PASS of its engines that had not yet ended stay 0, and their FAIL_ADDR means nothing. The results of a finished run, and of each engine that had ended before the reset, are kept.

A register transfer meets a reset of one side only:

=================================== ================================================================================
Case                                Outcome
=================================== ================================================================================
``rst_n`` during a transfer         the transfer completes, after ``rst_n`` ends if it was not yet
                                    acknowledged. The access is done before the reset acts, after it
                                    ends, or both. A write done before is cleared by the reset, and a
                                    read returns the value from before or after it
``reg_rst_n`` during a transfer     ``reg_ack`` is 0; a write may or may not land, and no other access is done
access right after ``reg_rst_n``    the port waits until the ``clk`` side has finished the cut transfer, then
                                    serves the new request
=================================== ================================================================================

Views
-----

The block is handed off as views of its final layout, listed in *Ragwort-DBP integration notes*, section Hand-off views. Release 1.5 changes only metal and vias of release 1.4's layout, so its views hold the same files, written again from its layout, with the same abstract, pin order and chain order file and with its own patterns and spare-cell list. The views of release 1.4 hold every file of release 1.3's views. The layout, the netlist, the parasitics, the timing models, the constraints of each mode and the TAP reports are written again from the release 1.4 layout. The abstract and the pin order stay as in release 1.3, because the ECO keeps the ports, pins, outline and power grid. The chain order file (``ragwort_dbp.scan_chains.tsv``) and the production patterns (``ragwort_dbp.stil``) are those of the release 1.4 chains, and are described in *Ragwort-DBP test and debug*.

Release 1.4 also adds the spare-cell list ``ragwort_dbp.spare_cells.tsv``. The spares have no function and are not in the RTL, so no port or register shows them. The file is tab-separated, with one header line and one row for each spare cell that is left, 696 in release 1.4 and 623 in release 1.5:

============ ==========================================================================
Column       Contents
============ ==========================================================================
``instance`` instance name in the final netlist, with the prefix ``spare_``
``cell``     kit cell of the instance (``NAND2x1_ASAP7_75t_R``)
``x``        placed location of the cell's lower-left corner from the block origin, in um
``y``        the same in y
============ ==========================================================================
