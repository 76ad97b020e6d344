..
   ==========================================================================
   release.rst : release 1.0 of the block, deliverables and state
   ==========================================================================

=============================
Lazulite-WDS release 1.0
=============================

Release 1.0 hands Lazulite-WDS to chip integration as the hard block
``wds_top`` of 380.16 × 180.36 µm, which contains four copies of the
hardened partition ``wds_pc`` and 16 SRAM macros. The RTL is frozen at
commit 4679c9e. Every figure below comes from run r12, ``make signoff``
with ``--record`` on a clean checkout of commit 34789c4.

1. Sign-off
===========

The sign-off command's verdict on each level is given in the table below.

===========  ==============  =================================================
Level        Verdict         Open
===========  ==============  =================================================
``wds_pc``   SIGNOFF PASS    nothing, 27 checks passed
``wds_top``  SIGNOFF OPEN    slack of the host-clock ports, a fault of the
                             sign-off command (section 3); 28 checks passed
===========  ==============  =================================================

The top is therefore not signed off. Flat timing of the whole block in
both modes at SS and FF stands in for the open check and passes, as do the
skew schedule, the layout budgets, the scan shift of every chain and the
four-state check after reset.

2. Deliverables
===============

Each deliverable of the statement of work is listed in the table below with
its state in this release.

==========================  ========================================  =====================================
Deliverable                 Where                                     State
==========================  ========================================  =====================================
RTL                         ``rtl/``, one module a file               frozen at 4679c9e; proved equal to
                                                                      both levels' netlists (equiv)
Testbench                   ``tb/``, ``tests/unit/``                  20 bench runs pass at the top; lines
                                                                      100%, branches 99.5%; mutants 30 of
                                                                      30 at the top, 100% in the partition
Constraints by mode         ``constraints/``, ``func`` and ``shift``  sdc, constrained and exceptions
                            for each level                            checks pass at both levels
Synthesis and layout        ``tools/synth.tcl``, ``flow/``, one       both levels from RTL to GDS by
scripts                     script a stage, driven by make            ``make layout``
Scan                        ``flow/5_scan_swap.tcl``,                 23 chains, longest 1,051 flops, each
                            ``flow/7_scan_stitch.tcl``                flushed in simulation
ECO scripts                 none                                      no violation was left after routing
                                                                      that an ECO would mend
Skew schedule               ``doc/skew_schedule.rst``                 16 SRAM offsets within 15 ps of
                                                                      intent, slack met on both sides
Hold-buffer area            ``make budgets``                          4.65% of the block's standard-cell
                                                                      area, against 10%
GDS of both levels          ``make handoff``                          written; the SRAMs are empty boxes
LEF of both levels          ``make handoff``                          written and read back
Timing abstracts            ``make handoff``, Liberty at SS, TT, FF   written, one session a corner; the
                                                                      top's read and timed under a wrapper
Netlists, SPEF, SDC         ``make handoff``                          written
Integration notes           ``doc/integration.rst``                   port timing, clocking, power, scan
                                                                      and open items of this release
==========================  ========================================  =====================================

The hand-off files and their sizes in bytes are listed in the table below,
as ``make handoff`` wrote them from run r12.

=============================  =====================================
File                           Bytes
=============================  =====================================
``skew_schedule.rst``          9,353
``wds_pc/wds_pc.gds``          16,600,250
``wds_pc/wds_pc.lef``          174,066
``wds_pc/wds_pc.v``            1,647,158
``wds_pc/wds_pc_ff.lib``       3,252,248
``wds_pc/wds_pc_ff.spef``      11,759,643
``wds_pc/wds_pc_func.sdc``     488,125
``wds_pc/wds_pc_shift.sdc``    492,032
``wds_pc/wds_pc_ss.lib``       3,279,188
``wds_pc/wds_pc_ss.spef``      11,759,644
``wds_pc/wds_pc_tt.lib``       3,270,426
``wds_pc/wds_pc_tt.spef``      11,759,640
``wds_top/wds_top.gds``        61,983,370
``wds_top/wds_top.lef``        355,707
``wds_top/wds_top.v``          2,192,257
``wds_top/wds_top_ff.lib``     6,204,736
``wds_top/wds_top_ff.spef``    62,709,412
``wds_top/wds_top_func.sdc``   909,865
``wds_top/wds_top_shift.sdc``  848,287
``wds_top/wds_top_ss.lib``     6,377,960
``wds_top/wds_top_ss.spef``    62,709,412
``wds_top/wds_top_tt.lib``     6,220,522
``wds_top/wds_top_tt.spef``    62,709,412
``manifest.txt``               sizes and MD5 sums of the files above
=============================  =====================================

3. Open items and weaknesses
============================

The sign-off command counts the port budgets of a level from the mean
clock arrival at that level's own registers and leaves the registers of
blocks out. ``ck_wr0`` to ``ck_wr3`` reach registers only inside the
partitions, so the top's own check times the host ports and the host-clock
scan ports from the ideal clock edge, while each partition's view carries
its own insertion. It reports hold misses of up to 126 ps at 1,076
inputs and output setup misses of up to 182 ps at 12 outputs at SS.
The specification counts these budgets from the registers' mean arrival,
which flat timing sees. The item stays open in ``signoff/pending``.

The weaknesses that stand in this release are listed below.

- The host FIFO's clear is checked by a model of the RTL as built (``make
  model``): it holds at any clock ratio when each synchronizer takes 2 or 3
  edges of its receiving clock. Its extra ``ck_core`` cycle of the
  acknowledge is what closes the pointer race. A crossing that took 4 edges
  would break it while ``ck_wr`` runs faster than ``ck_core``; metastability
  that lasts past the third edge is not modeled.
- The run-flag mutant of the host FIFO (the host reset's term in ``wr_run``,
  stuck at 1), which survived earlier runs, shows only with a host reset
  under 4 cycles or with ``ck_core`` more than twice as slow as ``ck_wr``.
  The bench's ``rst_wr`` run now covers the second case. Under the specified
  resets and clocks within a factor of two, a sequential proof at the FIFO's
  ports finds the two versions equal (``make formal-mutant``), with each
  synchronizer taken as a plain two-flop delay; at a clock ratio of 2 its
  margin is one ``ck_wr`` edge.
- The kit's SRAM has no layout and only a typical Liberty view, taken with a
  10% derate, so the GDS holds it as an empty box and every SRAM timing
  figure is an estimate.
- Thin margins stand: flat setup of +8.1 ps at SS on the host data inputs
  through the parity check, and partition hold of +4.4 ps at FF on input
  ports with a zero minimum budget (run record r10).
- The partition has 9,296 cells against the 21,000 planned, and nothing was
  added to reach the plan.
- The port timing of section 8 of the integration notes is read at a zero
  clock transition and without clock uncertainty, and the TT view is written
  but not read back.
