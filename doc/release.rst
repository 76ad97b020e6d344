..
   ==========================================================================
   release.rst : release 1.1 of the block, deliverables and state
   ==========================================================================

=============================
Lazulite-WDS release 1.1
=============================

Release 1.1 hands Lazulite-WDS to chip integration as the hard block
``wds_top`` of 380.16 × 180.36 µm, which contains four copies of the
hardened partition ``wds_pc`` and 16 SRAM macros. It is release 1.0 with one
functional ECO on the routed partition. Every figure below comes from run
r15, ``make signoff`` with ``--record`` on a clean checkout of commit
9e43cb6, and ``make handoff`` on the same checkout. Release 1.0's figures
come from its run r12 on commit 34789c4.

1. Change
=========

The host FIFO's clear in release 1.0 was correct only while every crossing
of the clear took 2 or 3 edges of its receiving clock. With a crossing of 4
edges and ``ck_wr`` faster than ``ck_core``, the cleared write pointer copy
arrived one edge after the acknowledge fell, and the head opened over an
entry that the clear had discarded. Release 1.1 makes each side wait for a
state that it observes. The core holds its acknowledge, and the head with
it, until the write pointer copy reads 0, and the write side restarts only
once the read pointer copy reads 0. A review of that change found that after
power-up an acknowledge left up by the unknown start could then outlast a
short host reset and swallow its request, so a stopped write side also asks
for a clear while the read pointer copy is not 0. The ports, the pointers
and the synchronizers are unchanged. The change is described in
``eco/README.rst`` and in the Lazulite-WDS specification, section 3.1.

The change is kept as a patch on the frozen RTL (``eco/``), and ``rtl/``
stays at release 1.0. The layout takes it as an ECO on release 1.0's routed
partition (``flow/13_eco.tcl``, ``make eco``). The patched RTL is
synthesized, and the cones of the three changed registers (``ack``,
``wr_req`` and ``wr_run``) are copied into the routed database, joined to
the same-named registers. The dead gates are removed, the new cells are
placed with every other cell locked, the changed nets are routed
incrementally and the fill is restored. The top's own layout is not
changed. Its database is read again from release 1.0's DEF around the
partition's new abstract, and only its GDS and views are written again.

2. Sign-off
===========

The sign-off command's verdict on each level, under the configurations of
release 1.1, is given in the table below.

===============  ==============  =================================================
Configuration    Verdict         Open
===============  ==============  =================================================
``wds_pc_eco``   SIGNOFF PASS    nothing, 28 checks passed, the frozen check and
                                 the ECO's goals among them
``wds_top_eco``  SIGNOFF OPEN    slack of the host-clock ports and the frozen
                                 check, both faults of the sign-off command
                                 (section 6); 28 checks passed
===============  ==============  =================================================

The top is therefore not signed off. Flat timing of the whole block in both
modes at SS and FF stands in for the open slack check and passes, as do the
skew schedule, the layout budgets, the scan shift of every chain and the
four-state check after reset, all run on the ECO'd partition. ``make
eco-top-same`` stands in for the top's frozen check.

The ECO's frozen check compares the final partition with release 1.0's
routed DEF. Ports, pins, pin order, outline, clock tree and the placement
of every existing cell are unchanged, and only the four removed gates are
listed as exceptions. Its figures are listed in the table below, against
the goals that the estimate of ``eco/README.rst`` set before the run.

=================  ========  ====
Figure             Measured  Goal
=================  ========  ====
cells added        13        16
cells removed      4         6
cells resized      0         2
cells moved        0         0
nets rerouted      43        70
=================  ========  ====

3. Before and after
===================

The figures of both releases are listed in the table below. Slack is in
ps, and the partition's slack is its own sign-off.

