Ragwort-DBP last base-layer ECO of release 1.4, first layout
============================================================

The stage (``flow/eco_last.tcl``, ``make eco3-layout``) starts from the routed release 1.3 database. It places the 58 spare clusters first, then the observation points of the third patch, whose nets ``flow/eco_observe.py`` finds in the routed netlist, restitches the chains, repairs and routes only the changed nets, and puts the fill back. This record is of its first whole sign-off run (row 47 of the runs table), on 4 threads.

Cells and timing
----------------

=================================== =========
Cells added                         Count
=================================== =========
observation points                  1,502 (100 SDFHx1, 1,373 XOR2, 29 INV)
scan-enable tree                    9
repair buffers and inverters        166
hold cells                          64
spare cells                         696 (580 gates, 116 tie cells)
all, against the goal of 3,000      2,437
moved, resized, removed             0
=================================== =========

- Setup passes in every mode and corner with no negative slack, and the worst flop path has +22.7 ps at SS. Hold is +9.7 ps at FF (shift) and +9.8 ps in the other modes, against the goal of 5 ps.
- The project's clock check with the macro pins reads 272.6 ps of ``clk`` insertion and 79.6 ps of skew (release 1.3: 73.3 ps), 0.4 ps inside the 80 ps limit. The clock slew at TT is 56.5 ps against 60 ps. The new flops join the nearest leaf with room, at most six a leaf, on 33 leaves, and the farthest is 25 um from its leaf.
- The functional read path of the sampler loses 24.5 ps of setup slack (+36.3 to +11.8 ps), because the BIST compare points tap the sampler macros' read data. The BIST read to the comparators goes from +127.9 to +48.4 ps. Hold on both stays above +10 ps.
- The scan check with the spare list passes on 16 chains of 333 to 334 flops, with the 58 spare flops off the chains, and fails on them without the list.

Sign-off
--------

.. code-block:: text

   FAIL  rtl: 9 of 5314 registers' next states differ from the RTL: u_predictor.ev_pred_dead,
         u_predictor.g_table[0].newer_count[0], ... and 4 more; 128 of 1642 macro inputs differ
         from the RTL: u_sram_tbl2.u_macro/wdata_in[0], ...
   ERROR record: runs/signoff.csv has no row for ragwort_dbp_eco3: run once with --record, and commit it
   SIGNOFF FAIL ragwort_dbp_eco3 (not signed off): 28 passed; failed: rtl, record

Every other check passed: lock, frozen (158 exceptions, the 58 spare flops among them, since the frozen clock-tree check counts each as an added sink), placement, LVS, DRC (0 violations), routing, parasitics, electrical, slack, clocks, equiv, structure, crossings, power (72.6 mW), IR drop (2.08%) and the goals. The spares raised nothing in equiv, LVS or structure.

The rtl failure is not understood yet. On the same build, separate runs prove the layout equal to the patched synthesis netlist (equiv) and pass rtl against the release 1.3 RTL, and the release 1.3 layout passes rtl against the patched RTL. The 64 compare parity flops of the BIST engines stay undecided in the rtl check alone, so the failure appears only where the new flops are paired with the RTL. Both failing items stand in ``signoff/pending``.

Two faults were found in the scripts on the way. The first netlist step took the read bit in place of about half the BIST compare bits, where synthesis merges a bit's compare into larger gates, without saying so, so the bound of *Ragwort-DBP pattern bound of release 1.4* observed those compare cells less than the final points do. It now counts a complement tap as an inversion, corrects a tap where no compare net exists, and checks every flop's parity against the RTL function over 2,048 random patterns. The release 1.3 scan restitch cuts a chain link at its first pin, which here moved a buffer that also drives functional logic onto a new flop, and sign-off's equiv caught it. The new stage cuts at the next element's own scan input. The same latent fault remains in ``flow/eco_coverage_scan.tcl`` of release 1.3, whose layout it did not affect.

``make eco3-equiv ECO3_EQUIV_NETLIST=build/eco3/layout/final.v`` proved the routed netlist of this layout equal to release 1.3's with ``test_mode`` and ``scan_en`` at 0 (EQUIVALENT, exit 0). Not run on this layout: the BIST power and IR run, the project's checks other than the clock and scan checks, the views and the patterns.
