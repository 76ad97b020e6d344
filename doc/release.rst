..
   ==========================================================================
   release.rst : releases of the block, deliverables and state
   ==========================================================================

=======================
Lazulite-WDS releases
=======================

Lazulite-WDS is handed to chip integration as the hard block ``wds_top`` of
380.16 × 180.36 µm, which contains four copies of the hardened partition
``wds_pc`` and 16 SRAM macros. The RTL in ``rtl/`` is frozen at commit
4679c9e as release 1.0. Every later release is a patch in ``eco/`` that is
applied as a functional ECO on the routed partition of the release before,
and the top's own layout stays release 1.0's. Release 2.0 is the 10 Gb/s
grade at 0.800 ns, a new layout of both levels from release 1.4's function
in the same die, release 2.1 signs that layout off with a corrected
testbench, release 2.2 lays the grade out anew from the same sources
and constraints, release 2.3 gates each SRAM's clock by its chip enable
in a new layout of both levels, and release 2.4 gates each SRAM's write
data by its write enable in a new top on release 2.3's partition. The releases are listed in the table below, newest first,
each with the run that gives its figures and its last CI run on a clean
clone with an empty HOME.

=======  ==============================================  ===========  ========================
Release  Change                                          Run, commit  CI
=======  ==============================================  ===========  ========================
2.4      10 Gb/s grade with gated SRAM write data, a     r23 00615ea  4f247f6, 870 s, 24 of 24
         new top; power target met on the full basis
2.3      10 Gb/s grade with gated SRAM clocks, laid out  r22 2f94dc6  372fbfb, 734 s, 19 of 19
         anew; power target met
2.2      10 Gb/s grade laid out anew: hold buffers and   r21 4c7827a  570625f, 791 s, 15 of 15
         budgets fixed at their traced causes
2.1      testbench reset guard; grade signed off at      r20 e8c0023  af34b15, 1,060 s, 15 of 15
         0.800 ns on release 2.0's layout
2.0      10 Gb/s grade at 0.800 ns, both levels anew     r19 2eb7a24  6e5398c, 901 s, 12 of 12
1.4      release 1.3's new flops on the scan chains      r18 10462ff  3fcaa93, 1,002 s, 15 of 15
1.3      the head waits for the write side's run flag    r17 08706d7  c2ae647, 1,337 s, 15 of 15
1.2      the clear acknowledge waits for the core reset  r16 c298115  7991c8e, 834 s, 15 of 15
1.1      the clear no longer depends on crossing edges   r15 9e43cb6  fe8ffa3, 883 s, 15 of 15
1.0      first hand-off                                  r12 34789c4  34789c4, 628 s, 9 of 9
=======  ==============================================  ===========  ========================

Each release stays buildable. ``make layout`` builds release 1.0 from
``rtl/`` with its own constraints and flow, and ``make eco`` then builds
release 1.1 under ``build/eco/``, release 1.2 under ``build/eco2/``,
release 1.3 under ``build/eco3/`` and release 1.4 under ``build/eco4/``,
each ECO reading the routed partition of the release before as its start.
``make signoff`` and ``make handoff`` take release 1.4, the newest of the
9 Gb/s grade, ``RELEASE=1.3``, ``1.2``, ``1.1`` or ``1.0`` selects an
earlier one, and ``RELEASE=2.1`` or ``2.0`` the 10 Gb/s grade, which
``make g10`` builds under ``build/g10/`` (both select the same layout and
configurations, and 2.0's verdicts came from its own testbench).
``RELEASE=2.2`` selects release 2.2's layout, which ``make g10
RELEASE=2.2`` builds under ``build/g22/``, and its configurations
``wds_pc_10g_22`` and ``wds_top_10g_22``, and ``RELEASE=2.3`` selects
release 2.3's sources, layout (``build/g23/``) and configurations
``wds_pc_10g_23`` and ``wds_top_10g_23``. ``RELEASE=2.4`` selects
release 2.4's sources, its top (``build/g24/``, with release 2.3's
partition linked) and the configurations ``wds_pc_10g_23`` and
``wds_top_10g_24``. A
checkout of the release's commit gives it whole, with its own ``make
signoff``.


Release 2.4
===========

Every figure of this release comes from run r23, ``make signoff
RELEASE=2.4`` with ``--record`` on a clean checkout of commit 00615ea,
whose own steps include the traces of the write data, the SRAM bus inputs,
the power on the full basis and the hand-off read-back. Release 2.4
changes the top's sources once: each SRAM's ``wd_in`` is ``mw_data``
ANDed with that SRAM's write enable, one ``AND2x2_ASAP7_75t_R`` for each of
the 4,096 data pins (specification, section 13.15). The proof ``make
g10-wdata-gate-proof RELEASE=2.4`` shows each SRAM's ``wd_in`` equal to
``mw_data`` at every ``ck_core`` edge with its ``we_in`` high and 0 at every
edge with its write enable low, which with the SRAM model gives release
2.3's ports cycle for cycle. The partition is release 2.3's, unchanged.
The grade's sources are frozen again at commit 414bb5e, after the function
checks passed at 0.800 ns.

The verdicts of the run are listed below::

   release 2.4
   wds_pc_10g_23    SIGNOFF PASS wds_pc_10g_23: 26 passed
   wds_top_10g_24   SIGNOFF OPEN wds_top_10g_24 (not signed off): 27 passed; open: slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS
   trace-sram-edges-fails PASS
   trace-sram-data  PASS
   trace-sram-bus-fails PASS
   trace-sram-timed-fails PASS
   trace-power-full PASS
   handoff          PASS

The partition is signed off. The top is open on the ``tool:`` row
``wds_top_10g_24:slack`` alone: the command times the host ports from the
ideal edge (output setup -181.4 ps at SS at ``hw3_rdy``, hold -99.8 ps at
SS at 1,070 host inputs), and flat timing stands in and passes. The block
draws 78.5 mW at TT on the sign-off workload by the command, 78.9 mW with
the nets that partitions drive and 100.1 mW on the full basis, which adds
the SRAM bus inputs counted with the layout's timing (21.2 mW, 13.4 mW of
it at zero delay), against the target of 102.8 mW; release 2.3 drew
107.0 mW on that basis. The write-data gates have at least +93.6 ps of
setup at SS and +67.9 ps of hold at FF at the SRAM pins, the SRAM offsets
are 76.4 to 79.2 ps at SS and 48.5 to 50.5 ps at FF, and the top's SLVT
cells fell from 1,334 to 1.