===================================  ======================  ======================
Figure                               Release 1.0 (r12)       Release 1.1 (r15)
===================================  ======================  ======================
Partition cells, synthesis           9,296                   9,437
Partition cells, placed              12,437                  12,446
Partition setup, SS / FF             +24.0 / +114.6          +24.0 / +114.6
Partition hold, SS / FF              +20.2 / +4.4            +20.0 / +4.3
Top setup / hold, own, SS            -182.0 / -125.9 (open)  -183.3 / -126.0 (open)
Flat setup, func, SS / FF            +8.1 / +191.5           +8.0 / +190.8
Flat hold, func, SS / FF             +21.9 / +6.0            +21.9 / +6.0
Flat setup / hold, shift, SS         +299.3 / +21.9          +299.3 / +21.9
IR drop, partition                   0.29%                   0.29%
IR drop, top, VDD / VSS              1.95% / 1.69%           1.95% / 1.69%
Power, top                           98.7 mW                 98.7 mW
Hold buffers, block                  4.65%                   4.65%
SRAM offsets, SS                     83.1 to 85.8            83.1 to 85.8
``hw{p}_rdy`` clock-to-output, SS    400.1 to 598.2          410.3 to 599.1
===================================  ======================  ======================

The partition's worst hold at FF moved by 0.1 ps to a scan input of the
acknowledge synchronizer, because the routing around the new cells moved
the latest ``ck_wr`` arrival by 0.2 ps at FF. The new gates load the run
flag's output, so ``hw{p}_rdy`` changes 10 ps later at its earliest, which
gives the host more hold margin and moves its latest edge by 0.9 ps. Run
record r15 in ``runs/README.rst`` gives the rest.

4. Deliverables
===============

Each deliverable of the statement of work is listed in the table below with
its state in this release.

==========================  ========================================  =====================================
Deliverable                 Where                                     State
==========================  ========================================  =====================================
RTL                         ``rtl/`` (release 1.0, frozen at          patched copy proved equal to the
                            4679c9e) and ``eco/`` (the patch)         ECO'd partition (equiv, rtl)
Testbench                   ``tb/``, ``tests/unit/``,                 20 bench runs pass at the top; lines
                            ``tests/mutants/``                        100%, branches 99.5%; mutants 30 of
                                                                      30 at both levels, 35 of 36 targeted
                                                                      FIFO mutants (one proved equivalent)
Constraints by mode         ``constraints/``, ``func`` and ``shift``  unchanged; sdc, constrained and
                            for each level                            exceptions checks pass at both levels
Synthesis and layout        ``tools/synth.tcl``, ``flow/``, one       release 1.0 by ``make layout``,
scripts                     script a stage, driven by make            release 1.1 by ``make eco``
ECO scripts                 ``flow/13_eco.tcl``,                      the clear change on the routed
                            ``flow/13_eco_top.tcl``                   partition, 13 cells added
Scan                        ``flow/5_scan_swap.tcl``,                 23 chains, longest 1,051 flops, each
                            ``flow/7_scan_stitch.tcl``                flushed in simulation
Skew schedule               ``doc/skew_schedule.rst``                 16 SRAM offsets within 15 ps of
                                                                      intent, slack met on both sides
Hold-buffer area            ``make budgets``                          4.65% of the block's standard-cell
                                                                      area, against 10%
GDS, LEF, timing views,     ``make handoff``                          written from release 1.1; the top's
netlists, SPEF, SDC                                                   LEF and SS and FF views read back
Integration notes           ``doc/integration.rst``                   release 1.1's port timing, clocking,
                                                                      power, scan and open items
==========================  ========================================  =====================================

The hand-off files and their sizes in bytes are listed in the table below,
as ``make handoff`` wrote them after run r15.

=============================  =====================================
File                           Bytes
=============================  =====================================
``skew_schedule.rst``          9,422
``wds_pc/wds_pc.gds``          16,612,044
``wds_pc/wds_pc.lef``          174,066
``wds_pc/wds_pc.v``            1,648,230
``wds_pc/wds_pc_ff.lib``       3,252,283
``wds_pc/wds_pc_ff.spef``      11,772,297
``wds_pc/wds_pc_func.sdc``     488,125
``wds_pc/wds_pc_shift.sdc``    492,032
``wds_pc/wds_pc_ss.lib``       3,279,339
``wds_pc/wds_pc_ss.spef``      11,772,298
``wds_pc/wds_pc_tt.lib``       3,270,576
``wds_pc/wds_pc_tt.spef``      11,772,294
``wds_top/wds_top.gds``        61,995,164
``wds_top/wds_top.lef``        355,707
``wds_top/wds_top.v``          2,192,257
``wds_top/wds_top_ff.lib``     6,203,498
``wds_top/wds_top_ff.spef``    63,121,327
``wds_top/wds_top_func.sdc``   909,865
``wds_top/wds_top_shift.sdc``  848,287
``wds_top/wds_top_ss.lib``     6,378,002
``wds_top/wds_top_ss.spef``    63,121,327
``wds_top/wds_top_tt.lib``     6,220,088
``wds_top/wds_top_tt.spef``    63,121,327
``manifest.txt``               sizes and MD5 sums of the files above
=============================  =====================================

