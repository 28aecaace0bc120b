Learning time of a streaming PC
===============================

Design review R29 says that, with the per-table indices of release 1.0, one PC that streams through fresh lines is answered not dead for a long time at the reset THRESHOLD of 8, and a sketch of sampler and tables gave about 11 MB. The first part of this record measures it on the release 1.0 RTL. The second measures the four prediction targets of *Ragwort-DBP plan* (section Prediction targets) on release 1.0 and on release 1.1, whose tables 1 and 2 fold region bits only.

Release 1.0, one PC alone
-------------------------

What was run
~~~~~~~~~~~~

``make learning`` builds ``tb/learning_tb.sv`` with the RTL, the SRAM models and the clock-gate model in Verilator, and runs it at THRESHOLD 8, 6, 4 and 3 for 48 MB of lines each (64-byte lines, 16,384 to the MB), once with consecutive lines and once with scattered ones. The bench is written from *Ragwort-DBP interface*: after reset and ``STATUS.INIT_DONE`` it writes THRESHOLD, and then one PC (``0x7f3a91c4``) looks up a fresh line every other cycle, each line once, from line address ``0x1234000``. Consecutive lines count up from there. Scattered lines add the line number times an odd constant, modulo 2^30, which visits every line once in a scattered order. ``SAMPLE_SELECT`` stays 0, so one line in 16 is sampled. At the end the bench reads ``LOOKUPS``, ``DEAD``, ``FORCED``, ``SKIPPED`` and ``TRAINED`` and fails unless the first two equal its own counts and the next two are 0. ``make learning-bad`` writes a THRESHOLD of 16, which the four-bit field reads back as 0, and passes only when the run fails on it. It did (``LEARNING FAIL: THRESHOLD reads 00000000``).

Two further runs of consecutive lines at THRESHOLD 8 started at other addresses, by hand, with ``+mb=24 +base=0`` and ``+base=2a5c3f1``. That bench was replaced by the one of the second part, at commit 4f4881e.

Results
~~~~~~~

From ``build/learning/learning.txt``, on the RTL of the release, commit 0c0d630, which has not changed since. The MB columns give the first MB of lines with at least half and at least 90% of the answers dead.

========== ============ ============================ ==== ==== =============
THRESHOLD  Lines        First dead answer            50%  90%  Dead in 48 MB
========== ============ ============================ ==== ==== =============
8          consecutive  line 180,224 (11.0 MB)       12   12   77%
6          consecutive  line 114,688 (7.0 MB)        8    8    85%
4          consecutive  line 57,344 (3.5 MB)         4    5    93%
3          consecutive  line 16,418 (1.0 MB)         2    2    98%
8          scattered    line 30,478 (1.9 MB)         12   35   68%
6          scattered    line 19,309 (1.2 MB)         7    13   85%
4          scattered    line 16,611 (1.0 MB)         3    7    94%
3          scattered    line 16,418 (1.0 MB)         2    2    98%
========== ============ ============================ ==== ==== =============

