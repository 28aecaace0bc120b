Learning time of a streaming PC
===============================

Design review R29 says that, with the per-table indices, one PC that streams through fresh lines is answered not dead for a long time at the reset THRESHOLD of 8, and a sketch of sampler and tables gave about 11 MB. This run measures it on the RTL.

What was run
------------

``make learning`` builds ``tb/learning_tb.sv`` with the RTL, the SRAM models and the clock-gate model in Verilator, and runs it at THRESHOLD 8, 6, 4 and 3 for 16 MB of lines each (64-byte lines, 16,384 to the MB). The bench is written from *Ragwort-DBP interface*: after reset and ``STATUS.INIT_DONE`` it writes THRESHOLD, and then one PC (``0x7f3a91c4``) looks up consecutive line addresses from ``0x1234000``, a lookup every other cycle, each line once. ``SAMPLE_SELECT`` stays 0, so one line in 16 is sampled. At the end it reads ``LOOKUPS``, ``DEAD``, ``FORCED``, ``SKIPPED`` and ``TRAINED`` and fails unless the first two equal its own counts and the next two are 0. ``make learning-bad`` writes a THRESHOLD of 16, which the four-bit field reads back as 0, and passes only when the run fails on it; it did (``LEARNING FAIL: THRESHOLD reads 00000000``).

Two further runs at THRESHOLD 8 started at other addresses, by hand: ``build/learning/obj/learning +verilator+seed+1 +threshold=8 +mb=24 +base=0`` and ``+base=2a5c3f1``.

Results
-------

From ``build/learning/learning.txt``, on the RTL of the release, commit 0c0d630, which has not changed since:

========== ======================= ============================== ================
THRESHOLD  First dead answer       Share dead by MB of lines      Dead in 16 MB
========== ======================= ============================== ================
8          line 180,224 (11.0 MB)  0% up to MB 11, 100% from 12   81,920 (31%)
6          line 114,688 (7.0 MB)   0% up to MB 7, 100% from 8     147,456 (56%)
4          line 57,344 (3.5 MB)    50% in MB 4, 100% from 5       204,800 (78%)
3          line 16,418 (1.0 MB)    99.8% in MB 2, 100% from 3     245,726 (94%)
========== ======================= ============================== ================

Each run trained 15,360 requests (one for each sampled line after the first 1,024, which fill the sampler's ways), forced no answer and skipped no sampled lookup. The runs from other addresses at THRESHOLD 8 gave the first dead answer at line 196,608 (12.0 MB, from address 0) and at line 162,831 (9.9 MB, from ``0x2a5c3f1``, 90% dead from MB 13).

Reading
-------

A sampled line trains dead when it leaves its sampler set, 16 sampled lines of that set later, which is 1 MB of the stream. Table 0 then reaches 3 after three such lines, and THRESHOLD 3 answers dead from 1 MB on. Tables 1 and 2 are trained at a line's own indices, and a sequential stream comes back to the same index of table 1 or 2 only when the address fold repeats, about once in every 4,096 values of ``addr[24:4]`` (4 MB). Each pass adds about one to the counter of both tables, so THRESHOLD 4 (1 from tables 1 and 2) waits for one pass, 6 (3 from them) for two and 8 (5 from them) for three: 10 to 12 MB here, the 1 MB in the sampler included. The switch is sharp because consecutive lines fill the fold's values in order.

This confirms the figure of R29 on the RTL. It is a consequence of the architecture that R25 asked for, not a fault, and it stays open as a known behaviour: software that runs streaming code can lower THRESHOLD, and at 4 a stream is answered dead from 3.5 to 4 MB.

Not run: streams that are not sequential, several PCs at once, and the effect on lines that are reused.
