..
   ==========================================================================
   release.rst : release 1.2 of the block, deliverables and state
   ==========================================================================

=============================
Lazulite-WDS release 1.2
=============================

Release 1.2 hands Lazulite-WDS to chip integration as the hard block
``wds_top`` of 380.16 × 180.36 µm, which contains four copies of the
hardened partition ``wds_pc`` and 16 SRAM macros. It is release 1.0 with two
functional ECOs on the routed partition, the second stacked on the first.
Every figure below comes from run r16, ``make signoff`` with ``--record`` on
a clean checkout of commit c298115, and ``make handoff`` on the same
checkout. Release 1.1's figures come from its run r15 on commit 9e43cb6.

1. Change
=========

Release 1.1 made the host FIFO's clear independent of how many edges each
crossing takes (``eco/wds_host_fifo_clear.patch``). It still lost bursts
after a power-up that left a request pulse in the core's request
synchronizer, a stale acknowledge and the write pointer at 0, at a clock
ratio of 3. The core answered the pulse, its acknowledge dropped for one
``ck_core`` cycle, the write side took that acknowledge for its own and
restarted in the gap, and the acknowledge of the real request then cleared
the write pointer under accepted bursts (design review, row E8).

Release 1.2 lets the acknowledge rise only while the partition's
synchronized core reset is released
(``eco/wds_host_fifo_core_reset.patch``). The core reset is asserted at
power-up for at least 8 cycles, so the pulse leaves the synchronizer
before any acknowledge can rise, and every acknowledge answers a request
that the write side sent. A core reset in mid-traffic only delays the rise
and never lowers the acknowledge. The FIFO gets the partition's existing
core reset net as a new input of ``wds_host_fifo``. The partition's ports,
pointers, synchronizers and entries are unchanged, and a core reset still
keeps the FIFO's contents. A host clear that overlaps a core reset now ends
only after the core reset. The change is described in ``eco/README.rst``
and in the Lazulite-WDS specification, sections 2.3 and 3.1.

Both patches apply in order to a copy of ``rtl/``, which stays at release
1.0. The same scripted stage (``flow/13_eco.tcl``) that made release 1.1 on
release 1.0's routed partition makes release 1.2 on release 1.1's, with the
settings of ``flow/wds_pc/eco2.tcl``: the cone of ``ack`` is copied from
the twice-patched netlist, the dead gates are removed, the new cells are
placed with every other cell locked, the changed nets are routed
incrementally and the fill is restored. The top's own layout is release
1.0's, and only its GDS and views are written again.

2. Sign-off
===========

The sign-off command's verdict on each level, under the configurations of
release 1.2, is given in the table below.

================  ==============  =================================================
Configuration     Verdict         Open
================  ==============  =================================================
``wds_pc_eco2``   SIGNOFF PASS    nothing, 28 checks passed, the frozen check and
                                  the ECO's goals among them
``wds_top_eco2``  SIGNOFF OPEN    slack of the host-clock ports and the frozen
                                  check, both faults of the sign-off command
                                  (section 6); 28 checks passed
================  ==============  =================================================

The top is therefore not signed off. Flat timing of the whole block in both
modes at SS and FF stands in for the open slack check and passes, as do the
skew schedule, the layout budgets, the scan shift of every chain and the
four-state check after reset, all run on the release 1.2 partition and
RTL. ``make eco2-top-same`` stands in for the top's frozen check.

The ECO's frozen check compares the final partition with release 1.1's
routed DEF. Ports, pins, pin order, outline, clock tree and the placement
of every existing cell are unchanged, and only the three removed gates are
listed as exceptions. Its figures are listed in the table below, against
the goals that the estimate of ``eco/README.rst``, section 3.2, set before
the run.

=================  ========  ====
Figure             Measured  Goal
=================  ========  ====
cells added        6         8
cells removed      3         3
cells resized      0         1
cells moved        0         0
nets rerouted      20        30
=================  ========  ====

3. Before and after
===================

The figures of both ECO releases are listed in the table below. Slack is in
ps, and the partition's slack is its own sign-off.

