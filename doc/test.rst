Ragwort-DBP test and debug
==========================

Ragwort-DBP is tested through its south edge. Full scan covers the logic in 16 chains, a March C- engine tests each of the eight SRAM macros, and an IEEE 1149.1 TAP starts the engines and reads their results. The die carries 64 copies of the block, and their TAPs form one daisy chain. The ports and registers are specified in *Ragwort-DBP interface*, and the timing of a hop of the TAP chain is given in *Ragwort-DBP integration notes*, section TAP chain.

Scan
----

The chains are stitched by the layout flow after placement, so only the final netlist (``ragwort_dbp.v`` of the hand-off views) contains them. In the RTL ``scan_out`` is held at 0. Patterns must therefore be generated from the netlist of the views together with its chain order file. Every flop of the block is on a chain but the spare flops of release 1.4 (see Spare cells below), and the SRAM macros are left to BIST.

Falling-edge flops stand at the head of their chain, because the shift clocks rest low. Where a chain changes clock domain, a lockup latch (a DLL cell, transparent while its clock is low) follows the last flop of the old domain and takes that flop's clock. A chain shifts in as many cycles as it has flops, since the lockup latches add no cycle. The scan check of release 1.1 measured 319 to 320 shift cycles on chains of 319 to 320 flops (*Ragwort-DBP layout ECO of release 1.1*). Release 1.0 had 322 to 323, and the ECO took out 56 flops and passed 292 between neighbouring chains to keep them balanced. The first release 1.4 layout passes the scan check on chains of 333 to 334 flops, with its 58 spare flops off the chains (*Ragwort-DBP last base-layer ECO of release 1.4*).

The kit's scan flops have only a QN output, which drives the next scan input, and the lockup latches and the scan port buffers do not invert. A chain with an odd number of flops therefore shows at ``scan_out`` the inverse of each bit shifted in, as the column Inverts of the chain table gives.

Shift and capture
~~~~~~~~~~~~~~~~~

================================= ============================== ======================================
Setting                           Shift                          Capture
================================= ============================== ======================================
``test_mode``                     1                              1
``scan_en``                       1                              0
``clk``, ``reg_clk``, ``tck``     100 MHz, all three pulsed in   at their mission periods (1.0 GHz,
                                  phase, resting low             200 MHz, 50 MHz), capture on ``clk``
``rst_n``, ``reg_rst_n``          high                           synchronous inputs of their domains
``trst_n``                        high, no effect                no effect
``tms``                           the pattern's value, set       held from the shift, the same for
                                  before the load                every copy
================================= ============================== ======================================

``test_mode`` opens every clock gate, bypasses the two reset synchronizers and holds off the TAP's asynchronous clear (*Ragwort-DBP interface*, section Ports). In capture, ``rst_n`` and ``reg_rst_n`` therefore reach their flops as ordinary synchronous inputs, and ``trst_n`` cannot disturb the TAP flops on their chain. The scan flush simulation holds all three resets high.

``scan_in`` and ``scan_out`` are timed against ``clk``, and the tester is given 40% of the period at each end of a chain, which is 4 ns at the 100 MHz shift clock.

Chain order file
~~~~~~~~~~~~~~~~

``ragwort_dbp.scan_chains.tsv`` in the views is a copy of the stitch report of the final layout. It is tab-separated, with one header line and then one row for each cell of every chain, chain by chain, in shift order from ``scan_in`` to ``scan_out``.

============ ================================================================================
Column       Contents
============ ================================================================================
``chain``    0 to 15, the bit of ``scan_in`` and ``scan_out`` that the chain uses
``position`` flop index from ``scan_in``, 0 for the flop that ``scan_in`` feeds
``instance`` instance name in the final netlist, with a backslash before each bracket that is
             part of the name (``u_tap.status_held\[31\]$_DFFE_PP_``)
``kind``     ``flop`` or ``lockup``
``domain``   clock port and active edge of the flop (``clk rise``, ``tck fall``)
============ ================================================================================

Positions count flops only. A lockup row stands just before the flop that the latch feeds and carries that flop's position. Its domain is that of the flop before it, whose clock the latch takes. ``scan_in`` reaches the first flop through a buffer, and the last flop drives ``scan_out`` through a buffer.

Spare cells
~~~~~~~~~~~

