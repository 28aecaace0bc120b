Learning time of a streaming PC
===============================

Design review R29 says that, with the per-table indices, one PC that streams through fresh lines is answered not dead for a long time at the reset THRESHOLD of 8, and a sketch of sampler and tables gave about 11 MB. This run measures it on the RTL.

What was run
------------

``make learning`` builds ``tb/learning_tb.sv`` with the RTL, the SRAM models and the clock-gate model in Verilator, and runs it at THRESHOLD 8, 6, 4 and 3 for 48 MB of lines each (64-byte lines, 16,384 to the MB), once with consecutive lines and once with scattered ones. The bench is written from *Ragwort-DBP interface*: after reset and ``STATUS.INIT_DONE`` it writes THRESHOLD, and then one PC (``0x7f3a91c4``) looks up a fresh line every other cycle, each line once, from line address ``0x1234000``. Consecutive lines count up from there. Scattered lines add the line number times an odd constant, modulo 2^30, which visits every line once in a scattered order. ``SAMPLE_SELECT`` stays 0, so one line in 16 is sampled. At the end the bench reads ``LOOKUPS``, ``DEAD``, ``FORCED``, ``SKIPPED`` and ``TRAINED`` and fails unless the first two equal its own counts and the next two are 0. ``make learning-bad`` writes a THRESHOLD of 16, which the four-bit field reads back as 0, and passes only when the run fails on it. It did (``LEARNING FAIL: THRESHOLD reads 00000000``).

Two further runs of consecutive lines at THRESHOLD 8 started at other addresses, by hand: ``build/learning/obj/learning +verilator+seed+1 +threshold=8 +mb=24 +base=0`` and ``+base=2a5c3f1``.

Results
-------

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
-------

A sampled line trains dead when it leaves its sampler set, 16 sampled lines of that set later, which is 1 MB of the stream. Table 0 then reaches 3 after three such lines, and THRESHOLD 3 answers dead from 1 MB on in both orders. Tables 1 and 2 are trained at a line's own indices. A consecutive stream comes back to the same index of table 1 or 2 only when the address fold repeats, about once in every 4,096 values of ``addr[24:4]`` (4 MB). Each pass adds about one to the counter of both tables, so THRESHOLD 4 (1 from tables 1 and 2) waits for one pass, 6 (3 from them) for two and 8 (5 from them) for three: 10 to 12 MB here, the 1 MB in the sampler included. The switch is sharp because consecutive lines fill the fold's values in order. Scattered lines hit the indices at random, so the first ones reach the threshold early and the last ones late.

This confirms the figure of R29 on the RTL. It is a consequence of the architecture that R25 asked for, not a fault, and it stays open as a known behaviour. Software that runs streaming code can lower THRESHOLD, and at 4 a stream is half answered dead within 3 to 4 MB.

Not run: several PCs at once, and the effect of a lower THRESHOLD on lines that are reused.