Open in this release: the top's ``tool:`` slack row, the command's
omission of the SRAM bus inputs and of the nets that partitions drive
(counted by the project's own checks), the gates' pulses where the enable
of the SRAM just written falls after the data (6.95 mW by the bound), a
top mutant on the inverted clock of one SRAM clock gate that the bench
keeps alive and the clock gate proof kills, and the items of the README.

Release 2.3
===========

Every figure of this release comes from run r22, ``make signoff
RELEASE=2.3`` with ``--record`` on a clean checkout of commit 2f94dc6,
with ``make handoff RELEASE=2.3`` (22 reads passed) and the traces on the
same checkout. Release 2.3 changes the grade's sources once: each SRAM's
clock passes an ``ICGx1_ASAP7_75t_L`` gate enabled by that SRAM's chip
enable, with its test enable tied low (specification, section 13.14). The
gate proof (``make g23-gate-proof``) shows each gated clock rising exactly
at the ``ck_core`` edges at which its SRAM's ``ce`` is 1, which with the
SRAM model gives release 2.2's ports cycle for cycle. The grade's sources
are frozen again at commit cebc222 after the function checks of run r22
passed at 0.800 ns.

The verdicts of the run are listed below::

   release 2.3
   wds_pc_10g_23    SIGNOFF PASS wds_pc_10g_23: 26 passed
   wds_top_10g_23   SIGNOFF OPEN wds_top_10g_23 (not signed off): 27 passed; open: slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

The partition is signed off. The top is open on the ``tool:`` row
``wds_top_10g_23:slack`` alone: the command times the host ports from the
ideal edge (output setup -179.8 ps at SS at ``hw3_rdy``, hold -99.6 ps at
SS at 1,070 host inputs), and flat timing stands in and passes. The block
draws 79.0 mW at TT on the sign-off workload by the command (110.8 mW in
release 2.2) and 79.4 mW with the top's nets that partition outputs drive,
against the target of 102.8 mW. The SRAMs' clock pins take 21.57 mW, equal
within 0.1 % to the 41,760 clock transitions that a rerun of the workload
counts at the 16 SRAM pins times 1.345 pJ. The SRAM offsets are 75.4 to
80.5 ps at SS and 47.8 to 51.1 ps at FF, and the 16 gates' enables pass
their clock gating checks at SS and FF in both modes (+106.9 ps setup at
SS, +218.9 ps hold at FF).

Open in this release: the top's ``tool:`` slack row, the SRAM view's
bus-input energy that the command charges to no pin (about 26.8 mW), a
top mutant on the inverted clock of one gate that the bench keeps alive
and the gate proof's bad case kills, and the items of the README.

Release 2.2
===========

Every figure of this release comes from run r21, ``make signoff
RELEASE=2.2`` with ``--record`` on a clean checkout of commit 4c7827a, and
``make handoff RELEASE=2.2`` and ``make trace RELEASE=2.2`` on the same
checkout.

2.2.1 Change
------------

Release 2.2 changes the layout of both levels and no design file, limit or
constraint. The trace of release 2.1 (specification, section 13.12) found
four causes, each now fixed in the layout flow (section 13.13). The
partition's chains are stitched again along the FIFO entries' clock gates
once the cells are legal, so that scan links no longer cross gates by the
thousand. The top times each corner in a constraint mode of its own, so
that the host inputs' hold at SS is no longer read 84 ps short. Hold is
repaired with delay cells and the partition's repair aims at 8 ps. The
top buffers the partition's write data and its other outputs of 4 fF at
their pins, so that the nets keep the partition's load and their
switching is counted. The chains' order is new (Lazulite-WDS integration
notes, section 14.1).

2.2.2 Sign-off
--------------

The sign-off command's verdict on each level is given in the table below.

===================  ==============  =================================================
Configuration        Verdict         Open
===================  ==============  =================================================
``wds_pc_10g_22``    SIGNOFF PASS    none; 27 checks passed
``wds_top_10g_22``   SIGNOFF OPEN    slack of the host ports (a fault of the
                                     command); 28 checks passed
===================  ==============  =================================================

The partition is signed off. The top is not: its slack check times the
host ports from the ideal edge while each partition's view adds its
insertion, a fault of the command kept as the ``tool:`` row
``wds_top_10g_22:slack`` with this layout's figures (output setup
-153.5 ps at the four ``hw*_rdy``, hold -104.6 ps at SS at 1,070 host
inputs). Its check of levels passes on the partition's run, and every
other check passes. Flat timing stands in for the top's slack and passes
in both modes at SS and FF (func +27.8 / +21.6 ps at SS, +156.9 / +7.9 ps
at FF), as do the skew schedule (``doc/skew_schedule_10g_22.rst``), the
layout budgets, the scan shift of every chain and the four-state check.
The command measured 96.7 % of all mutants and 100 % of control mutants
at each level, and 100 % of lines and branches. ``make handoff
RELEASE=2.2`` read back 22 views, and on the same checkout ``make g10
RELEASE=2.1`` rebuilt release 2.1's final DEFs equal to r19's.

2.2.3 Targets
-------------

The three targets of the release are listed in the table below against
release 2.1.

=========================================  ==============  ==============  ==========
Target                                     Release 2.1     Release 2.2     Goal
=========================================  ==============  ==============  ==========
block hold buffers, share of cell area     4.82 %          1.83 %          2.5 %
partition hold at FF                       +3.8 ps         +8.0 ps         +6.0 ps
block power at TT, sign-off command        108.2 mW        110.8 mW        102.8 mW
block power with partition-driven nets     113.1 mW        112.7 mW
=========================================  ==============  ==============  ==========

The hold targets are met. The power target is not. The command's figure
of release 2.1 left out 4.9 mW on the top's nets that the partitions
drive, and release 2.2's buffers at the partition pins bring 3.1 mW of it
into the count, so on the same complete basis the block went from 113.1
to 112.7 mW. Three attempts at power (the fixes, power recovery on cells
with slack, and larger clock-tree leaves) are given in the specification,
section 13.13, with what limits the block: the SRAMs' clock pins take
54.8 mW and the registers 20.8 mW, and neither is reached by the layout
while the RTL stays frozen.

Release 2.1
===========

Every figure of this release comes from run r20, ``make signoff
RELEASE=2.1`` with ``--record`` on a clean checkout of commit e8c0023, and
``make handoff RELEASE=2.1`` on the same checkout. The layout is release
2.0's: the final DEFs of both levels equal r19's byte for byte (``make
g10-layout-same``), so the pictures and layout figures of release 2.0
stand.

2.1.1 Change
------------

Release 2.1 changes the testbench and no design file. Release 2.0's bench
asserted a host reset of ``rst_wr_tail`` a set time before a ``ck_core``
edge with no guard, and at 0.800 ns it fell in the time step of PC 0's
host strobe, so the strobe read ``hw_rdy`` before the reset was evaluated.
Every reset edge of the bench now waits until it is 4 ps clear of every
strobe, edge and drive check of every clock, and a reset edge inside that
guard stops the run with its own message. Only stimulus times moved. The
run ``rst_tail`` takes ``ck_wr0`` at the picosecond at or below a third of
the period, 0.266 ns at 0.800 ns, because at 0.267 ns the tail of a clear
is too short for its second reset and mutant 94 of the partition survived.
Both changes are described in the Lazulite-WDS top-level testbench,
sections 8.1 and 11, and rows G15 and G16 of the design review. The
testbench is the project's own again, and only the limits of the four
levels stay locked.

2.1.2 Sign-off
--------------

The sign-off command's verdict on each level is given in the table below.

================  ==============  =================================================
Configuration     Verdict         Open
================  ==============  =================================================
``wds_pc_10g``    SIGNOFF PASS    none; 27 checks passed
``wds_top_10g``   SIGNOFF OPEN    slack of the host ports (a fault of the
                                  command); 28 checks passed
================  ==============  =================================================

The partition is signed off. The top is not: its slack check still times
the host ports from the ideal edge while each partition's view adds its
insertion, a fault of the command kept as a ``tool:`` row in
``signoff/pending`` and retried on this run with r19's figures (output
setup -159.4 ps at the four ``hw*_rdy``, hold -111.9 ps at SS at 1,072 host
inputs). Its check of levels passes on the partition's run, and every
other check passes. Flat timing stands in for the top's slack and passes
in both modes at SS and FF, as do the skew schedule, the layout budgets,
the scan shift of every chain and the four-state check. All 12 runs of the
testbench pass at 0.800 ns on the RTL and on the synthesized and final
netlists from every start. The command measured 96.7 % of all mutants and
100 % of control mutants at each level by the design's own testbench, and
100 % of lines and branches at both, at or above release 1.4's. Release
1.4's function sign-off passes with the changed testbench at 0.889 ns with
the figures of its record (run record r20).

CI passed on a clean clone of af34b15 with an empty HOME in 1,060 s, 15
of 15 steps. It runs every testbench run at both
periods with the guard's bad case, the sign-off command's bench, mutants
and coverage of both levels at 0.800 ns with the lock, the FIFO proof, the
partition through placement with its netlist proved equal to the grade's
RTL and its bad case, the spare check, the early checks of both levels and
the project's tests.