From release 1.4 the layout holds 696 spare cells in 58 clusters for metal-only fixes (*Ragwort-DBP integration notes*, section Metal-only changes). They have no function and are not in the RTL. Every input of a spare is tied and every output is open, and the spare flop of each cluster is on no chain, with its clock tied low.

The scan check and the generator's front end read the spare-cell list of the views (``ragwort_dbp.spare_cells.tsv``) and exempt exactly the listed cells. A listed flop may stay off the chains only while its clock is tied, and the front end takes that clock as a constant, so the flop needs no clock domain. Every fault of a listed spare is undetectable (UD, cause unused), so the spares lower fault coverage and leave test coverage as it is. The front end refuses a listed spare that drives anything but another spare. An unlisted flop on no chain still fails both (``make check-scan-spares-bad`` and ``make atpg-model-spares-bad``).

Chains
~~~~~~

The table below is written by ``make scan-table`` from the stitch report of a layout. It must be written again after every layout run, because the chains follow placement and change with the netlist. The present table comes from the release 1.4 layout (``make scan-table LAYOUT_DIR=build/eco3/layout``), whose chains release 1.5 keeps, since its change is in metal alone and uses no spare flop.

.. include:: scan_chains.rst

Production patterns
-------------------

The production patterns are generated by the project's own generator (``atpg/``) from the netlist, the chain order file and the spare-cell list of the release 1.5 views, and ``make eco4-views`` writes them into those views as ``ragwort_dbp.stil`` (IEEE 1450). The same file serves every copy on the die. ``make atpg`` writes the fault list, the patterns and the coverage report into ``build/eco4/atpg``.

Release 1.4 introduced three settings that release 1.3 did not use, and release 1.5 keeps them: the crossing masks of the held rule (``ATPG_MASKS_CROSSING=held``), ``tms`` driven (``ATPG_DRIVEN=tms``) and an abort pass at 2,000 conflicts (``ATPG_ABORT_PASS=2000``). It also plants every site of the clock network for the clock credit. Each is described below. Release 1.4's patterns, on the release 1.4 views, are still built by ``make signoff-release14`` into ``build/eco3/atpg``, release 1.3's, on the release 1.3 views and with that release's settings, by ``make signoff-release13`` into ``build/eco2/atpg``, and release 1.2's, on the release 1.1 views, by ``make eco-views`` into ``build/eco/atpg``. The figures below are those of release 1.4 beside releases 1.3 and 1.2, from the runs named in *Ragwort-DBP production patterns of release 1.4*, *Ragwort-DBP production patterns of release 1.3* and *Ragwort-DBP production patterns of release 1.2*.

Release 1.5 generates its patterns with the same settings on its own netlist, in which 48 spares serve the BIST results and 73 cells have left the spare list. Its figures stand beside release 1.4's below (*Ragwort-DBP metal change of release 1.5*), and the tables after them give release 1.4's in full:

================================ ================ ================
Figure                           Release 1.5      Release 1.4
================================ ================ ================
faults of each model             251,844          251,844
stuck-at test coverage           98.57%           98.57%
transition, with clock credit    82.53%           82.54%
transition, without the credit   76.88%           76.90%
clock-network faults credited    12,252 of 12,422 12,211 of 12,422
patterns after compaction        9,313            9,334
tester cycles                    3,175,581        3,182,739
test time of one copy            31.6 ms          31.7 ms
worst launch toggles             3,036            3,082
IR drop of the worst launch      2.19%, 83.6 mW   2.19%, 83.7 mW
================================ ================ ================

Fault models
~~~~~~~~~~~~

Every pin of every standard cell of the final netlist carries a stuck-at 0 and a stuck-at 1 fault, and a slow-to-rise and a slow-to-fall transition fault. Fill and tap cells carry none, and the faults inside the eight SRAM macros are left to BIST. Release 1.2's list, on the release 1.1 netlist with 285,788 fill and 2,647 tap cells and no decap cells, had 214,666 faults of each model over 107,333 pins. Collapsing by the usual equivalence rules (a buffer's or inverter's input with its output, the controlling value at a gate's inputs with its output) left 162,422 stuck-at and 169,758 transition classes. Release 1.3's list has 237,236 faults of each model, and release 1.4's 251,844, of which 4,292 of each model lie on the spares and count as UD unused. Coverage is given on the uncollapsed list.

Each fault ends in one class:

====== ===========================================================================================
Class  Meaning
====== ===========================================================================================
DS     detected by simulation of a pattern, at a chain flop
DI     detected by implication: the pins of the scan path, and the stuck-at faults of the clock
       network, which the chain test finds