The partition's GDS, netlist, timing views and SPEF changed with the ECO,
and its LEF and constraints are byte for byte release 1.0's. The top's
LEF, netlist and SPEF hold the same lines and parasitics as release 1.0's in
another order, since the top's database is read again from its DEF. Its
written-out constraints count the host port budgets from the partition's
new clock means, which moved by 0.1 ps.

``make handoff`` reads every one of these files back before it copies
them (Lazulite-WDS integration notes, section 1.1). The GDS is read in
KLayout against the LEF and the kit's layers, the LEF in OpenROAD, and the
Liberty views, the netlists with the SPEF of each corner and the
constraints of both modes in OpenSTA. A read that fails stops
``make handoff`` with a non-zero status before ``build/handoff/`` is
replaced, and its log under ``build/handoff_read/`` names the fault.

5. Release 1.0
==============

Release 1.0 stays buildable. ``make layout`` builds its databases from
``rtl/`` and its constraints and flow, unchanged, and run r15 rebuilt them
byte for byte as r12 had. The ECO reads them as its start. A checkout of
commit 34789c4 gives release 1.0 whole, with its own ``make signoff`` and
``make handoff``. Its sign-off configurations (``signoff/wds_pc.toml``,
``signoff/wds_top.toml``) are kept, and ``make signoff RELEASE=1.0`` and
``make handoff RELEASE=1.0`` select them and release 1.0's files. That form
was not run for this release.

6. Open items and weaknesses
============================

The sign-off command counts the port budgets of a level from the mean
clock arrival at that level's own registers and leaves the registers of
blocks out. ``ck_wr0`` to ``ck_wr3`` reach registers only inside the
partitions, so the top's own check times the host ports and the host-clock
scan ports from the ideal clock edge, while each partition's view carries
its own insertion. It reports hold misses of up to 126 ps at 1,076 inputs
and output setup misses of up to 183 ps at 12 outputs at SS. The
specification counts these budgets from the registers' mean arrival, which
flat timing sees. The command's frozen check stops when the final layout
equals its start, which is the case for the top of release 1.1. Both items
stay open in ``signoff/pending``.

The weaknesses that stand in this release are listed below.

- The clear is proved for crossings of 2 to 4 edges. With 5 edges both
  releases fail in the pointer copies, where two writes within one
  ``ck_core`` cycle can leave the write pointer copy at no Johnson code.
- Power-up from an unknown state is not fully closed. At a clock ratio of
  3, release 1.1 loses bursts when the power-up leaves a request pulse in
  the core's request synchronizer, a stale acknowledge and the write
  pointer at 0, because the write side takes the pulse's acknowledge for
  its own (design review row E8, shown by ``make model-power-pulse`` and
  confirmed in simulation). Release 1.0 loses bursts from such starts and
  from more. The fix was not made after the release run. Release 1.1 also
  fails from many starts with ``ck_wr`` five times as fast as ``ck_core``,
  outside the allowed range (rows E5 to E7).
- The kit's SRAM has no layout and only a typical Liberty view, taken with a
  10% derate, so the GDS holds it as an empty box and every SRAM timing
  figure is an estimate.
- Thin margins stand: flat setup of +8.0 ps at SS on the host data inputs
  through the parity check, and partition hold of +4.3 ps at FF on a scan
  input with a zero minimum budget.
- The partition has 9,437 cells against the 21,000 planned, and nothing was
  added to reach the plan.
- The port timing of section 8 of the integration notes is read at a zero
  clock transition and without clock uncertainty, and the TT view is written
  but not read back.