2.1.3 Against release 2.0
-------------------------

The function figures of both runs are listed in the table below. Every
layout and timing figure of r20 repeats r19's (run record r20).

==================================  ==================  ==================
Figure                              r19                 r20
==================================  ==================  ==================
Bench runs at 0.800 ns, RTL         11 of 12            12 of 12
Gate-level runs, synthesized /      11 / 11 of 12,      12 / 12 of 12,
final, each start                   every start         every start
Mutants, partition all / control    not measured        96.7 / 100 %
Mutants, top all / control          not measured        96.7 / 100 %
Coverage, lines / branches          not measured        100 / 100 % at both
Verdict, partition / top            OPEN / OPEN         PASS / OPEN
==================================  ==================  ==================

Release 2.0 measured mutants and coverage at 0.889 ns in their place, with
100 % and 96.7 % of all mutants and 100 % of lines and branches.

Release 2.0
===========

Every figure of this release comes from run r19, ``make signoff
RELEASE=2.0`` with ``--record`` on a clean checkout of commit 2eb7a24, and
``make handoff RELEASE=2.0`` on the same checkout, except mutants and
coverage (section 2.0.2). The pictures ``doc/img/wds_pc_10g_layout.png``
and ``doc/img/wds_top_10g_layout.png`` are drawn from final DEFs byte for
byte r19's (``make g10-layout-images``).

2.0.1 Change
------------

Release 2.0 is the 10 Gb/s grade: ``ck_core`` and the four host clocks at
1.25 GHz, 10 Gb/s a pin and 160 GB/s a block, in the slot of the 9 Gb/s
grade. Its ports behave cycle for cycle as release 1.4's. It is a new
implementation of both levels, ``wds_pc_10g`` and ``wds_top_10g``, by the
same flow with the grade's own settings, constraints and configurations,
and releases 1.0 to 1.4 rebuild byte for byte. Its sources are release
1.4's with one patch of the host FIFO, which keeps the eight parity results
of each entry and takes their OR on the read side, so the OR leaves the
host input path (``grade10g/README.rst``). The partition is 82.08 x
40.77 um, three rows taller than release 1.4's, and carries 120 spare
gates, the top 160. The timing plan, outline, targets and figures are
given in the Lazulite-WDS specification, section 13.

2.0.2 Sign-off
--------------

The sign-off command's verdict on each level is given in the table below.

================  ==============  =================================================
Configuration     Verdict         Open
================  ==============  =================================================
``wds_pc_10g``    SIGNOFF OPEN    bench, coverage, mutants and gatesim, from one
                                  run of the locked testbench; 23 checks passed
``wds_top_10g``   SIGNOFF OPEN    the same four, slack of the host ports (a fault
                                  of the command) and levels; 23 checks passed
================  ==============  =================================================

Neither level is signed off. The locked testbench races in its run
``rst_wr_tail`` at 0.800 ns: a host reset is asserted at the very time of
PC 0's host strobe, and the strobe reads ``hw_rdy`` before the reset has
been evaluated. Release 1.4's RTL fails in the same way at 0.800 ns. The
testbench is not changed in this release, so the run stays in as a listed
miss, and the command then measures no mutants or coverage. Both were
measured on the grade's sources with all 12 runs at 0.889 ns (``make
g10-function-889``): mutants 100 % at the partition and 96.7 % at the top,
coverage 100 % of lines and branches at both, at or above release 1.4's.
The top's slack check still times the host ports from the ideal edge. Flat
timing stands in and passes in both modes at SS and FF, as do the skew
schedule, the layout budgets, the scan shift of every chain and the
four-state check. The FIFO is proved equal to release 1.4's at its ports
(``make g10-fifo-proof``).

CI passed on a clean clone of 6e5398c with an empty HOME in 901 s, 12 of
12 steps. It covers the grade's function sign-off with the lock, its
mutants and coverage at 0.889 ns, the FIFO proof, the partition through
placement with its spare check, the early checks of both levels and the
project's tests. Release 1.4's function sign-off, ECO runs, late
synchronizer bench and FIFO mutants left CI for their make targets.

2.0.3 Against release 1.4
-------------------------

The main figures are listed in the table below, the full table in the run
record r19.

==================================  ==================  ==================
Figure                              r18 (9 Gb/s)        r19 (10 Gb/s)
==================================  ==================  ==================
Partition setup, SS / hold, FF      +23.9 / +4.1        +27.4 / +3.8
Flat setup, func, SS / FF           +7.9 / +191.2       +27.7 / +155.0
Flat hold, func, SS / FF            +21.9 / +6.0        +18.7 / +6.2
Hold buffers, partition / top       4.94 / 3.51 %       5.13 / 3.59 %
SLVT, block                         1.15 %              3.87 %
IR drop, partition / top            0.29 / 1.95 %       0.37 / 2.18 %
Power, top                          98.7 mW             108.2 mW
Throughput                          144 GB/s            160 GB/s
==================================  ==================  ==================

2.0.4 Weaknesses
----------------

The partition's own hold at FF is 3.8 ps, under the flow's margin of 6 ps,
and flat hold at FF is 6.2 ps. The top keeps about 1,000 hold buffers on
its host inputs, as release 1.4 does, on a path whose setup the partition's
host budget now counts. Most of the partition's hold buffers sit on scan
links between FIFO entries behind different clock gates, and their number
changed between layouts (2,808, 2,417 and 1,496) for a cause that was not
traced. The spare gates are regular-Vt only, their tied inputs are
untestable, and the structure check reports nothing for them, so they are
listed in the configurations' notes rather than in an allow list. The
SRAM figures rest on its typical-only view. ``scan_en`` is timed in no
mode, and no pattern set is handed over.

Release 1.4
===========

Every figure of this release comes from run r18, ``make signoff`` with
``--record`` on a clean checkout of commit 10462ff, and ``make handoff`` on
the same checkout. The partition picture ``doc/img/wds_pc_eco4_layout.png``
is drawn from the final DEF of the scan ECO (``make eco4-images``), which
is byte for byte r18's.

1.4.1 Change
------------

Release 1.3 added three plain flops to each partition's host FIFO, the two
stages of the run flag synchronizer ``u_run_sync`` on ``ck_core`` and the
flag ``cleared`` on ``ck_wr``, and left them on no scan chain, against the
rule of the Lazulite-WDS specification, section 10, that every flop outside
the reset synchronizers is a mux-D scan flop. Their values could be neither
set nor observed in test. Release 1.4 changes no RTL. A scan ECO on release
1.3's routed partition replaces each flop under its own name by its scan
twin ``SDFHx1``, connects its scan enable to the net of the nearest scan
flop and stitches it into a chain of its own clock at the link that adds
the least wire, ahead of an existing flop. The scan ports, the number of
chains, the limit of 1,100 flops a chain and the rule that a synchronizer's
first stage is never last before a scan output stay as they were. The new
places are listed in the table below.

===================  =====  ========  =================================================
Flop                 Chain  Length    Between
===================  =====  ========  =================================================
``cleared``          5p     1,052     ``wr_ptr[0]`` and ``g_entry[3].word[209]``
``u_run_sync.meta``  5p+2   482       ``u_wr_ptr_sync.meta[0]`` and ``meta[7]``
``u_run_sync.q``     5p+2   482       ``rd_ptr[3]`` and ``u_wr_ptr_sync.q[7]``
===================  =====  ========  =================================================

Chain 5p is no longer inverting, so test patterns made for release 1.3 do
not fit. With ``scan_en`` low the function is release 1.3's, which the
sign-off's equivalence check proves against release 1.3's netlist. The specification, section
10, gives the chains and their polarity, and states the tester's margin of
4.0 ns for ``scan_en``, which neither mode times (design review, row E21).
A review of the ECO gave rows E17 to E22, and the stage was changed for
rows E18 to E20 before r18.