PD     possibly detected: the good value is known and the faulty value unknown at a strobe
AU     ATPG untestable: no pattern exists under the test-mode constraints, because the fault can
       only be seen through a value that the patterns hold unknown (a free input or a macro read)
UD     undetectable: tied to a constant, unused, blocked by a constant of the test mode, or
       redundant
ND     not detected: aborted by the generator, or a model that the pattern classes do not reach
BD     boundary: only a port controls or observes the fault
====== ===========================================================================================

Test coverage is (DS + DI + PD / 2) / (all - UD), and fault coverage is (DS + DI) / all. The targets are judged over every fault but the boundary class. Every UD fault has a proof by the generator, and a sample of them is proved again by the equivalence checker (see Checks below). The constants of the test mode hide defects without lowering test coverage: the enables of the 94 clock gates, which ``test_mode`` holds open, are the main case, so both coverages are given.

The stuck-at faults of the clock network are detected by implication, because the chain test fails on each of them. Its transition faults are outside the generator's model (ND, not_modelled) and are credited only from planted runs (``make check-planted-clock-faults``). Release 1.4 plants every site of the network on both edges. A site is the clock pin of a flop, the clock input or output of a clock gate, or a pin of a buffer or inverter of the tree. Each fault is planted alone as a gross delay of its edge and run with up to 200 patterns of each class of its clock, and a clock-network transition fault counts as detected (DI) only where its own planted fault fails the patterns. The clock pins of the lockup latches are not sites, so their transition faults stay ND. Release 1.3 planted 40 sampled sites of each kind and clock, and its clock credit below rests on those runs.

Protocol
~~~~~~~~

``test_mode`` is 1 for the whole set, and ``trst_n`` is 1. Each pattern sets ``tms`` to its own value in the vector before its load, loads the 16 chains at the 10 ns shift with ``scan_en`` at 1, drops ``scan_en`` for three dead cycles, applies its capture pulses and unloads while the next pattern loads. Every clock waveform rests low and returns to zero. The first pattern is the chain test, which shifts 0011 repeated through every chain.

============ =========== ============================================ =======================================
Class        Clock       Capture pulses                               Credit
============ =========== ============================================ =======================================
chain        none        none                                         scan path, clock network (DI)
stuck        any one of  one pulse in the capture table of the clock  stuck-at faults, at any chain flop
             the three   (1 ns, 5 ns or 20 ns)
transition   any one of  two pulses at the clock's capture period     transition faults, at the chain flops
             the three   (launch on capture)                          of that clock not masked for it
macro        ``clk``     one pulse in the 10 ns table to write a      both models, transition faults at the
                         word, then two at 1 ns to read it and        read and capture pair
                         capture the read data
============ =========== ============================================ =======================================

In capture the functional inputs and ``tdi`` are unknown, and every output, ``tdo`` included, is masked. Only ``scan_out`` is strobed, during the next load. ``tms`` is a driven input, like the resets, whose value the generator chooses for each pattern and the tester gives every copy (*Ragwort-DBP integration notes*, section Production patterns). Release 1.3 left ``tms`` unknown. Every input is held from the last shift pulse to the end of the capture, and no pattern pulses two clocks. A transition fault counts only at a chain flop of the pulsed clock. The lockup latches, the falling-edge flop at the head of chain 7 and the inverting chains are modelled as built.

Since no pattern pulses two clocks, a register of another clock last changed at the last shift pulse and holds that value through the capture. An endpoint that such a register reaches (a crossing between ``clk``, ``reg_clk`` and ``tck``) is therefore unmasked where the capture constraints time that endpoint's paths from its own clock at the period. The masks script (``flow/atpg_masks.tcl``) requires the worst path to each crossing endpoint from its own clock to be a setup check of that clock within one period, with no bound of its own, and otherwise masks the endpoint for that clock's transition and macro patterns. A crossing endpoint that no register of its own clock reaches has nothing to launch and is not masked. Apart from the two-cycle paths named by ``-through`` pins, every exception of the capture mode must be a bound or a hold false path written from one clock to another or from a port, because an exception on a pin, cell or net would also retime the endpoint's own-clock paths. The script refuses any other (``make atpg-masks-endpoint-bad``). On the release 1.3 netlist all 221 crossing endpoints pass, 216 with an own-clock path and 5 synchronizer first stages without one (*Ragwort-DBP pattern bound of release 1.4*). Release 1.3's patterns masked all 221.

