Placement of the trial netlist
==============================

The floorplan was sized from the synthesized area at 52% utilization: (3,088 + 7,301) / 0.52 um2 gives a core of 111.7 x 179.3 um, height over width 1.60. The first floorplan stood the three tables west of the sampler pair with their pins facing west, which left a 6.9 um channel between them and the sampler. The tables now stand flush with the west edge, mirrored so that their pins face east into the logic.

Placed timing at SS, with scan flops, clock gates, 5% OCV, 30 ps uncertainty and ideal clocks (run 6 of the table), met the bound of -0.05 ns with room: WNS +0.102 ns, TNS 0, 7 overflowing global-route edges, 26,878 cells and 55.2% utilization. The worst paths by class were:

=================================== ========== ====================================
Path                                Slack (ns) Note
=================================== ========== ====================================
counter loop (predictor and regs)   0.102      two-deep forwarding and 32-bit carry
address match                       0.154      fan-out of the check registers
macro inputs                        0.151      predictor to the tables
flit out                            0.179
512-bit line data in                0.419
data macros to flit                 0.675      estimate, typical-only macro view
=================================== ========== ====================================

No RTL change was needed for timing. Hold is judged only after the clock tree, where the SRAM inputs needed about 850 buffers at the fast corner.
