Sign-off records 2 and 3: the frozen RTL
========================================

This whole run (``signoff run signoff/ragwort_dbp.toml --record``) is on the layout built from commit 4b71eef, with the BIST fix of design review R26 and the grid, tree and test-net changes of record 1. It took seven minutes and gave SIGNOFF FAIL with 26 checks passed and two failed::

    FAIL  slack        94 of 99 items passed, 143 s
            fail hold/func/FF: -7.3e-05 ns (at least 0), dl_data[144] to u_demote.g_port[2].word[16]$_DFF_P_/D; 1 of 11665 endpoints miss
    FAIL  crossings    16 of 17 items passed, 144 s
            fail synchroniser/u_regs.u_port.transfer_req*: ... stage 1 of 2 (u_regs.u_port.u_sync_ack.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_59, u_regs.u_port.u_sync_ack.q
    SIGNOFF FAIL ragwort_dbp (not signed off): 26 passed; failed: crossings, slack

- The hold miss is one input bit of the line port register at the fast corner, by 0.073 ps. The flow's hold repair stops at zero slack with no margin there. The scripted ECO stage closes it in the flow's own timing (hold +13 ps at FF) but its database is not yet the one that the sign-off configuration names.
- The crossing failure is a scan-stitch fault: chain 7 changes from the reg_clk domain to the next domain right after the first stage of the acknowledge synchronizer, so the lockup latch hangs on that stage. The stitch script avoids ending a chain on a first stage but not a domain change there. The fix is to move the domain change one flop on.

Both stood in ``signoff/pending`` until record 3. The other figures of this run are in the README and in ``runs/signoff.csv``.

=================== ============ ============
Figure              Record 1     Record 2
=================== ============ ============
Hold, worst         -45.5 ps     -0.073 ps
IR drop, VDD        10.03%       2.05%
clk insertion       193 ps       211 ps
clk skew            35 ps        36 ps
Power               71.5 mW      71.3 mW
Failed checks       9            2
=================== ============ ============

Not run here: the IR drop with all eight BIST engines running (the plan asks for it; the sign-off configuration has no BIST workload yet), and the hand-off views.

Record 3: the fixes
-------------------

- The stitch script now also keeps a synchronizer first stage away from a change of domain, by swapping it with an earlier flop of its domain. The log shows the one swap: ``chain 7 changes domain after u_regs.u_port.transfer_wdata[1] in place of u_regs.u_port.u_sync_ack.meta``.
- The hold repair margin went from 10 to 15 ps.

The whole run on the layout built from commit cb12a45 then gave::

    SIGNOFF PASS ragwort_dbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with hold at +0.7 ps at the fast corner and +10.2 ps at the slow one, clk insertion 205 ps and skew 39 ps, and IR drop 2.05%. The project's own checks passed on the same layout (``make checks``): no unknown control output after any reset, the flush of 5,144 bits through all 16 chains, clk insertion 254 ps and skew 72 ps with the macro clock pins, clock-tree slew within the kit's limit, and SLVT at 0.7%. The figures are recorded in ``runs/signoff.csv``.