1.4.2 Sign-off
--------------

The sign-off command's verdict on each level, under the configurations of
release 1.4, is given in the table below.

================  ==============  =================================================
Configuration     Verdict         Open
================  ==============  =================================================
``wds_pc_eco4``   SIGNOFF PASS    nothing, 28 checks passed, the frozen check and
                                  the ECO's goals among them
``wds_top_eco4``  SIGNOFF OPEN    slack of the host-clock ports and the frozen
                                  check, both faults of the sign-off command
                                  (section 1.4.6), 28 checks passed
================  ==============  =================================================

The top is therefore not signed off. Flat timing of the whole block in both
modes at SS and FF stands in for the open slack check and passes, as do the
skew schedule, the layout budgets, the scan shift of every chain with no
flop listed off a chain, and the four-state check after reset, all run on
the release 1.4 partition. ``make eco4-top-same`` stands in for the top's
frozen check.

The ECO's frozen check compares the final partition with release 1.3's
routed DEF. Ports, pins, pin order, outline, clock tree and the placement
of every other cell are unchanged. The two flops that the legalizer moved
are listed as exceptions. The estimate (``eco/README.rst``, section 3.4)
was set as the configuration's goals before the stage's first run, and the
figures are listed in the table below.

=================  ========  ========  ====
Figure             Estimate  Measured  Goal
=================  ========  ========  ====
cells added        2         0         6
cells removed      0         0         0
cells resized      3         3         3
cells moved        1         2         3
nets rerouted      25        13        40
=================  ========  ========  ====

No link needed a hold buffer, and the legalizer moved both ``u_run_sync``
stages, where the estimate expected one move.

1.4.3 Against release 1.3
-------------------------

The figures that moved from run r17 are listed in the table below. Every
other figure of both levels repeats r17's.

==============================  ===============  ===============
Figure                          r17              r18
==============================  ===============  ===============
Cells added / removed           29 / 26          0 / 0
Cells resized / moved           0 / 0            3 / 2
Nets rerouted                   103              13
Partition setup, SS / FF        +23.88 / +114.7  +23.88 / +114.6
Partition hold, SS / FF         +20.03 / +4.36   +20.03 / +4.09
Top setup / hold, own, SS       -182.7 / -126.0  -182.7 / -126.0
Flat setup, func, SS / FF       +7.8 / +191.2    +7.9 / +191.2
Flat hold, func, SS / FF        +21.9 / +6.0     +21.9 / +6.0
Flat setup / hold, shift, SS    +299.3 / +21.9   +299.3 / +21.9
Flat setup / hold, shift, FF    +584.0 / +6.8    +584.0 / +6.8
Chains 5p / 5p + 2, flops       1,051 / 480      1,052 / 482
Flops off a chain, block        12               0
Mutants, partition all/control  96.7% / 90.0%    96.7% / 100%
Mutants, top all / control      96.7% / 100%     96.7% / 100%
Coverage, partition             100% / 100%      100% / 100%
Coverage, top lines / branches  100% / 99.5%     100% / 100%
==============================  ===============  ===============

The partition's hold at FF lost 0.27 ps on release 1.3's worst path
(``scan_in[1]`` to ``u_ack_sync.meta/SI``), whose cells and wires did not
change. A rerouted neighbour adds 0.13 fF of coupling to a ``ck_wr`` tree
net, so the capture clock arrives 0.2 ps later, and the port budget's
reference register moved by 0.1 ps (Lazulite-WDS run records, run r18).
The mutants are those of the design's own testbench, which bind at a
release. Hold buffers (4.65%), SLVT (1.15%), IR drop (0.29% and 1.95%)
and the top's power (98.7 mW) repeat r17's.

1.4.4 Verification
------------------

The checks of release 1.4 are listed in the table below. Each check fails
on a bad input, as its own notes record.

==================================  ===================================================
Command                             Result
==================================  ===================================================
``make scanshift``                  23 chains flushed in ``make signoff``, no flop off
                                    a chain; chain 5p 1,052 flops, 5p + 2 482
``make eco-fails``                  the stage stops on release 1.2's partition, on
                                    release 1.4's own and on an unreachable hold
                                    margin; the scan shift check fails on a
                                    partition with ``cleared`` left off; a margin of
                                    15 ps adds a hold buffer and still meets timing
``make formal-mutant-eco3``         the top's surviving sign-off mutant proved equal
                                    at the FIFO's ports, with and without the
                                    specified resets and ratios; two real
                                    differences fail it (``-fails``)
``make formal-sched-loaded``        the partition's surviving sign-off mutant opens
                                    no slot at the top; a slot timer that ignores
                                    the loaded flag fails it (``-fails``)
``make model``                      passes as a whole in 722 s at 8 threads; the
                                    restart figures proved at ratios 1/3, 1 and 3
==================================  ===================================================

A review of the scan ECO traced the chains and clocks, timed the new links
and the scan enable at SS and FF in both modes, and compared the netlists
of releases 1.3 and 1.4, and found them correct. Its six findings are rows
E17 to E22 of the design review.

1.4.5 Deliverables
------------------

``make handoff`` on r18's checkout read back every view of both levels
(22 reads passed) and wrote ``build/handoff/`` with ``manifest.txt``. The
partition's GDS is 16,600,912 bytes, its netlist 1,649,309, its Liberty
views 3,279,302 (SS), 3,270,564 (TT) and 3,252,564 (FF) and its SS
parasitics 11,778,578. The top's GDS is 61,989,968 bytes and its Liberty
views 6,377,929, 6,220,248 and 6,203,880. The ports and pins of both
levels' LEF views are those of release 1.3.

1.4.6 Open items and weaknesses
-------------------------------

Two checks of the top stay open in ``signoff/pending``, both faults of the
sign-off command, retried on release 1.4 and still seen:
``wds_top_eco4:slack`` (-182.7 ps of output setup at 12 outputs and
-126.0 ps of hold at 1,076 inputs at SS, from host-clock ports timed at the
ideal edge, flat timing standing in) and ``wds_top_eco4:frozen`` (the check
stops when the final DEF equals its start, ``make eco4-top-same`` standing
in). Section 1.2.6 gives both in full.

The weaknesses that stand in this release are listed below.

- The sign-off command's mutants by the design's own testbench stay at
  96.7% (all) at both levels, below release 1.2's 100% and above the bar of
  85%. The top's survivor, ``wr_rst_n`` at 1 in the run flag of PC 2, is
  proved to change no port of the FIFO, and the partition's, the
  scheduler's ``loaded`` at 1, changes no port of the top, because the
  top's slot timer opens no slot before the image is loaded (testbench
  notes, sections 9 and 10). No test can catch either.
- The partition's hold at FF fell from +4.36 ps to +4.09 ps on release
  1.3's worst path, whose cells and wires did not change: coupling from a
  rerouted neighbour delays its capture clock by 0.2 ps (run record r18).
- ``scan_en`` is timed in no mode, and the tester must change it 4.0 ns
  away from every scan clock edge (row E21). The layout's own timer leaves
  the gated FIFO entries untimed in shift mode, which the sign-off command
  times (row E17). No pattern set or fault coverage is handed over.
- The head's wait after a clear rests on the interface's clock ratio
  range, with one ``ck_core`` edge of margin at a ratio of 3 (row E13).
- The clear model proves the restart only at the three ratios it runs, at
  4 or 5 entries, and a review's simulation found 20.9 cycles after
  power-up where the model's largest is 20, both within the stated 21.
- ``make bench-late-sync-eco2`` still fails 3 of 8 seeds on release 1.2, a
  listed miss of that release.
