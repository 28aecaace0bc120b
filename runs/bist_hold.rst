BIST hold length
================

The BIST controller makes a request wait four cycles after the holds rise before it looks at the demote buffer, so that the predictor and the sampler can finish the macro accesses already in their pipelines. Inverting that wait (``else if (!wait_count[2])`` in ``rtl/dbp_mbist.sv`` made ``else if (!(!wait_count[2]))``) passed the bench. With the wait inverted the count never moves, and the engines start as soon as the buffer is empty and the initial sweep has ended, four cycles early.

What the ports show
-------------------

As read from the RTL, the held units cannot show the early start at the ports. Every answer is forced not dead by the hold at the vote, whatever the tables return, the engines take the macro muxes ahead of the units, and every run that tests a predictor or sampler macro is followed by the zero sweep, which removes any update that the engines cut off. The demote buffer is covered by the empty test alone, because an entry is counted until after its flit and its report have left the macros. What the ports do show is the length of the hold. ``dl_ready`` falls one cycle after the hold rises and rises two cycles after the last engine ends, so a run that starts four cycles early ends four cycles early.

The bench allowed the hold to end at any time after 500 cycles, because *Ragwort-DBP interface* did not give its length. The interface now gives it for a request that finds the buffer empty and no sweep under way (section Initialization and BIST hold), and the bist test measures it on runs of engine 0, engine 5 and engine 7 alone, counting at the falling edges of ``clk``. ``make bench-hold-bad`` builds the bench with the inverted wait and passes only when the bist test fails on the first of these runs.

Results
-------

Runs of ``+test=bist`` at seed 1, built with Verilator as the ``bench`` target builds it:

=================================== ============ ============ ============ =====================================
Bench and RTL                       MASK 0x01    MASK 0x20    MASK 0x80    Outcome
=================================== ============ ============ ============ =====================================
earlier bench, inverted wait        not measured not measured not measured BENCH PASS (tap, resets, faults too)
new bench, release 1.0 RTL          1,290        650          650          BENCH PASS
new bench, release 1.5 sources      1,290        650          650          BENCH PASS
new bench, inverted wait            1,286        646          646          BENCH FAIL
=================================== ============ ============ ============ =====================================

The gate-level runs of ``gatesim/final`` in the whole sign-off run of ``make signoff`` on a clean checkout of commit fb99981 (runs table row 57) give the same lengths on the release 1.5 final netlist, with the initial values drawn at seeds 1 to 3 and with every initial value at 1, and pass::

  REPORT bist hold MASK 0x01: dl_ready low for 1290 cycles, expected 1290
  REPORT bist hold MASK 0x20: dl_ready low for 650 cycles, expected 650
  REPORT bist hold MASK 0x80: dl_ready low for 650 cycles, expected 650

The failing line of ``make bench-hold-bad``::

  BENCH FAIL bist at 26778000: dl_ready low for 1286 cycles in a run of MASK 01 on an empty buffer, expected 1290
  bench-hold-bad: PASS (the test caught the short hold)

Not checked
-----------

The hold length of a request that waits for the buffer or for a sweep is not measured, since the interface gives no figure for it. When the buffer empties or the sweep ends at least four cycles after the hold rises, the inverted wait changes nothing there, since the count has reached four by then and the run starts at the same edge either way.