The macros register their read data, so the word on a macro's output after a pattern of one or two pulses is the one that the last shift edge read, which is unknown. The macro class writes a word and reads it back within the pattern. The generator relies only on a read returning the word written at that address earlier in the same pattern, and every other read is unknown.

Release 1.3 adds test points that the patterns load like any other flop (*Ragwort-DBP interface*, section Conventions). The generator loads the input hold with 1, so that every input register takes its chain neighbour's bit in capture, and each bypass flop with 1, except in a macro pattern, which clears the flops of the macros that it reads back. The solver may load them otherwise where a fault needs it. The capture mode gives two cycles to the bypass paths of the sampler and the tables and to the paths from the control flops. The generator takes a net through such a path as known at a pulse only where it did not change at the pulse before, and as known at the first pulse after the load, since the load ends at the slow shift.

The solver works in phases, each on one fault model, one pattern class and one clock. From release 1.4 every phase ends with an abort pass, which tries each target that the phase left aborted once more at 2,000 conflicts, on every observation point and with the control flops free. A target that was already tried that way at 2,000 conflicts or more is left out, since the solver would only repeat it.

The don't-care bits of each load repeat the last care bit along the chain, to keep the switching at the launch low. The set is then compacted: patterns are simulated again in reverse order, and a pattern that detects no fault that a later one has not is dropped.

Coverage
~~~~~~~~

The coverage of release 1.4 beside that of releases 1.3 and 1.2, uncollapsed, with the classes as defined above:

=========== ======= ======= ====== ====== ====== ====== ====== ====== ======= =========== =========== ===========
Model       Release DS      DI     PD     AU     UD     ND     BD     All     Test cov.   Test cov.   Fault cov.
                                                                              without BD  all         all
=========== ======= ======= ====== ====== ====== ====== ====== ====== ======= =========== =========== ===========
stuck-at    1.2     135,673 39,591 3,933  1,337  9,815  13,019 11,298 214,666 91.57%      86.52%      81.64%
stuck-at    1.3     169,695 40,733 2,275  1,348  10,183 1,288  11,714 237,236 98.25%      93.18%      88.70%
stuck-at    1.4     180,146 41,587 1,187  1,324  14,475 1,305  11,820 251,844 98.57%      93.66%      88.04%
transition  1.2     27,227  21,872 23,392 94,447 21,265 15,165 11,298 214,666 33.38%      31.43%      22.87%
transition  1.3     114,016 22,592 11,536 18,891 19,271 39,216 11,714 237,236 69.03%      65.32%      57.58%
transition  1.4     135,782 23,128 14,881 15,100 23,691 27,442 11,820 251,844 76.90%      72.91%      63.10%
=========== ======= ======= ====== ====== ====== ====== ====== ====== ======= =========== =========== ===========

Release 1.4 meets the stuck-at target (98%) and misses the transition target (90%), which is listed in ``signoff/pending``. On the collapsed lists its test coverages are 98.49% and 74.29%. The transition faults of the clock network (12,422) count as detected only at sites where a planted fault of that edge failed the patterns (see Checks). Every site was planted, 12,211 faults are credited, and that gives 82.54% (78.26% with the boundary class), the figure on which the target is judged. Release 1.3 credited 505 of 12,222 from its sampled sites, which gave 69.28%.

The macro shadow (the logic from the macro outputs to the flops and from the macro inputs back to the flops) holds 71,850 faults of each model in release 1.4. It reaches 98.28% of its stuck-at and 78.35% of its transition test coverage, 94.54% and 77.99% without the macro class (release 1.3: 97.32% and 75.05%, release 1.2: 78.60% and 30.62%).