- The kit's SRAM has no layout and only a typical Liberty view, taken with a
  10% derate, so every SRAM timing figure is an estimate.
- Thin margins stand: flat setup of +7.9 ps at SS on the host data inputs
  through the parity check, and partition hold of +4.1 ps at FF.
- The partition has 9,290 cells against the estimate of 21,000, and nothing
  was added to reach it (Lazulite-WDS specification, section 11.1).


Release 1.3
===========

Every figure of this release comes from run r17, ``make signoff`` with
``--record`` on a clean checkout of commit 08706d7, and ``make handoff`` on
the same checkout. The partition picture ``doc/img/wds_pc_eco3_layout.png``
is drawn from the final DEF of the third ECO (``make eco3-images``), which
is byte for byte r17's. Later commits change documents, tests and models,
and the ECO settings' check of the start database, whose stage output is
byte for byte r17's.

1.3.1 Change
------------

Release 1.2 left one serious fault open (Lazulite-WDS design review, row
E9). When a synchronizer bit resolved late at power-up, an acknowledge left
up by the unknown start could fall with no request behind it, and the core
then opened the head over entries that were never written, at the first
pop after the top's core reset. In the same first clear a four-state
simulation showed ``hw{p}_rdy`` unknown for a cycle, because the
acknowledge's hold read write pointer bits whose power-up values were
still crossing. Release 1.3 is a third patch, ``eco/wds_host_fifo_run_sync.patch``,
applied after the first two to a copy of ``rtl/``. It changes the host FIFO
only, and the ports of both levels stay as they were. The changed logic is
listed in the table below.

==================  ===========  ===============================================
Register or net     Clock        Release 1.3
==================  ===========  ===============================================
``u_run_sync``      ``ck_core``  new two-flop synchronizer of ``wr_run``
``head_vld``        none         also needs the run flag's copy at 1
``ack``             ``ck_core``  ``req_sync & (core_rst_n | ack)``, no longer
                                 held by the write pointer copy
``cleared``         ``ck_wr``    new, 0 under the host reset, set when the
                                 write side's own request is acknowledged
``wr_req``          ``ck_wr``    also raised while stopped with ``cleared`` 0
``wr_run``          ``ck_wr``    rises only with ``cleared`` at 1
==================  ===========  ===============================================

No power-up value of the core side can now open the head, and after every
host reset the write side restarts only after an answer to its own
request. The head's wait after a clear now rests on the interface's clock
ratio range, with one ``ck_core`` edge of margin at a ratio of 3 (row E13).
A host reset that ends while the last clear's acknowledge is still up costs
one more request round trip. The clear times of ``make clear-time`` equal
release 1.2's. The first burst after a clear can reach the core up to two
cycles later when the run flag's copy resolves late. The specification,
sections 2.3, 3.1 and 12, and the interface description, sections 9.1 to
9.3, give the behaviour, the restart figures for crossings of 2 to 4 edges,
and the power-up states, reset orders and ratios that the clear is proved
from. Rows E12 to E16 of the design review come from the release 1.3 benches,
model and two reviews of the change.

1.3.2 Sign-off
--------------

The sign-off command's verdict on each level, under the configurations of
release 1.3, is given in the table below.

================  ==============  =================================================
Configuration     Verdict         Open
================  ==============  =================================================
``wds_pc_eco3``   SIGNOFF PASS    nothing, 28 checks passed, the frozen check and
                                  the ECO's goals among them
``wds_top_eco3``  SIGNOFF OPEN    slack of the host-clock ports and the frozen
                                  check, both faults of the sign-off command
                                  (section 1.3.6), 28 checks passed
================  ==============  =================================================

The top is therefore not signed off. Flat timing of the whole block in both
modes at SS and FF stands in for the open slack check and passes, as do the
skew schedule, the layout budgets, the scan shift of every chain and the
four-state check after reset, all run on the release 1.3 partition and
RTL. ``make eco3-top-same`` stands in for the top's frozen check.

The ECO's frozen check compares the final partition with release 1.2's
routed DEF. Ports, pins, pin order, outline, clock tree and the placement
of every existing cell are unchanged. The 26 removed gates and the three
added flops (the clock tree counts a new sink) are listed as exceptions.
The estimate for the released patch (``eco/README.rst``, section 3.3),
written before its first stage run, was missed, because synthesis rebuilt
the whole next state of ``wr_req``. The goals were then set from that
run's figures with a margin. The figures are listed in the table below.

=================  ========  ========  ====
Figure             Estimate  Measured  Goal
=================  ========  ========  ====
cells added        23        29        35
cells removed      18        26        30
cells resized      0         0         1
cells moved        0         0         0
nets rerouted      76        103       120
=================  ========  ========  ====

The three new flops are plain flops on no scan chain. The scan shift check
lists them and passes every chain.

1.3.3 Against release 1.2
-------------------------

The figures that moved from run r16 are listed in the table below. Every
other figure of both levels repeats r16's.

==============================  ===============  ===============
Figure                          r16              r17
==============================  ===============  ===============
Cells added / removed           6 / 3            29 / 26
Nets rerouted                   20               103
Partition cells, synthesis      9,454            9,290
Partition setup, SS / FF        +23.97 / +114.8  +23.88 / +114.7
Partition hold, SS / FF         +19.99 / +4.21   +20.03 / +4.36
Top setup / hold, own, SS       -183.3 / -126.0  -182.7 / -126.0
Flat setup, func, SS / FF       +8.0 / +190.8    +7.8 / +191.2
Flat hold, func, SS / FF        +21.9 / +6.0     +21.9 / +6.0
Flat setup / hold, shift, SS    +299.3 / +21.9   +299.3 / +21.9
IR drop, partition / top        0.29% / 1.95%    0.29% / 1.95%
Hold buffers / SLVT, block      4.65% / 1.16%    4.65% / 1.15%
Power, top                      98.7 mW          98.7 mW
Mutants, partition all/control  100% / 100%      96.7% / 90.0%
Mutants, top all / control      100% / 100%      96.7% / 100%
Coverage, partition             100% / 100%      100% / 100%
Coverage, top lines / branches  100% / 99.5%     100% / 99.5%
==============================  ===============  ===============

The small moves of setup and hold follow the mean clock arrivals that the
port budgets are taken from, which the three new clock sinks shifted by
0.1 to 0.3 ps. The paths are those of r16 (Lazulite-WDS run records, run
r17).

1.3.4 Verification
------------------

The checks of the release 1.3 change are listed in the table below. Each
check fails on a bad input, as its own notes record.

==================================  ===================================================
Command                             Result on release 1.3
==================================  ===================================================
``make unit-e9``                    start E9 fails on release 1.2 at all 12 phases at
                                    a ratio of 1/3 and passes on release 1.3
``make unit-eco3``                  host FIFO unit bench, power-up from 14 named and
                                    200 random starts, late crossings, every order
                                    of the reset releases, ratios 1/3, 1 and 3, pass
``make bench-late-sync-eco3``       8 of 8 seeds pass (release 1.2: 5 of 8)
``make bench-eco3``                 every test of the full-chip testbench and the
                                    four-state check, 14 of 14 pass
``make clear-time``                 release 1.3 equals release 1.2 in every figure
``make fifo-mutants-eco3``          63 mutants, 58 caught, 5 proved equivalent by
                                    ``make fifo-mutants-eco3-proof``
``make model``                      release 1.3 passes at ratios of 1/3, 1 and 3 kept
                                    for the whole run (4 or 5 entries); release
                                    1.2 fails the E9 start; the release 1.2 half of
                                    the E8 pair does not end within 15 minutes
                                    (section 1.3.6)
==================================  ===================================================

The sign-off command's mutants and coverage of both levels are given in
section 1.3.3.

1.3.5 Deliverables
------------------