Each run trained 48,128 requests (one for each sampled line after the first 1,024, which fill the sampler's ways), forced no answer and skipped no sampled lookup. With consecutive lines the share dead goes from 0 to 100% within one MB. With scattered lines at THRESHOLD 8 it rises slowly (0.7% in MB 4, 20% in MB 8, 51% in MB 12, 81% in MB 20, 90.5% in MB 35) and was 92.6% in MB 48. The runs from other addresses at THRESHOLD 8 gave the first dead answer at line 196,608 (12.0 MB, from address 0) and at line 162,831 (9.9 MB, from ``0x2a5c3f1``, 90% dead from MB 13).

Reading
~~~~~~~

A sampled line trains dead when it leaves its sampler set, 16 sampled lines of that set later, which is 1 MB of the stream. Table 0 then reaches 3 after three such lines, and THRESHOLD 3 answers dead from 1 MB on in both orders. Tables 1 and 2 are trained at a line's own indices. A consecutive stream comes back to the same index of table 1 or 2 only when the address fold repeats, about once in every 4,096 values of ``addr[24:4]`` (4 MB). Each pass adds about one to the counter of both tables, so THRESHOLD 4 (1 from tables 1 and 2) waits for one pass, 6 (3 from them) for two and 8 (5 from them) for three: 10 to 12 MB here, the 1 MB in the sampler included. The switch is sharp because consecutive lines fill the fold's values in order. Scattered lines hit the indices at random, so the first ones reach the threshold early and the last ones late.

This confirmed the figure of R29 on the RTL, and release 1.1 changes the indices for it.

Prediction targets, release 1.0 against release 1.1
---------------------------------------------------

What was run
~~~~~~~~~~~~

``make learning`` builds ``tb/learning_tb.sv`` with the release 1.1 RTL (the copy that ``make eco-source`` patches) and runs six simulations, four at a time. The bench drives the ports only. It sends an event in every cycle, seven lookups and then an eviction of an unrelated line, keeps sampled lookups at least three cycles apart, checks its start addresses against the region boundaries, and fails unless ``LOOKUPS`` and ``DEAD`` equal its own counts and ``FORCED`` and ``SKIPPED`` read 0. Target 1 starts 1 MB below a boundary of table 1 (1,055 MB), 1 MB below one of table 2 (559 MB) and 19 MB below one (1,165 MB). Each target 3 run streams target 1's 48 MB first, so it gives both targets' figures. Target 2 scatters over the 1 GB block at 4 GB with ``addr[3:0]`` still counting, and target 4 streams from 1,165 MB with the working set at 640 MB. ``make learning-release10`` runs the same on the release 1.0 RTL with THRESHOLD written to 5, so that only the indices differ, and passes only when target 1 misses. ``make learning-thresholds`` repeats the release 1.1 runs at THRESHOLD 3, 4, 6 and 8. ``make learning-bad`` must fail on a THRESHOLD of 16 and on target 4 with the two PCs' sampled lookups in adjacent cycles (R38), and did (``LEARNING ERROR: THRESHOLD reads 00000000``, ``LEARNING ERROR: SKIPPED reads 1024``).

Results
~~~~~~~

From ``build/learning/learning.txt`` and ``release10.txt``, with the bench and RTL of commit 4f4881e. Every run ended with ``FORCED`` and ``SKIPPED`` at 0.

=========================== ====================== ================================ ================================
Target                      Bound                  Release 1.0, THRESHOLD 5         Release 1.1, reset THRESHOLD 5
=========================== ====================== ================================ ================================
1, first dead answer        1.5 MB                 5.0, 5.0 and 4.0 MB (miss)       1.0 MB from each start
1, dead from MB 2 to 48     90%                    93.5% from each start            100.0% from each start
2, dead from MB 4 to 48     90%                    97.9%                            100.0%
3, dead in passes 2 to 8    5%                     4.5%                             0.1%
4 together, stream / ws     80% / 10%              75.4% / 0.2% (miss)              96.6% / 0.0%
4 ahead, stream / ws        80% / 10%              97.2% / 0.2%                     100.0% / 0.0%
=========================== ====================== ================================ ================================

The study at other thresholds on release 1.1 (``build/learning/thresholds.txt``):

========== ========================================== =============================================
THRESHOLD  Misses                                     Other figures
========== ========================================== =============================================
3          target 4 ahead, working set 52.7% dead     target 4 together 100.0% / 0.0%
4          none                                       target 4 together 98.4% / 0.0%
6          none                                       target 4 together 96.6%, ahead 98.4%
8          target 1 from 1,055 and 559 MB (first      target 1 from 1,165 MB 1.0 MB, 95.6%
           dead at 2.0 MB), target 4 together (0.0%)
========== ========================================== =============================================

``make learning`` took 31 s on 15 cores, the Verilator build included, and each 48 MB run 3 to 10 s.

Reading
~~~~~~~

With region folds a stream trains the same three counters with every sampled eviction, so all three reach 3 within a few evictions after the sampler's first 1 MB, and the first dead answer comes at 1.0 MB from every start. No boundary of table 1 is one of table 2, so a crossing leaves the other two counters at 3 and the sum at 6, and the stream stays dead across it at THRESHOLD 5.

In target 4 the two PCs train table 0 dead and live in turn, and it stays in the band where it began: 0 to 1 when both start together, 2 to 3 when the stream is ahead. Together, the stream's sum at a crossing is 3 plus table 0, under 5, for about 0.75 MB until its first lines past the boundary train, which is the 96.6%. The working set's own region counters are trained live, so its sum is table 0 alone and never reaches 4. At THRESHOLD 3 table 0 alone answers the working set dead when the stream is ahead, and at 8 the stream's sum never reaches 8 while table 0 is low, which are R37 and R36.

Release 1.0 misses target 1 because tables 1 and 2 learn per line (4 to 5 MB here at THRESHOLD 5), and target 4 together because the stream's per-line counters stay low. Its target 3 figure lies close to the bound, and we did not trace which counters give it.

Not run: more than two PCs, working sets larger than the sampler holds, and signatures that differ but share a counter in table 1 or 2.