===================================  ======================  ======================
Figure                               Release 1.1 (r15)       Release 1.2 (r16)
===================================  ======================  ======================
ECO cells added / removed / resized  13 / 4 / 0              6 / 3 / 0
ECO nets rerouted                    43                      20
Partition cells, synthesis           9,437                   9,454
Partition setup, SS / FF             +24.0 / +114.6          +24.0 / +114.8
Partition hold, SS / FF              +20.0 / +4.28           +20.0 / +4.21
Top setup / hold, own, SS            -183.3 / -126.0 (open)  -183.3 / -126.0 (open)
Flat setup, func, SS / FF            +8.0 / +190.8           +8.0 / +190.8
Flat hold, func, SS / FF             +21.9 / +6.0            +21.9 / +6.0
Flat setup / hold, shift, SS         +299.3 / +21.9          +299.3 / +21.9
IR drop, partition / top             0.29% / 1.95%           0.29% / 1.95%
Power, top                           98.7 mW                 98.7 mW
Hold buffers, block                  4.65%                   4.65%
Mutants, partition / top             100% / 100%             100% / 100%
Coverage, lines / branches, top      100% / 99.5%            100% / 99.5%
Targeted FIFO mutants                35 of 36                46 of 47
===================================  ======================  ======================

The partition's worst hold at FF fell by 0.07 ps with the same path cells
and delays as before, because the sign-off command's port budgets took a
different reference register after the mean ``ck_core`` arrival moved by
0.001 ps. Run record r16 in ``runs/README.rst`` gives the detail.

4. Deliverables
===============

Each deliverable of the statement of work is listed in the table below with
its state in this release.

==========================  ========================================  =====================================
Deliverable                 Where                                     State
==========================  ========================================  =====================================
RTL                         ``rtl/`` (release 1.0, frozen at          twice-patched copy proved equal to
                            4679c9e) and ``eco/`` (two patches)       the ECO'd partition (equiv, rtl)
Testbench                   ``tb/``, ``tests/unit/``,                 20 bench runs pass at the top; lines
                            ``tests/mutants/``                        100%, branches 99.5%; mutants 30 of
                                                                      30 at both levels, 46 of 47 targeted
                                                                      FIFO mutants (one proved equivalent)
Constraints by mode         ``constraints/``, ``func`` and ``shift``  unchanged; sdc, constrained and
                            for each level                            exceptions checks pass at both levels
Synthesis and layout        ``tools/synth.tcl``, ``flow/``, one       release 1.0 by ``make layout``,
scripts                     script a stage, driven by make            releases 1.1 and 1.2 by ``make eco``
ECO scripts                 ``flow/13_eco.tcl``,                      both changes on the routed
                            ``flow/13_eco_top.tcl``                   partition, 13 and 6 cells added
Scan                        ``flow/5_scan_swap.tcl``,                 23 chains, longest 1,051 flops, each
                            ``flow/7_scan_stitch.tcl``                flushed in simulation
Skew schedule               ``doc/skew_schedule.rst``                 16 SRAM offsets within 15 ps of
                                                                      intent, slack met on both sides
Hold-buffer area            ``make budgets``                          4.65% of the block's standard-cell
                                                                      area, against 10%
GDS, LEF, timing views,     ``make handoff``                          written from release 1.2; every
netlists, SPEF, SDC                                                   view of both levels read back
Integration notes           ``doc/integration.rst``                   release 1.2's port timing, clocking,
                                                                      power, scan and open items
==========================  ========================================  =====================================

The hand-off files and their sizes in bytes are listed in the table below,
as ``make handoff`` wrote them after run r16.

=============================  =====================================
File                           Bytes
=============================  =====================================
``skew_schedule.rst``          9,432
``wds_pc/wds_pc.gds``          16,614,556
``wds_pc/wds_pc.lef``          174,066
``wds_pc/wds_pc.v``            1,648,530
``wds_pc/wds_pc_ff.lib``       3,252,277
``wds_pc/wds_pc_ff.spef``      11,775,588
``wds_pc/wds_pc_func.sdc``     488,125
``wds_pc/wds_pc_shift.sdc``    492,032
``wds_pc/wds_pc_ss.lib``       3,279,379
``wds_pc/wds_pc_ss.spef``      11,775,589
``wds_pc/wds_pc_tt.lib``       3,270,537
``wds_pc/wds_pc_tt.spef``      11,775,585
``wds_top/wds_top.gds``        61,997,676
``wds_top/wds_top.lef``        355,707
``wds_top/wds_top.v``          2,192,257
``wds_top/wds_top_ff.lib``     6,203,682
``wds_top/wds_top_ff.spef``    63,121,327
``wds_top/wds_top_func.sdc``   909,865
``wds_top/wds_top_shift.sdc``  848,287
``wds_top/wds_top_ss.lib``     6,377,894
``wds_top/wds_top_ss.spef``    63,121,327
``wds_top/wds_top_tt.lib``     6,220,096
``wds_top/wds_top_tt.spef``    63,121,327
``manifest.txt``               sizes and MD5 sums of the files above
=============================  =====================================

