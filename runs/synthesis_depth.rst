First synthesis and the ring depth
==================================

The ring depth sets most of the block's size, through the partial tags and the three compares of every entry. The plan asked for DEPTH between 32 and 64, set as near the estimated 50,000 cells as it comes.

We synthesized the whole RTL at the slow corner (SS, LVT then RVT, no SLVT) under the functional constraints, at both ends of the range.

===== ======== ========= ================
DEPTH Cells    Registers Area (um2)
===== ======== ========= ================
64    22,004   4,999     10,224 with macros
32    17,665   n/a       n/a
===== ======== ========= ================

Both lie far below 50,000, so DEPTH stays at 64, the largest that the architects accept. The estimate in the plan assumed about twice the logic that the RTL needs, and no logic is added to reach it. The cells by unit at DEPTH 64 were:

- ``u_match`` 3,568, ``u_mbist`` 3,185, ``u_demote`` 1,842, ``u_regs`` 1,567, ``u_sampler`` 1,405
- ``u_predictor`` 774, ``u_mesh_tx`` 607, ``u_tap`` 534, ``u_event`` 166
- buffers at the top level 6,110

The outline was then sized from this measured area, not from the estimate (see the floorplan record).
