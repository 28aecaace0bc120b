Sign-off record 1: first whole run
==================================

We ran the whole sign-off on a snapshot of the first routed layout (run 4 of the table) to see every class of violation at once. It took 7.5 minutes and failed in nine checks:

- ``bench``, ``gatesim``, ``coverage`` and ``mutants``: the BIST run failed (see below).
- ``structure``: 51 unread inputs (``ev_addr[45:25]``, ``reg_addr[1:0]``, ``reg_wdata[31:4]``).
- ``slack``: hold in shift mode, -45.5 ps from ``u_regs.u_port.transfer_req`` to the first stage of its synchronizer in the clk domain, 8 to 13 endpoints.
- ``electrical``: slew on the scan enable tree, 365 ps against 320 ps.
- ``ir``: 10.03% on VDD and 7.03% on VSS, at the header macro, against 2.4%.
- ``record``: no recorded figures yet.

Lines from the report::

    FAIL  slack        96 of 99 items passed, 152 s
            fail hold/shift/SS: -0.045542 ns (at least 0), u_regs.u_port.transfer_req$_DFFE_PP_/QN to u_regs.u_sync_req.meta$_DFF_P_/D
    FAIL  ir           0 of 2 items passed, 401 s
            fail drop/VDD: 10.029 % (at most 2.4), 63.2 mV at u_sram_hdr.u_macro (114.134, 114.96)

Causes and fixes:

- The BIST case that pulses ``trst_n`` while a request waits for the ring never had a waiting request, because its stimulus let the ring drain before the start. With enough lines held by withheld credits the case then failed on the RTL: the clk side acknowledged the request at once, so ``trst_n`` could not withdraw it. The acknowledge now waits for the run to start (design review R26).
- The unread inputs are listed, each with its reason, in the sign-off configuration.
- In shift mode all three clocks are one tester clock, so the reg_clk and tck trees now start with a delay that brings their arrival to that of clk. This removed the hold misses on the crossings.
- The scan enable and ``test_mode`` nets got buffer trees of their own, kept through repair.
- The bump origin was moved to (12.5, 20.0) um so that every pad covers straps of its own rail, and the M8 and M9 straps went to 2.0 um at a 6.0 um pitch, with M5 at 2.7 um and M6 and M7 at 5.4 um.

============= ============== =============
Figure        Run 4          Run 5
============= ============== =============
IR VDD        10.03%         2.05%
Shift hold    -45.5 ps       +7.4 ps
Scan_en slew  365 ps         within limit
============= ============== =============