``make handoff`` on r17's checkout read back every view of both levels
(22 reads passed) and wrote ``build/handoff/`` with ``manifest.txt``. The
files whose size moved from release 1.2 are the partition's GDS
(16,614,190 bytes), netlist (1,649,190), Liberty views (3,279,097 SS,
3,270,541 TT, 3,251,972 FF) and parasitics (11,776,326 SS), and the top's
GDS (62,003,246), Liberty views (6,378,254 SS, 6,220,334 TT, 6,203,714 FF)
and parasitics (63,121,327 each). The top's LEF, netlist and SDC files and
the partition's LEF and SDC files equal release 1.2's.

1.3.6 Open items and weaknesses
-------------------------------

Two checks of the top stay open in ``signoff/pending``, both faults of the
sign-off command, retried in r17 and still seen: ``wds_top_eco3:slack``
(-182.7 ps of output setup at 12 outputs and -126.0 ps of hold at 1,076
inputs at SS, from host-clock ports timed at the ideal edge, as in every
release, flat timing standing in) and ``wds_top_eco3:frozen`` (the check
stops when the final DEF equals its start, ``make eco3-top-same`` standing
in). Section 1.2.6 gives both in full.

The weaknesses that stand in this release are listed below.

- The head's wait after a clear rests on the interface's clock ratio
  range, with one ``ck_core`` edge of margin at a ratio of 3. Outside the
  range, or with a pointer crossing of 6 edges, the head can open over a
  discarded entry, where release 1.2 did not depend on either (design
  review, row E13).
- The restart with every crossing at 4 edges exceeds the interface's
  figures for 2 and 3 edges: 20.9 cycles of the slower clock after power-up
  and 12.01 after a host reset alone, by simulation. The clear model bounds
  the restart only at 40 cycles (row E16).
- In r17 the sign-off command's mutants fell from 100% to 96.7% (all) and
  90.0% (control) at the partition and 96.7% (all) at the top, above the
  bars of 85% and 70%. The testbench run ``rst_wr_tail``, added after r17,
  catches the three partition survivors: runs of the mutant, bench and
  coverage checks alone on commit c2ae647 gave 100% and 100% at the
  partition and 96.7% and 100% at the top, where ``wr_rst_n`` stuck at 1
  in the run flag of PC 2 still survives. These are not recorded runs.
- The clear model runs release 1.3 at three fixed ratios, at 4 entries for
  ratios 1/3 and 3 and 5 for 1, and one cover is reached at no ratio.
  ``make model-power-up-timing`` passes the three ratios in 128, 210 and
  163 s at 8 threads and ``make model-power-late`` passes its pair, but
  the message model takes 357 s, over five minutes, and in ``make model``
  the release 1.2 half of the E8 pair did not end within 15 minutes (131
  million states) after the model took every later host reset as at least
  8 cycles, so ``make model`` does not pass as a whole.
- The three new flops are on no scan chain.
- ``make bench-late-sync-eco2`` still fails 3 of 8 seeds on release 1.2, a
  listed miss of that release.
- The kit's SRAM has no layout and only a typical Liberty view, taken with a
  10% derate, so every SRAM timing figure is an estimate.
- Thin margins stand: flat setup of +7.8 ps at SS on the host data inputs
  through the parity check, and partition hold of +4.4 ps at FF.
- The partition has 9,290 cells against the estimate of 21,000, and nothing
  was added to reach it (Lazulite-WDS specification, section 11.1).


Release 1.2
===========

Every figure of this release comes from run r16, ``make signoff`` with
``--record`` on a clean checkout of commit c298115, and ``make handoff`` on
the same checkout. The partition picture ``doc/img/wds_pc_eco2_layout.png``
is drawn from r16's final DEF of the second ECO (``make eco2-images``).
Run r16 rebuilt release 1.0's databases as r15 had.

1.2.1 Change
------------

Release 1.1 still lost bursts after a power-up that left a request pulse in
the core's request synchronizer, a stale acknowledge and the write pointer
at 0, at a clock ratio of 3. The core answered the pulse, its acknowledge
dropped for one ``ck_core`` cycle, the write side took that acknowledge for
its own and restarted in the gap, and the acknowledge of the real request
then cleared the write pointer under accepted bursts (design review, row
E8).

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

Both patches apply in order to a copy of ``rtl/``. The same scripted stage
(``flow/13_eco.tcl``) that made release 1.1 on release 1.0's routed
partition makes release 1.2 on release 1.1's, with the settings of
``flow/wds_pc/eco2.tcl``. The cone of ``ack`` is copied from the
twice-patched netlist, the dead gates are removed, the new cells are placed
with every other cell locked, the changed nets are routed incrementally and
the fill is restored. Only the top's GDS and views are written again.

1.2.2 Sign-off
--------------

The sign-off command's verdict on each level, under the configurations of
release 1.2, is given in the table below.

================  ==============  =================================================
Configuration     Verdict         Open
================  ==============  =================================================
``wds_pc_eco2``   SIGNOFF PASS    nothing, 28 checks passed, the frozen check and
                                  the ECO's goals among them
``wds_top_eco2``  SIGNOFF OPEN    slack of the host-clock ports and the frozen
                                  check, both faults of the sign-off command
                                  (section 1.2.6), 28 checks passed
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

1.2.3 Targets
-------------

The targets are listed in the table below with the figures of release 1.1
(run r15) and release 1.2 (run r16). Slack is in ps, and the partition's
slack is its own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 26 16

   * - Target
     - Limit
     - Release 1.1 (r15)
     - Release 1.2 (r16)
     - Source
   * - sign-off, partition
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - sign-off
   * - sign-off, top
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 checks passed, slack and frozen open
     - SIGNOFF OPEN, 28 checks passed, slack and frozen open
     - sign-off
   * - ECO cells added / removed / resized / moved, nets rerouted
     - the estimate's goals
     - 13 / 4 / 0 / 0, 43
     - 6 / 3 / 0 / 0, 20
     - sign-off, frozen check and goals
   * - outline, partition / top
     - at most 3,300 / 68,600 µm²
     - 3,279.9 / 68,565.7 µm²
     - 3,279.9 / 68,565.7 µm²
     - sign-off goals
   * - throughput, bench workload
     - at least 144 GB/s
     - 144.00 GB/s
     - 144.00 GB/s
     - sign-off bench, both levels
   * - partition cells, synthesis
     - 21,000 estimated
     - 9,437
     - 9,454 (``FIFO_DEPTH`` 8)
     - synthesis of the patched RTL
   * - top's own cells, synthesis
     - 13,000 estimated
     - 11,094
     - 11,094
     - synthesis
   * - partition setup, SS / TT / FF
     - at least 0
     - +24.0 / +82.3 / +114.6
     - +24.0 / +82.1 / +114.8
     - sign-off, partition
   * - partition hold, SS / FF
     - at least 0
     - +20.0 / +4.28
     - +20.0 / +4.21
     - sign-off, partition
   * - top setup / hold, own sign-off, SS
     - at least 0
     - -183.3 / -126.0, host-clock ports only (open)
     - -183.3 / -126.0, host-clock ports only (open)
     - sign-off, top
   * - flat setup, func, SS / FF
     - at least 0
     - +8.0 / +190.8
     - +8.0 / +190.8
     - ``make flat-timing``
   * - flat hold, func, SS / FF
     - at least 0
     - +21.9 / +6.0
     - +21.9 / +6.0
     - ``make flat-timing``
   * - flat setup / hold, shift, SS
     - at least 0
     - +299.3 / +21.9
     - +299.3 / +21.9
     - ``make flat-timing``
   * - SRAM clock offsets
     - 80 ps at SS, about 40 ps at FF, each within 15 ps
     - 83.1 to 85.8 at SS, 49.6 to 51.3 at FF
     - all within 15 ps, as in ``doc/skew_schedule.rst``
     - ``make skew-schedule``
   * - hold buffers
     - under 10% of cell area
     - 4.65% of the block
     - 4.65% of the block
     - ``make budgets``
   * - SLVT share
     - at most 28%
     - 1.15% of the block
     - 1.16% of the block
     - ``make budgets``
   * - partition starting utilization
     - 54%
     - 53.8%
     - 53.8%
     - ``make budgets``
   * - channels between partitions
     - at most 12 µm
     - 9.50 µm
     - 9.50 µm
     - ``make budgets``
   * - IR drop, partition / top
     - at most 0.75% / 2.25%
     - 0.29% / 1.95% (13.7 mV)
     - 0.29% / 1.95% (13.7 mV)
     - sign-off
   * - power, top, workload
     - none
     - 98.7 mW
     - 98.7 mW
     - sign-off, top
   * - mutants caught, partition / top
     - at least 85%
     - 100% / 100%
     - 100% / 100%
     - sign-off
   * - targeted FIFO mutants
     - at least 85%
     - 35 of 36, the other proved equivalent
     - 46 of 47, the other proved equivalent on both releases
     - ``make fifo-mutants-eco2``, ``make formal-request``
   * - line / branch coverage
     - at least 90%
     - partition 100 / 100%, top 100 / 99.5%
     - partition 100 / 100%, top 100 / 99.5%
     - sign-off
   * - scan chains
     - at most 1,100 flops, each flushed
     - 23 chains, longest 1,051, all pass
     - 23 chains, longest 1,051, all pass
     - ``make scanshift``
   * - control outputs after reset
     - no unknown
     - none unknown
     - none unknown
     - ``make xcheck``
   * - hand-off read-back
     - every view of both levels
     - the top's LEF and SS and FF Liberty
     - 22 reads pass: GDS, LEF, netlist with the SPEF of SS, TT and FF,
       Liberty at SS, TT and FF, SDC of func and shift
     - ``make handoff``
   * - FIFO clear, crossings of 2 to 4 edges
     - no stale pointer
     - none, release 1.0 fails with 4 edges
     - none, release 1.0 fails with 4 edges
     - ``make model``
   * - FIFO power-up from unknown states
     - no lost or false burst
     - none in 504 power-ups at ratios of 1/3, 1 and 3
     - none lost or repeated from any start of the model, none in 540
       power-ups and 200 random starts of the bench, a false burst at the
       first pop when a crossing resolves late (open, row E9)
     - ``make model``, ``make unit-eco2``, ``make unit-e8``

