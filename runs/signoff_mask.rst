Sign-off record 5: the BIST write-mask fix
==========================================

The write-mask element of the 1R1W BIST engines wrote ones under a mask of the even bits only, so a mask pin stuck at 1 on an even bit passed BIST (design review R28). We first gave the register file models a stuck write-mask pin and added one run of the four register file engines for each case to ``+test=faults``. On the frozen RTL the case of tbl0's pin 38 stuck at 1 passed BIST and the run failed::

    BENCH FAIL faults at 332221000: tdo 1, expected 0 in TAP state SH_DR

The engine now repeats the write and read-back pair with the odd bits (commit 339a092). The three table engines run 256 cycles longer and the header engine 128 longer, so the shortest engine now takes 640 cycles. This is the only RTL change after freeze.

The floorplan had derived the core from 52% of the netlist's area, and the 247 new cells widened the die by two sites. The core is now held at the frozen 111.726 x 179.280 um (commit 736bc71), where the new netlist starts at 51.9%.

The placer had also chosen the west and south pins from the netlist, and the new netlist moved 625 of those 908 pins, so the order handed to the neighbours no longer held. The floorplan now places them from the committed order files in ``views/`` (commit 65d13a5), and ``check-pins`` compares the order of the final layout with those files. Its bad case, two west pins swapped, fails as it should::

    check-pins: FAIL (the west edge of build/checks/pins_bad differs from views)
    check-pins-bad: PASS (the check caught the swapped pins)

With the pins fixed, timing-driven global placement took the input buffer of ``trst_n`` out again, and a whole run failed one item::

    FAIL  electrical   30 of 31 items passed, 183 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The port buffers are now held from repair during global placement (commit 82bf7e4).

The whole run on the layout built from commit 82bf7e4 (``signoff run signoff/ragwort_dbp.toml --record``) then gave::

    SIGNOFF PASS ragwort_dbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== ============ ============
Figure              Record 4     Record 5
=================== ============ ============
Synthesized cells   21,910       22,157
Placed cells        27,954       27,559
Cell area           3,943.6 um2  3,916.5 um2
Utilization         56.5%        56.4%
Hold, FF            +17.8 ps     +17.3 ps
Hold, SS            +35.2 ps     +37.6 ps
clk insertion       205 ps       205 ps
clk skew            39 ps        45 ps
Power, workload     71.4 mW      71.4 mW
IR drop, workload   2.05%        2.05%
Mutants             28/30, 19/20 28/30, 19/20
=================== ============ ============

The ECO stage added 1,425 delay cells, against 1,489 in record 4. Coverage stayed at 100% of lines and branches, and the same three mutants survive, for the reasons in record 4.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit eb17e37 took 19 minutes and passed every step, with the figures of the run above::

    SIGNOFF PASS ragwort_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  power        5 of 5 items passed, 224 s
            note: activity is counted from 7096 to 7596 ns of the run's 184124
    PASS  ir           2 of 2 items passed, 374 s
    SIGNOFF PARTIAL ragwort_dbp_bist (not signed off): 2 passed; ...
    check-xprop layout_final: PASS (1561 samples, no control output unknown after any reset)
    check-scan: PASS (16 chains of 312 to 313 flops, 312 to 313 shift cycles; flushed 5140 bits through 16 chains in 634 cycles)
    check-clocks: PASS (worst clk insertion 237.8 ps at func/SS, clk skew 59.2 ps at func/SS; caps 350 and 80 ps)
    check-clock-slew: PASS (176970 pin edges against the kit's max_transition; worst 123.3 ps of 227.0 at u_sram_tbl1.u_macro/rclk, func/SS)
    check-vt: PASS (SLVT 2.2% of 27559 cells, cap 25%; utilization 56.4%)
    check-pins: PASS (every pin of the layout stands where views puts it)

With every engine now running through the BIST power window, the BIST workload draws 68.1 mW (62.4 mW in the macros) and the static drop is 2.04% (12.8 mV), against 68.0 mW and 2.03% in record 4.

The TAP figures from ``make views`` of the same run, from the ``tck`` pin with 5% OCV and no uncertainty:

=================== ========= =========
Figure              SS        FF
=================== ========= =========
clock-to-``tdo``    387 ps    204 ps
(earliest)          327 ps    175 ps
``tdi`` setup       127 ps    51 ps
``tdi`` hold        135 ps    75 ps
``tms`` setup       253 ps    111 ps
``tms`` hold        92 ps     61 ps
=================== ========= =========

The SS model's arc from ``tck`` to ``tdo`` gives 344 to 374 ps over the three smallest loads of its table, without the derate, which agrees with the 387 ps above. The views were not read into a parent design.

The four-state, clock, slew and Vt checks were not given new bad cases in this record, and their bad cases from earlier runs still fail as they should (``make checks-bad``).