The faults of release 1.4 that are not detected, by cause (release 1.3's are in its pattern record):

========== ====== ============ ======== ============================================================
Model      Class  Cause        Faults   Meaning
========== ====== ============ ======== ============================================================
stuck-at   PD                  1,187    faulty value unknown at the strobe
stuck-at   AU     x_input      1,292    seen only through a functional input or ``tdi``
stuck-at   ND     aborted      1,285    solver runs aborted
stuck-at   UD     redundant    9,664    at gates with two pins on one net, and by proof
stuck-at   UD     unused       4,385    unloaded outputs, 4,292 of them on the spares
stuck-at   UD     blocked,     426      behind a constant of the test mode, tie cells
                  tied
transition ND     aborted      15,014   solver runs aborted, mostly in the address match outside
                                        the groups (5,864) and at the bypass muxes (3,281)
transition ND     not_modelled 12,428   transition faults of the clock network, of which the 12,211
                                        whose planted fault fails are credited
transition PD                  14,881   faulty value unknown at the strobe
transition AU     macro_read   6,228    seen only through a macro read outside the macro class,
                                        or on the bypass selects, which are constant in capture
transition AU     x_input      5,648    launch or propagation needs a value that capture leaves
                                        unknown, mostly in ``u_demote`` and ``u_regs``
transition AU     redundant    3,224    no launch and capture pair exists under the two-cycle paths
transition UD     tied         10,078   sites constant in capture (``scan_en`` among them)
transition UD     redundant    9,079    from the stuck-at proof of the same site
transition UD     unused       4,346    unloaded outputs, 4,292 of them on the spares
========== ====== ============ ======== ============================================================

Detected by implication are the scan path (29,179 stuck-at and 23,128 transition faults) and the clock network (12,408 stuck-at faults). The boundary class holds 11,820 faults of each model, 6,616 behind the inputs and 5,204 ahead of the outputs. ``make atpg`` lists their sites in ``build/eco3/atpg/boundary.tsv``. A ceiling that counts every possibly detected and aborted fault as detected is 99.4% for stuck-at and 92.9% for transition, so the transition target would need 7.5 of the 10.4 points that the aborted and possibly detected faults hold. The causes and the attempts made are in the pattern records.

Patterns and test time
~~~~~~~~~~~~~~~~~~~~~~

=================== ======= ======= ======= ==================================================
Class               Release Release Release Clocks of release 1.4
                    1.2     1.3     1.4
=================== ======= ======= ======= ==================================================
chain test          1       1       1
stuck-at            7,887   2,080   814     ``clk`` 798, ``reg_clk`` 3, ``tck`` 13
transition          2,499   6,425   8,192   ``clk`` 7,966, ``reg_clk`` 30, ``tck`` 196
macro               771     430     327     ``clk``
all                 11,158  8,936   9,334
=================== ======= ======= ======= ==================================================

Before compaction release 1.4 had 20,758 patterns, 7,069,661 tester cycles and 70.4 ms a copy (release 1.3: 18,592 patterns and 61.8 ms). Compaction dropped 11,424 patterns that detected nothing that a later pattern did not, and lost no detected fault. The set takes 3,182,739 tester cycles: 3,127,552 shift and 37,335 dead cycles of 10 ns, and 17,852 capture cycles at the three capture periods. One copy's test takes 31.7 ms at the 100 MHz shift (release 1.3: 29.7 ms, release 1.2: 36.3 ms without compaction). Copies that share the ``scan_in`` bus take the same time together.

Every clock gate is open in capture, so every flop clocks at each pulse. The sustained workload of the testbench toggles 725 flops in a ``clk`` cycle on average on the release 1.4 netlist. With the input hold and the bypasses set, the generator knows almost every flop, and the worst pattern toggles 3,082 flops at its launch edge (pattern 7878, a transition pattern, 4.25 times the workload's average; release 1.3: 3,010 and 4.26 times). 9,091 patterns are above 1.25 times. They are covered by a static IR run on the activity of the worst pattern's launch cycle, with its free inputs set to toggle as many flops as they can (``signoff/ragwort_dbp_eco3_capture.toml``). It gave 83.7 mW and an IR drop of 2.19%, under the locked 2.4%. The die-level figure is in *Ragwort-DBP integration notes*.

Checks
~~~~~~

``make atpg-checks`` runs every check of the patterns on the final netlist of the release 1.4 layout, with the kit's cell models in the team's simulator, which reads the STIL file itself. Each check has a bad case that must fail. ``make signoff-release13`` runs the same checks on release 1.3's patterns, without the bad cases of the held masks, the driven inputs and the spare list, which release 1.4 adds.

============================== ========================================================= =====================================================
Check                          Run                                                       Bad case
============================== ========================================================= =====================================================
coverage report                targets and classes, every transition credit at a chain   a transition fault credited at an output port
                               flop of the pulsed clock, none at a port
capture masks                  endpoints the capture mode does not time at the period,   a multicycle path inside ``clk``, a two-cycle path
                               and the own-clock paths of each crossing endpoint         with ``-from`` as well as ``-through`` pins, and a
                                                                                         crossing bound written to an endpoint pin
parallel load                  every pattern, chains loaded and unloaded at the flops    one flipped expected bit
serial shift                   32 patterns of each class over its clocks, the chain      the same flipped bit
                               test among them, shifted through all 16 chains
random inputs                  every pattern, functional inputs and ``tdi`` random in    as parallel load
                               capture, ``tms`` as each pattern drives it
planted faults                 200 detected faults, spread over model, pattern class     an undetectable fault at a tie cell
                               and clock, 40 of them at the ECO's own cells, each
                               planted alone, must fail the patterns
proofs                         60 undetectable faults proved again by the equivalence    a detectable fault given as undetectable
                               checker under the test-mode constants
launch power                   launch toggles against the workload's, and the IR run     a pattern far over the limit, and a missing pattern
                               when a pattern is over 1.25 times
two-cycle paths                every pattern in parallel, each two-cycle pin holding     three pins whose transition faults the patterns
                               its value from before the pulse before                    detect, given as two-cycle pins
planted clock faults           both edges of every site, each run alone with up to 200   a clock fault that no planted run fails, credited to
                               patterns of each class of its clock, and each credited    the last transition pattern of its clock
                               fault with its own pattern, which it must fail
test points                    the chains loaded with the input hold and the bypasses    two input registers swapped in the chain file
                               set, one pulse, unloaded (``make check-test-points``)
driven inputs                  the STIL writer takes each pattern's ``tms`` value and    the patterns with their ``tms`` values taken out
                               sets it before the load
spare list                     the front end takes the listed flops off the chains only  two spare clusters with one flop left out of the list
                               with tied clocks, and the spares' faults as undetectable
============================== ========================================================= =====================================================

The ATPG untestable faults are not proved by the equivalence checker: each of them differs for some value of a free input or a macro read, which the checker finds, while a pattern must hold for every value. Their proof is the generator's own (the solver finds no pattern on the complete cone under the test-mode constants, or no observed flop can hold a known value). The results of the run are in the record named at the head of this section.

Memory BIST
-----------

Each macro has its own engine, and a run starts any set of them together. The engines are timed at the mission clock with ``test_mode`` at 0 (the bist mode of the constraints), and they hold the demote buffer and the predictor while they wait and run (*Ragwort-DBP interface*, section Initialization and BIST hold).

====== =============== ====================== ==================== ============ ==== ==== =========
Engine Instance        Macro                  Contents             Run (cycles) DONE PASS FAIL_ADDR
====== =============== ====================== ==================== ============ ==== ==== =========
0      ``u_sram_tbl0`` ``fakeregfile_128x64`` predictor table 0    1,280        1    9    23..17
1      ``u_sram_tbl1`` ``fakeregfile_128x64`` predictor table 1    1,280        2    10   30..24
2      ``u_sram_tbl2`` ``fakeregfile_128x64`` predictor table 2    1,280        3    11   37..31
3      ``u_sram_smp0`` ``fakeram7_64x256``    sampler ways 0-7     640          4    12   44..38
4      ``u_sram_smp1`` ``fakeram7_64x256``    sampler ways 8-15    640          5    13   51..45
5      ``u_sram_dat0`` ``fakeram7_64x256``    demote data 255..0   640          6    14   58..52
6      ``u_sram_dat1`` ``fakeram7_64x256``    demote data 511..256 640          7    15   65..59
7      ``u_sram_hdr``  ``fakeregfile_64x64``  demote header        640          8    16   72..66
====== =============== ====================== ==================== ============ ==== ==== =========

The DONE, PASS and FAIL_ADDR columns give bit positions in BIST_STATUS. FAIL_ADDR is the first word at which a read differed. The engines of the 64-word macros fill only its low six bits and leave the top bit at 0.

Elements
~~~~~~~~

Every engine runs March C- with solid data, in this order:

======= ========= ===========================
Element Direction Operations on each word
======= ========= ===========================
1       up        write 0
2       up        read 0, write 1
3       up        read 1, write 0
4       down      read 0, write 1
5       down      read 1, write 0
6       up        read 0
======= ========= ===========================

The four 1R1W engines (tables and header) then test the write mask with a complementary pair, each element going up:

======= ===============================================================
Element Operations on each word
======= ===============================================================
7       write ones under the mask of the even bits (``0x5555...5555``)
8       read ``0x5555...5555``, write 0 with the full mask
9       write ones under the mask of the odd bits (``0xAAAA...AAAA``)
10      read ``0xAAAA...AAAA``, write 0 with the full mask
======= ===============================================================

A 1R1W engine reads and writes the same word in one cycle, and the read returns the old word. A single-port engine spends a read cycle and then a write cycle on each word of elements 2 to 5. Both kinds therefore take 10 cycles a word:

- 1R1W, 10 elements of one cycle a word, 10 x 128 = 1,280 cycles for a table and 10 x 64 = 640 for the header
- single-port, 1 + 4 x 2 + 1 = 10 cycles a word, 10 x 64 = 640

DONE and PASS are set four cycles after the last read, because the compare is pipelined. A run ends when its longest engine ends, so a run with a table engine takes about 1,300 ``clk`` cycles from Update-DR on a block with an empty buffer, which is 1.3 us at 1.0 GHz or 65 ``tck`` cycles at 50 MHz. The figures follow from the RTL and agree with the run lengths in *Sign-off record 5*. The engines start five cycles after ``dl_ready`` falls, or two cycles after the demote buffer has emptied if that comes later, and ``dl_ready`` rises two cycles after the last DONE. With an empty buffer this gives the hold lengths of *Ragwort-DBP interface*, section Initialization and BIST hold, which the bench's bist test measures on runs of engines 0, 5 and 7 alone.

After ``rst_n`` the engines of the tables and the sampler run element 1 alone, which is the initial sweep, and report nothing. A run whose MASK includes any of engines 0 to 4 is followed by the same sweep (*Ragwort-DBP interface*, section Initialization and BIST hold). A run waits until ``STATUS.INIT_DONE`` is set, so a second run starts only after the sweep of the first has ended.

Starting and reading a run
~~~~~~~~~~~~~~~~~~~~~~~~~~

A run can be started and read only through the TAP:

1. Load BIST_CTRL and shift its 9 bits, with MASK in bits 7..0 (bit *k* starts engine *k*) and START = 1 in bit 8. Update-DR makes the request. ``0x1FF`` starts all eight engines.
2. Keep ``clk`` and ``tck`` running. The request crosses into ``clk``, waits for the empty demote buffer and the end of the initial sweep, and then starts the masked engines together.
3. Load BIST_STATUS and shift its 73 bits with zeros until bit 0 (ACTIVE) reads 0. A capture in which ACTIVE reads 0 holds the final DONE, PASS and FAIL_ADDR of the run.

The rules for ignored updates, withdrawal by ``trst_n`` and the fields' lifetime are in *Ragwort-DBP interface*, section TAP.

The register port can neither start a run nor read its results. It shows ``STATUS.BIST_ACTIVE`` (bit 1 of 0x010), which is 1 from the arrival of the request in the ``clk`` domain until the last engine ends, and ``STATUS.INIT_DONE`` (bit 0). During that time ``dl_ready`` is low.

Stuck write-mask pins
~~~~~~~~~~~~~~~~~~~~~

A write-mask pin of a register file stuck at 0 keeps its bit from ever changing. Elements 2 and 3 expect 0 and then 1 at word 0, so one of the two reads fails there. A mask pin stuck at 1 passes March C-, which writes with the full mask, and shows only in the mask elements. On an odd bit it is written by element 7 and fails in element 8, and on an even bit it is written by element 9 and fails in element 10, each at word 0. Without the second pair, a mask pin stuck at 1 on an even bit would pass (*Ragwort-DBP design review*, R28).

Either way the engine reports PASS = 0 and FAIL_ADDR = 0. A failing cell of word 0 gives the same result, so FAIL_ADDR alone cannot tell a mask pin from a cell.

TAP
---

The instruction register is 4 bits long, and Capture-IR loads 0101. Data registers shift LSB first on the rising edge of ``tck``, and ``tdo`` changes on the falling edge.

============= ====== =============== ====== ========================================================
Instruction   Code   Shifted in      Length Captured
============= ====== =============== ====== ========================================================
IDCODE        0001   1, 0, 0, 0      32     ``0x1DB01001``
BIST_CTRL     1000   0, 0, 0, 1      9      MASK in bits 7..0, 0 in bit 8 (START)
BIST_STATUS   1001   1, 0, 0, 1      73     ACTIVE in bit 0, then DONE, PASS and FAIL_ADDR as in
                                            the engine table
BYPASS        1111   1, 1, 1, 1      1      0
any other                            1      0, as BYPASS
============= ====== =============== ====== ========================================================

The opcode is shifted into a TAP LSB first, and the "Shifted in" column gives that order.

============ ============== =========== ==========================================================
Bits         Field          Value       Source
============ ============== =========== ==========================================================
31..28       version        0x1         parameter VERSION
27..12       part number    0xDB01      parameter PART_NUMBER
11..1        manufacturer   0x000       parameter MANUFACTURER
0            fixed          1           IEEE 1149.1
============ ============== =========== ==========================================================

MANUFACTURER is a parameter of ``ragwort_dbp``. The hard block is built with the default of 0, so every copy on the die returns ``0x1DB01001``. A different manufacturer code needs a new synthesis and layout of the block with that parameter (*Ragwort-DBP integration notes*, section TAP chain).

Reset
~~~~~

=========================================== ================ ========== =============================
Event                                       Controller       IR         MASK and a pending request
=========================================== ================ ========== =============================
``trst_n`` low, asynchronous, ``tck`` may   Test-Logic-Reset IDCODE     cleared
be stopped
five rising edges of ``tck`` with ``tms`` 1 Test-Logic-Reset IDCODE     kept
``trst_n`` low with ``test_mode`` at 1      unchanged        unchanged  unchanged
=========================================== ================ ========== =============================

``test_mode`` holds the clear off so that ``trst_n`` cannot corrupt the TAP flops while they shift as part of a scan chain. ``tdo`` is not reset. It is 0 outside Shift-IR and Shift-DR from the first falling edge of ``tck``.

One TAP in the chain of 64
--------------------------

We number the TAPs 0 to 63 from the tester's ``tdi``, so that TAP 0 takes ``tdi`` and TAP 63 drives the tester's ``tdo``. This is the order in which a chain driver lists them (*dumpling.Drivers package*, section dumpling.Drivers.JTAG module, ``add_tap``). The target is TAP *k*, and the other 63 are put in BYPASS. Bits are counted in shift order from 0, and the first bit shifted in ends nearest ``tdo``.

Every scan starts and ends in Run-Test/Idle. ``tms`` is 1 on the last bit only, so that the last bit shifts as the TAPs leave Shift-IR or Shift-DR (the untitled article on the TAP state machine, sections 一、从 spi 到 jtag, "from SPI to JTAG", and 实际应用, "practical use"). The padding follows the rule of the chain driver (*dumpling.Drivers package*, section dumpling.Drivers.JTAG module, ``jtag_set_ir`` and ``jtag_set_dr``).

============ ======== ===================================================================================
Scan         Length   Bits in shift order
============ ======== ===================================================================================
IR           256      4 x (63 - *k*) ones for TAPs 63 to *k* + 1, the target's opcode LSB first, then
                      4 x *k* ones for TAPs *k* - 1 to 0
DR           63 + *L* 63 - *k* padding bits for the bypass registers of TAPs 63 to *k* + 1, the target's
                      *L* bits LSB first, then *k* padding bits for TAPs *k* - 1 to 0
============ ======== ===================================================================================

The padding bits of a DR scan may have any value, and we shift zeros. Every bypass register captures 0, so the target's captured register appears on ``tdo`` in bits 63 - *k* to 62 - *k* + *L*, the same bits that carry its new value in, with zeros on both sides. During an IR scan every TAP sends its captured 0101, so ``tdo`` shows 1, 0, 1, 0 sixty-four times, which checks the length of the chain.

============= ==== ============
Register      *L*  DR scan
============= ==== ============
IDCODE        32   95
BIST_CTRL     9    72
BIST_STATUS   73   136
BYPASS        1    64
============= ==== ============

For TAP 16, for example, a run of all eight engines is started by an IR scan of 188 ones, then 0, 0, 0, 1, then 64 ones, and a DR scan of 47 zeros, nine ones and 16 zeros. The testbench (``+test=tap`` and ``+test=bist``) runs the block as TAP 16 of 64, with bypass models for the other 63.

After ``trst_n`` or a TMS reset every TAP selects IDCODE, so one DR scan of 64 x 32 = 2,048 bits reads all 64 codes, TAP 63 first. Several TAPs can be addressed in one scan by putting each one's opcode and register in place of its BYPASS bits, and the lengths add.