The partition's worst hold at FF fell by 0.07 ps to +4.21 ps, on
``mr_data[33]`` into the egress capture register, with the same path cells
and delays as before. The sign-off command's port budgets took a different
reference register after the mean ``ck_core`` arrival moved by 0.001 ps.
Release 1.1's worst path, ``scan_in[1]`` into the acknowledge synchronizer,
keeps +4.3 ps. Run record r16 in ``runs/README.rst`` gives the detail.

1.2.4 Verification
------------------

The checks of this release outside the sign-off command are listed in the
table below.

==============================  ===================================================
Command                         Check
==============================  ===================================================
``make test``                   unit testbenches, among them the host FIFO on the
                                release 1.1 and 1.2 RTL with its power-up case and
                                the E8 start, and the four-state check after reset
``make unit-e8``                the E8 power-up start, which fails on release 1.1
                                and passes on release 1.2
``make model``                  the four Murphi protocol models, among them the
                                clear of release 1.2 as built from every power-up
                                start, the same with exact crossings at power-up,
                                the E8 pair (release 1.1 fails, 1.2 passes) and
                                release 1.0's clear failing with 4-edge crossings
``make bench-late-sync``        the clear race with a late synchronizer model,
                                failing on release 1.0's RTL and passing on the
                                patched RTL
``make bench-late-sync-eco2``   the same run on release 1.2, a listed miss
                                (section 1.2.6)
``make fifo-mutants``           the targeted mutants of the release 1.1 host FIFO
``make fifo-mutants-eco2``      the targeted mutants of the release 1.2 host FIFO
``make formal-request``         the surviving FIFO mutant proved equivalent
``make formal-mutant``          the sequential proof of the host FIFO against its
                                surviving run-flag mutant, about 15 minutes
``make clear-time``             the clear time of releases 1.0 to 1.2 at clock
                                ratios of 1/3, 1 and 3, failing if 1.2 is slower
                                than 1.1
