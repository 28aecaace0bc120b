Ragwort-DBP last base-layer ECO of release 1.4
==============================================

The stage (``flow/eco_last.tcl``, ``make eco3-layout``) starts from the routed release 1.3 database. It places the 58 spare clusters first, then the observation points of the third patch, whose nets ``flow/eco_observe.py`` finds in the routed netlist, restitches the chains, repairs and routes only the changed nets, and puts the fill back. This record is of its whole sign-off runs (rows 47 and 48 of the runs table), on 4 threads.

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

Before and after
----------------

Release 1.3's figures are those of its release run (``runs/signoff.csv`` and the README of that release), except leakage, which a power run of sign-off on the release 1.3 layout of this build gave (72.13 mW in all, as recorded). Release 1.4's come from the recorded sign-off run, the project's clock check and ``make eco3-paths`` (setup at SS, hold at FF).

======================================== ============== ==============
Figure                                   Release 1.3    Release 1.4
======================================== ============== ==============
worst register to register path, SS      +75 ps         +61 ps
functional read of the sampler macros    +36.3 ps       +11.8 ps
BIST read to the comparators             +127.9 ps      +48.4 ps
capture bypass, one cycle                +62.2 ps       +43.3 ps
hold at FF, every mode                   +7.6 ps        +9.7 ps
``clk`` skew, sign-off                   56 ps          61 ps
``clk`` skew with the macro pins         73.3 ps        79.6 ps
``clk`` insertion, latest pin            266 ps         272.6 ps
cell area                                4,298.7 um2    4,654.1 um2
leakage at TT                            1.149 mW       1.158 mW
workload power                           72.1 mW        72.6 mW
all BIST engines running                 68.5 mW        68.8 mW
======================================== ============== ==============

Only the sampler's functional read loses more than 20 ps. The BIST compare points tap the read data of the two sampler macros, which adds a load to each read bit on the way to the sampler's row registers.

Sign-off
--------

The first whole run (row 47) read a layout of an earlier version of the stage's scripts, and failed rtl and record. The second whole run, with ``--record`` (row 48), read the layout of the committed scripts, the one that ``make eco3-equiv-layout`` proved. A later run of the stage from the same scripts gave an identical netlist and DEF, GDS and SPEF files of the same sizes.

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 434 s
         fail registers: 9 of 5314 registers' next states differ from the RTL: u_predictor.ev_pred_dead,
         u_predictor.g_table[0].newer_count[0], u_predictor.g_table[0].newer_count[1], ... and 4 more
         fail macros: 128 of 1642 macro inputs differ from the RTL: u_sram_tbl2.u_macro/wdata_in[0], ...
   PASS  mutants      2 of 2 items passed, 501 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ragwort_dbp_eco3 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, frozen (158 exceptions, the 58 spare flops among them, since the frozen clock-tree check counts each as an added sink), placement, macros, grid, routing, power (72.6 mW), IR drop (2.08%), DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and the goals. The spares raised nothing in equiv, LVS or structure. The BIST configuration's power and IR run (``signoff/ragwort_dbp_eco3_bist.toml``) passed at 68.8 mW.

rtl against the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch only adds 100 flops that load nothing, yet rtl finds 9 registers of the predictor and the 128 write data and mask pins of the tbl2 macro different, and leaves 64 of the 80 BIST compare flops undecided. The following runs of the check, each with ``--only rtl`` on the same layout and a design file pointing at another copy of the RTL, narrow it down.

=================================================================== ====================================
RTL read by rtl                                                     Result
=================================================================== ====================================
release 1.4, all three patches                                      9 registers, 128 macro pins differ
release 1.3 (no observation flops)                                  PASS, 6 of 6
release 1.4 without the control_observe flops of the wrappers       9 registers, 128 macro pins differ
release 1.4 without the snoop_observe flops of the match groups     9 registers, 128 macro pins differ
release 1.4 without the compare_observe flops of the BIST checks    PASS, 6 of 6
=================================================================== ====================================

On the same build, equiv proves the layout equal to the patched synthesis netlist, synthesis's own self-check proves that netlist from the patched RTL, and ``make eco3-equiv`` and ``make eco3-equiv-layout`` prove the synthesized and the routed netlists equal to release 1.3 with ``test_mode`` and ``scan_en`` at 0. The registers reported are all fed by the training queue, which the configuration lists under ``[[retimed]]`` since the release 1.1 ECO, so in every release they rest on rtl's random runs rather than on a proof. We read this as the check's pairing failing once the compare flops are in the RTL, not as a difference in the design, and the item stands in ``signoff/pending`` as a tool row, with ``make eco3-equiv`` and ``make eco3-equiv-layout`` in its place. The cause inside the check was not found, and the training queue's registers remain without a proof against the RTL in any release.

Two faults were found in the scripts on the way. The first netlist step took the read bit in place of about half the BIST compare bits, where synthesis merges a bit's compare into larger gates, without saying so, so the bound of *Ragwort-DBP pattern bound of release 1.4* observed those compare cells less than the final points do. It now counts a complement tap as an inversion, corrects a tap where no compare net exists, and checks every flop's parity against the RTL function over 2,048 random patterns. The release 1.3 scan restitch cuts a chain link at its first pin, which here moved a buffer that also drives functional logic onto a new flop, and sign-off's equiv caught it. The new stage cuts at the next element's own scan input. The same latent fault remains in ``flow/eco_coverage_scan.tcl`` of release 1.3, whose layout it did not affect.

``make eco3-equiv-layout`` proved the routed netlist of this layout equal to release 1.3's with ``test_mode`` and ``scan_en`` at 0 (EQUIVALENT, exit 0). The project's own checks passed on it (``make eco3-checks``): X propagation on the RTL and both netlists, the scan check and flush with the spare list, the clock check, the clock slew check, the Vt mix, the pin order and the views.