The partition's GDS, netlist, timing views and SPEF changed with the second
ECO, and its LEF and constraints are byte for byte those of the releases
before. The top's LEF, netlist, SPEF and constraints are byte for byte
release 1.1's; its GDS holds the new partition and its timing views the
partition's new arcs.

``make handoff`` reads every one of these files back before it copies
them (Lazulite-WDS integration notes, section 1.1). The GDS is read in
KLayout against the LEF and the kit's layers, the LEF in OpenROAD, and the
Liberty views, the netlists with the SPEF of each corner and the
constraints of both modes in OpenSTA. A read that fails stops
``make handoff`` with a non-zero status before ``build/handoff/`` is
replaced, and its log under ``build/handoff_read/`` names the fault.

5. Releases 1.0 and 1.1
=======================

Both earlier releases stay buildable. ``make layout`` builds release 1.0's
databases from ``rtl/`` with its constraints and flow, unchanged, and run
r16 rebuilt them as r15 had. ``make eco`` then builds release 1.1 under
``build/eco/`` and release 1.2 under ``build/eco2/``, each ECO reading the
routed partition of the release before as its start. ``make signoff
RELEASE=1.1`` and ``make handoff RELEASE=1.1`` select release 1.1's
configurations and files, and ``RELEASE=1.0`` release 1.0's; neither form
was run for this release. A checkout of commit 9e43cb6 gives release 1.1
whole, and one of 34789c4 release 1.0, each with its own ``make signoff``.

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
equals its start, which is the case for the top of release 1.2, whose
DEF equals release 1.1's. Both items
stay open in ``signoff/pending``.

The weaknesses that stand in this release are listed below.

- The clear is proved for crossings of 2 to 4 edges. With 5 edges both
  releases fail in the pointer copies, where two writes within one
  ``ck_core`` cycle can leave the write pointer copy at no Johnson code.
- Power-up with a synchronizer bit resolving late is not closed, in
  release 1.2 as in 1.1. At a ratio of 1/3 the head can be valid over an
  unwritten entry at ``ck_core`` edge 15, the first pop after the top's
  core reset of 8 cycles, and the core then launches it as a burst, and the
  host's restart can take longer than 12 cycles (design review, row E9,
  found by the clear model and in a fresh review's simulation). The model
  proves the data safe with the first pop at edge 21. A longer power-up core
  reset, a core reset released only after every host reset, or a head held
  closed until the first clear would close it, and none was made.
- A host clear that overlaps a core reset ends only after the core reset,
  so at power-up ``hw{p}_rdy`` counts from the later release, and during an
  overlap the 12 cycles of the interface, section 9.3, do not hold.
- The late-synchronizer bench on release 1.2 (``make
  bench-late-sync-eco2``) fails 3 of its 8 seeds with ``hw{p}_rdy`` unknown
  for a cycle at power-up, where some bits of the write pointer copy still
  hold the simulation's unknown start. The same seeds pass from random
  two-state starts. The failing run is kept as a listed miss, and the FIFO
  mutants of release 1.2 take seeds 3 to 6 of it.
- The model starts each flop of the write pointer copy at 0 or at code 1
  and takes the partition's core reset as asserted from the first edge;
  the fresh review's simulation found the reset can still show its
  power-up value at that edge, and passed those cases.
- The kit's SRAM has no layout and only a typical Liberty view, taken with a
  10% derate, so the GDS holds it as an empty box and every SRAM timing
  figure is an estimate.
- Thin margins stand: flat setup of +8.0 ps at SS on the host data inputs
  through the parity check, and partition hold of +4.3 ps at FF on a scan
  input with a zero minimum budget (+4.2 ps in release 1.2).
- The partition has 9,454 cells against the 21,000 planned, and nothing was
  added to reach the plan.
- The port timing of section 8 of the integration notes is read at a zero
  clock transition and without clock uncertainty.