``make timing-checks``          flat timing, skew schedule and budgets on the
                                routed levels of release 1.0 (``make signoff``
                                gives them release 1.2's inputs)
``make handoff-read``           the read-back of every hand-off view alone
``make handoff-read-fails``     the hand-off read stopping on bad inputs
==============================  ===================================================

CI (``.ci/run``) passed on a clean clone of commit 7991c8e with an empty
HOME in 834 s, and on eae582d in 1,066 s, with 15 steps passed and 0 failed.
Its steps include the bench, mutants and coverage of both levels on the
release 1.2 RTL, the FIFO mutants of release 1.2, both ECOs on the routed
partition with the second's frozen check, the ECO bad cases and
``make test``. ``make bench-late-sync-eco2`` is not in CI.

1.2.5 Deliverables
------------------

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
release 1.1's. Its GDS holds the new partition and its timing views the
partition's new arcs.

``make handoff`` reads every one of these files back before it copies
them (Lazulite-WDS integration notes, section 1.1). The GDS is read in
KLayout against the LEF and the kit's layers, the LEF in OpenROAD, and the
Liberty views, the netlists with the SPEF of each corner and the
constraints of both modes in OpenSTA. A read that fails stops
``make handoff`` with a non-zero status before ``build/handoff/`` is
replaced, and its log under ``build/handoff_read/`` names the fault.
``make signoff RELEASE=1.1`` and ``make handoff RELEASE=1.1``, and the same
with ``RELEASE=1.0``, were not run for this release.

1.2.6 Open items and weaknesses
-------------------------------

Two checks of the top stay open in ``signoff/pending``, both faults of the
sign-off command.

- ``wds_top_eco2:slack``, as ``wds_top_eco:slack`` and ``wds_top:slack``
  of the earlier releases. The command counts the port budgets of a level
  from the mean clock arrival at that level's own registers and leaves the
  registers of blocks out. ``ck_wr0`` to ``ck_wr3`` reach registers only
  inside the partitions, so the top's own check times the host ports and the
  host-clock scan ports from the ideal clock edge, while each partition's
  timing view adds its own insertion (194 ps at SS). Retried in r16, it
  gave -183.3 ps of output setup at 12 outputs and -126.0 ps of hold at
  1,076 inputs at SS, as in r15. The specification counts these budgets
  from the registers' mean arrival, which flat timing sees. Flat timing
  (``make flat-timing``) stands in for the item and passes in both modes at
  SS and FF.
- ``wds_top_eco2:frozen``. The check stops with "frozen.start is the final
  layout itself" when the final DEF equals its start, and release 1.2
  leaves the top's own layout exactly as releases 1.1 and 1.0 built it.
  ``make eco2-top-same`` stands in. It holds the top's final DEF equal to
  release 1.1's byte for byte, and fails on a DEF with one partition moved
  by a site.

The weaknesses that stand in this release are listed below.

- Power-up with a synchronizer bit resolving late is not closed, in
  release 1.2 as in 1.1 (design review, row E9, found by the clear model
  and in a fresh review's simulation at a ratio of 1/3). The head can be
  valid over an unwritten entry at ``ck_core`` edge 15, the first pop after
  the top's core reset of 8 cycles, and the core then launches it as a
  burst. The host's restart can take longer than 12 cycles. The model
  proves the data safe with the first pop at edge 21. A longer power-up
  core reset, a core reset released only after every host reset, or a head
  held closed until the first clear would close it, and none was made.
- A host clear that overlaps a core reset ends only after the core reset,
  so at power-up ``hw{p}_rdy`` counts from the later release, up to about
  15 cycles of the slower clock after the ports' later release in the
  review's simulation. During an overlap the 12 cycles of the Lazulite-WDS
  interface description, section 9.3, do not hold.
- ``make bench-late-sync-eco2`` fails 3 of its 8 seeds with ``hw{p}_rdy``
  unknown for a cycle at power-up, where some bits of the write pointer
  copy still hold the simulation's unknown start. The same seeds pass from
  random two-state starts. The failing run is kept as a listed miss, and
  the FIFO mutants of release 1.2 take seeds 3 to 6 of it.
- The clear is proved for crossings of 2 to 4 edges at a FIFO depth of 5.
  With 5 edges every release fails in the pointer copies, not in the clear,
  where two writes within one ``ck_core`` cycle can leave the write pointer
  copy at no Johnson code.
- The model starts each flop of the write pointer copy at 0 or at code 1
  and takes the partition's core reset as asserted from the first edge.
  The fresh review's simulation found that the reset can still show its
  power-up value at that edge, and passed those cases.
- The kit's SRAM has no layout and only a typical Liberty view, taken with a
  10% derate, so the GDS holds it as an empty box and every SRAM timing
  figure is an estimate.
- Thin margins stand: flat setup of +8.0 ps at SS on the host data inputs
  through the parity check, and partition hold of +4.2 ps at FF on a port
  with a zero minimum budget.
- The partition has 9,454 cells against the estimate of 21,000, and nothing
  was added to reach it (Lazulite-WDS specification, section 11.1).
- The port timing of section 8 of the integration notes is read at a zero
  clock transition and without clock uncertainty.

Release 1.1
===========

Every figure of this release comes from run r15, ``make signoff`` with
``--record`` on a clean checkout of commit 9e43cb6, and ``make handoff`` on
the same checkout. The partition picture ``doc/img/wds_pc_eco_layout.png``
is drawn from the ECO's final DEF, which r15 rebuilt byte for byte.

1.1.1 Change
------------

The host FIFO's clear in release 1.0 was correct only while every crossing
of the clear took 2 or 3 edges of its receiving clock. With a crossing of 4
edges and ``ck_wr`` faster than ``ck_core``, the cleared write pointer copy
arrived one edge after the acknowledge fell, and the head opened over an
entry that the clear had discarded. Release 1.1 makes each side wait for a
state that it observes (``eco/wds_host_fifo_clear.patch``). The core holds
its acknowledge, and the head with it, until the write pointer copy reads
0, and the write side restarts only once the read pointer copy reads 0.
After power-up an acknowledge left up by the unknown start could then
outlast a short host reset and swallow its request, so a stopped write side
also asks for a clear while the read pointer copy is not 0. The ports, the
pointers and the synchronizers are unchanged.

The layout takes the patch as an ECO on release 1.0's routed partition
(``flow/13_eco.tcl``). The cones of the three changed registers (``ack``,
``wr_req`` and ``wr_run``) are copied from the patched netlist into the
routed database, joined to the same-named registers. The top's database is
read again from release 1.0's DEF around the partition's new abstract.

1.1.2 Sign-off
--------------

Under the configurations ``wds_pc_eco`` and ``wds_top_eco`` the partition
passed (SIGNOFF PASS, 28 checks), and the top stayed open on the slack and
frozen checks with 28 checks passed. ``make eco-top-same`` stood in for the
top's frozen check. The ECO's frozen figures are listed in the table below,
against the goals that the estimate of ``eco/README.rst`` set before the
run.

=================  ========  ====
Figure             Measured  Goal
=================  ========  ====
cells added        13        16
cells removed      4         6
cells resized      0         2
cells moved        0         0
nets rerouted      43        70
=================  ========  ====

1.1.3 Against release 1.0
-------------------------

The figures that moved from release 1.0 (run r12) are listed in the table
below, in ps where no unit is given. Partition setup, flat hold, flat shift
timing, IR drop, power, hold buffers and SRAM offsets were those of
release 1.0.

===================================  ======================  ======================
Figure                               Release 1.0 (r12)       Release 1.1 (r15)
===================================  ======================  ======================
Partition cells, synthesis           9,296                   9,437
Partition cells, placed              12,437                  12,446
Partition hold, SS / FF              +20.2 / +4.4            +20.0 / +4.3
Top setup / hold, own, SS            -182.0 / -125.9 (open)  -183.3 / -126.0 (open)
Flat setup, func, SS / FF            +8.1 / +191.5           +8.0 / +190.8
``hw{p}_rdy`` clock-to-output, SS    400.1 to 598.2          410.3 to 599.1
===================================  ======================  ======================

The partition's worst hold at FF moved by 0.1 ps to a scan input of the
acknowledge synchronizer, because the routing around the new cells moved
the latest ``ck_wr`` arrival by 0.2 ps at FF. The new gates load the run
flag's output, so ``hw{p}_rdy`` changes 10 ps later at its earliest.

1.1.4 CI and open items
-----------------------

CI passed on a clean clone of commit fe8ffa3 in 883 s, with 15 steps passed
and 0 failed. On the commit before it (7b5343d) the FIFO mutants step
failed, because its patches did not apply after a comment change, and
fe8ffa3 mended them.

The top's slack and frozen checks (``wds_top_eco:slack``,
``wds_top_eco:frozen``) stayed open as in section 1.2.6. The weaknesses
that release 1.2 does not carry are listed below.

- At a clock ratio of 3, release 1.1 loses bursts when the power-up leaves a
  request pulse in the core's request synchronizer (design review, row E8,
  found after the release and closed by release 1.2).
- Release 1.1 fails from many starts with ``ck_wr`` five times as fast as
  ``ck_core``, outside the allowed range of 1/3 to 3 (rows E5 to E7).
- The hand-off read checked only the top's LEF and its SS and FF Liberty.
  The TT view, the GDS, the netlists and the SPEF were written but not read
  back.

Release 1.0
===========

Release 1.0 is the first hand-off, with the RTL frozen at commit 4679c9e.
Every figure of this release comes from run r12, ``make signoff`` with
``--record`` on a clean checkout of commit 34789c4. The layout pictures
``doc/img/wds_pc_layout.png`` and ``doc/img/wds_top_layout.png`` come from
run r11, whose layouts are byte for byte those of r12, and the top's picture
stands for every later release.

1.0.1 Sign-off
--------------

The partition (``wds_pc``) passed with 27 checks. The top (``wds_top``)
stayed open on its slack check, a fault of the sign-off command, with 28
checks passed, and flat timing stood in for it. CI passed on a clean clone
of commit 34789c4 in 628 s, with 9 steps passed and 0 failed. The figures
that release 1.1 moved are listed in section 1.1.3.

1.0.2 Open items
----------------

The weaknesses of release 1.0 that later releases changed are listed below.

- The host FIFO's clear held only while each synchronizer took 2 or 3
  edges of its receiving clock. A crossing of 4 edges broke it while
  ``ck_wr`` ran faster than ``ck_core``, which release 1.1 closed.
- Release 1.0 loses bursts after power-up from some unknown starts, among
  them a leftover request pulse in the core's request synchronizer at a
  clock ratio of 3.
- The run-flag mutant of the host FIFO (the host reset's term in
  ``wr_run``, stuck at 1) shows only with a host reset under 4 cycles or
  with ``ck_core`` more than twice as slow as ``ck_wr``. Under the specified
  resets and clocks within a factor of two, ``make formal-mutant`` finds the
  two versions equal at the FIFO's ports.
- Thin margins were flat setup of +8.1 ps at SS and partition hold of
  +4.4 ps at FF on input ports with a zero minimum budget (run record r10).
- The partition had 9,296 cells against the estimate of 21,000.
