..
   ==========================================================================
   README.rst : table and records of the layout and sign-off runs
   ==========================================================================

==================
Lazulite-WDS runs
==================

1. Table
========

The runs that decided something are listed below. Slack is in ps at SS
unless stated, area is standard-cell area in um2.

===  ==========  ===========  ===================  =======  ======  ======  ========  =====  ======
Run  Commit      Level        Stage reached        WNS      TNS     Hold    Overflow  DRC    Area
===  ==========  ===========  ===================  =======  ======  ======  ========  =====  ======
r01  a026a14     wds_pc       synthesis, depth 6   -18.6    n/a     n/a     n/a       n/a    1451
r02  0c93925     wds_pc       detailed placement   +40.8    0       n/a     n/a       n/a    1625
r03  0c93925     wds_top      detailed placement   +29.2    0       n/a     n/a       n/a    898
r04  217e3ab     wds_pc       GDS, whole sign-off  +24.0    0       +4.4    0         0      2157
r05  217e3ab     wds_top      GDS, whole sign-off  -525     -2539   -135    0         0      2068
r06  3218344     wds_top      GDS, partial runs    -185     n/a     -126    0         0      2151
r07  a3ac23b     both         make signoff         -183     -1647   -126    0         0      2151
r08  f290710     both         make signoff         -183     -1643   -126    0         0      2151
r09  98a5799     wds_top      slack check alone    -183     -1643   -126    n/a       n/a    n/a
r10  0809bb7     both         GDS, partial runs    +22.3    0       +5.1    0         0      n/a
r11  b0ea01f     both         make signoff         -182     -1624   -126    0         0      2211
r12  34789c4     both         make signoff         -182     -1624   -126    0         0      2211
r13  ed8da72     wds_pc ECO   whole sign-off       +24.0    0       +4.4    0         0      2158
r14  64bbd25     wds_pc ECO   whole sign-off       +24.0    0       +4.3    0         0      2158
r15  9e43cb6     both, ECO    make signoff         -183     -1634   -126    0         0      2211
r16  c298115     both, ECO 2  make signoff         -183     -1634   -126    0         0      2211
r17  08706d7     both, ECO 3  make signoff         -183     -1638   -126    0         0      2211
r18  10462ff     both, ECO 4  make signoff         -183     -1638   -126    0         0      2211
r19  2eb7a24     both, 10G    make signoff         -159     -632    -112    0         0      2163
r20  e8c0023     both, 10G    make signoff         -159     -632    -112    0         0      2163
===  ==========  ===========  ===================  =======  ======  ======  ========  =====  ======

The r01 figures are the synthesis tool's own estimate before any repair.
Hold is the worst over SS, TT and FF. DRC counts judged markers only. From
r06 on, the top's WNS, TNS and hold are those of its own sign-off on the
host-clock ports (section 2.5); flat timing meets on every path. The r10
slack figures are the partition's, from its slack check alone. From r13 on,
the partition is release 1.0's layout with the ECO of release 1.1. Run r19 is the 10 Gb/s grade at 0.800 ns, a layout of its
own at both levels. Run r20 signs off the layout of r19 with release 2.1's
testbench.

2. Records
==========

2.1 r01, first synthesis
------------------------

At ``FIFO_DEPTH`` = 6 the partition came to 8,669 cells against the
planned 21,000. Depth 8, the largest accepted, comes nearest and gives
9,296 cells, so the depth was set to 8. The design stays far under the
planned size, and no logic was added to reach it. The same run showed the
path from the FIFO read mux through the 33-input parity trees to
``mw_poison`` at 833 of 889 ps. The parity check was moved in front of the
FIFO entries, which now hold one error bit in place of eight parity bits.

2.2 r02 and r03, placement of both levels
-----------------------------------------

The first placement of the partition used an outline sized for depth 6
and ran at 72% utilization. Its timing view then carried a 596 ps arc from
``ck_wr`` to ``hw_rdy`` and the top missed by 208 ps. With the outline
sized from the depth-8 synthesis (82.08 x 39.96 um, 53.8%), the arc fell to
274 ps and both levels placed with positive slack.

2.3 r04, partition to sign-off
------------------------------

The routed partition passed every sign-off check of the whole run, with
setup slack of +24.0 ps at SS, +82.3 at TT and +114.6 at FF and hold of
+4.4 ps at FF. IR drop was 0.29% against 0.75%, power 8.3 mW in the
workload run. The run was repeated with ``--record`` on commit 3bb9f10
(26 checks passed, only the record row failing), and its figures are in
``runs/signoff.csv``.

2.4 r05, top to sign-off
------------------------

The top reached GDS with no overflow and no router violation, and passed
clocks, electrical, DRC, LVS, routing, crossings, bench and coverage. It
fails slack on the host-clock paths only. The top has no register on
``ck_wr0`` to ``ck_wr3``, so its host budgets count from the ideal clock
edge, while the partition's timing view adds the partition's own ``ck_wr``
insertion of about 190 ps. Host and scan inputs miss hold into the
partitions (1,072 endpoints, worst -135 ps) and the host-clock scan outputs
miss setup (worst -525 ps). The lines read::

   fail hold/func/SS: -0.13461 ns, hw1_data[46] to u_pc1/hw_data[46]; 1072 of 10743 endpoints miss
   fail output_setup/func/SS: -0.52547 ns, u_pc3/scan_out[1] to scan_out[16]; 12 of 1172 endpoints miss

The fix belongs in the top's constraints, whose ``ck_wr`` budgets must
count from the partitions' register arrival. The same run found six
``scan_out`` port nets renamed by repair, which showed as loops and
two-driver nets and stopped the power simulation. The finish stage now
restores their names, and no whole run has checked that yet. The top's
mutant score was 24 of 30 (bar 26) before the bench gained the tests of
commit e07a26f, and has not been rerun since.

2.5 r06, the top's host-clock ports and power grid
--------------------------------------------------

The top has no register on ``ck_wr0`` to ``ck_wr3``. The sign-off command
counts port budgets from the mean arrival at the level's own registers, so
it times the host and host-clock scan ports from the ideal edge, while the
partition's view adds its own insertion (194 ps at SS). The layout flow had
held these clocks out of repair, which left chains of small inverters from
the partitions' host-clock scan outputs to the west edge. Flat timing,
which sees the partitions' registers, then missed by 296 ps::

   FAIL func SS: setup -296.2 ps at 7 endpoints

The layout sessions now time those ports from the partition pin's clock
plus the partition's mean register arrival, and repair them. The top's
flow slack at SS went from -522.9 to +7.7 ps, and flat timing passes in
both modes at SS and FF. The command's own view of these ports cannot
change, since its port check holds every ``-min`` at 0 ns, and stays open
as a fault of the command (``signoff/pending``).

The first IR run found every microbump site off the M9 straps. On the
straps, between M8 straps, VDD dropped 12.65%, because M9 is thin. With
the bumps at crossings of their net's M8 and M9 straps it dropped 2.87%,
at the last row under each SRAM, whose rail had no M5 across the SRAM,
and at the partitions. M8 at twice the density and the SRAM grid without a
halo above and below brought the drop to 2.18%::

   fail drop/VDD: 12.648 % (at most 2.25), 88.5 mV at rebuffer1000 (327.699, 109.35)
   fail drop/VDD: 2.8711 % (at most 2.25), 20.1 mV at clkbuf_leaf_20_ck_core_regs0_clk4305 (85.536, 78.03)
   PASS  ir           2 of 2 items passed

2.6 r07, the first make signoff
-------------------------------

``make signoff`` ran on a clean checkout of a3ac23b. The partition gave
SIGNOFF PASS. The top passed 27 checks, its mutants at 29 of 30 after the
bench gained checks on every PC copy (one survivor, listed in the README),
and failed on slew::

   SIGNOFF PASS wds_pc: 26 passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst rebuffer1945/A 0.3332 ns (at most 0.32)
   SIGNOFF FAIL wds_top (not signed off): 27 passed; failed: electrical, record; open: slack

The nets over the limit belong to the ``scan_en`` tree. The functional
constraints hold ``scan_en`` at 0, so the layout's repairs saw no slew on
it, while sign-off checks slew in every mode. The repairs now lift that
case analysis while they run. The run also wrote the top's first row in
``runs/signoff.csv``, so its pending row went. The summary step of
``make signoff`` stopped after the first own check on a search that found
no verdict line, and now reads on.

2.7 r08, make signoff on the frozen RTL
---------------------------------------

``make signoff`` ran on a clean checkout of f290710 with ``--record``. The
partition passed, and the top's only open check is the slack of its
host-clock ports, as in r06. Every own check passed. The summary and the
top's open lines read::

   wds_pc           SIGNOFF PASS wds_pc: 26 passed
   wds_top          SIGNOFF OPEN wds_top (not signed off): 28 passed; open: slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   fail output_setup/func/SS: -0.18309 ns, u_pc3/scan_out[1] to scan_out[16]; 12 of 1172 endpoints miss
   fail hold/func/SS: -0.12553 ns, hw2_data[46] to u_pc2/hw_data[46]; 1076 of 10743 endpoints miss

Flat timing of the same layouts, with the partitions' registers in view::

   mode   corner   WNS    hold
   func   SS       8.4    21.9
   func   FF       192.1  6.0
   shift  SS       419.0  21.9
   shift  FF       649.2  6.1

The top's IR drop was 2.18% (15.3 mV) against 2.25%, its power 97.8 mW,
its mutant score 29 of 30 and its coverage 100% of lines and 99.5% of
branches. The budgets gave hold buffers at 4.63% of the block's cell area
and SLVT at 1.00% of its cells. The figures of both levels are in
``runs/signoff.csv``.

A whole run of the top without ``--record`` on commit 0c88b9a, on the same
layout, then compared its figures with the recorded row and passed that
check too::

   PASS  record       17 of 17 items passed
   SIGNOFF OPEN wds_top (not signed off): 29 passed; open: slack

2.8 r09, the top's slack check again, and the skew schedule with ck_ring
------------------------------------------------------------------------

The top's slack check ran again alone (``signoff run --only slack``,
version 1.6d) on the r08 layout, checked out at commit 98a5799. Its
netlists, parasitics and DEF are byte for byte those of r08. The figures
did not move: setup -183.1 ps and hold -125.5 ps at SS, on the same
ports. The worst hold path shows the cause in the report's own terms::

   clock ck_wr2 (rise edge)                      0.0000
   clock network delay (propagated)              0.0000   (launch, ideal)
   input external delay                          0.0000
   u_pc2/hw_data[46] (wds_pc)                    0.0441   data arrival
   u_pc2/ck_wr (wds_pc)                          0.0326   capture clock at the pin
   library hold time                             0.1290   the view's arc, with the
                                                          partition's own insertion
   slack (VIOLATED)                             -0.1255

The launch counts from the ideal edge, since ``ck_wr2`` reaches no register
of the top, while the capture side carries the partition's insertion
inside its hold arc. The row in ``signoff/pending`` stays.

The skew schedule was measured again on commit 54eaada, on the same
layouts, and now lists ``ck_ring``, for which the specification sets no
target: insertion 229.4 ps and skew 14.0 ps at SS, 141.6 and 8.1 ps at FF,
over 518 registers. Every other figure equals r08's.

2.9 r10, the thin margins
-------------------------

Three margins of r08 were thin: the top's IR drop (2.18% against 2.25%),
the partition's hold at FF (+4.4 ps) and flat setup at SS (+8.4 ps). Each
worst path and the IR map were read on the r08 layouts, and two changes
were tried together in a layout of their own from commit 0809bb7.

The top's worst VDD drop lay inside ``u_pc0``, at (60.0, 53.8), the point
farthest from the four VDD bumps around it at (38.58 or 88.58, 26.08 or
76.08). Its current climbs from those bumps along M9 and M8 straps of
1.6 um, which at 0.4 ohm a square carry most of the drop. The layers'
rules allow 2.0 um. With M8 and M9 at 2.0 um and the same bump sites, the
IR check alone (``--only ir``) read 1.64% at top cells between the SRAM
rows, and the deck of the DRC check passed on that grid. That figure is
not comparable with r08, because the check run alone put almost no power
into the partitions (0.8 mV at their nodes, against 13 to 15 mV in a whole
run). The whole run r11 gives the drop with the wider straps::

   r08  pass drop/VDD: 2.1817 % (at most 2.25), 15.3 mV at u_pc0 (60.048, 53.808)
   r10  pass drop/VDD: 1.6409 % (at most 2.25), 11.5 mV at rebuffer6352 (235.98, 109.89)   ir alone
   r11  pass drop/VDD: 1.9536 % (at most 2.25), 13.7 mV at u_pc0 (60.048, 53.808)
   r10  PASS  drc          3 of 3 items passed

Flat setup at SS is set by the host data inputs of every partition, through
the 33-input parity check into the error bit of all eight FIFO entries. In
flat timing the top's port buffer takes 48 ps at SS, where the partition's
host budget (390 ps) counted 25 ps for it, and the gated entry registers
take their clock about 38 ps ahead of the mean ``ck_wr`` arrival from which
the budget counts. The second change raised the partition's host budget to
415 ps, the measured buffer. The partition's repair then rebuilt the
parity tree from XOR gates in place of full-adder cells, but its hold arcs
at the host pins grew, the top placed a 30 ps hold buffer ahead of its port
buffer, and flat setup came out at +7.9 ps. That change gained nothing and
was not kept.

The partition's hold at FF is set by input ports with a zero minimum
budget (``mr_data`` into the egress capture registers, ``scan_in`` into the
first scan flop), repaired to a margin of 6 ps that sign-off reads as
4.4 ps. A larger margin mainly buys the scan shift paths: at 10 ps an
earlier layout of the partition took 1,200 more hold buffers, which would
bring the partition's hold-buffer area from 4.9% to about 8.8% of its cells.
The margin was left at 6 ps, and flat timing keeps +6.0 ps on these paths
at FF.

======================  ===========  ===========  =======================
Margin                  r08          r10          Kept
======================  ===========  ===========  =======================
IR drop, top (VDD)      2.18%        1.95% (r11)  yes, M8 and M9 at 2.0 um
Flat setup, func, SS    +8.4 ps      +7.9 ps      no, budget back at 390
Partition hold, FF      +4.4 ps      +5.1 ps      no change made
======================  ===========  ===========  =======================

The r10 partition was rebuilt from its changed constraints, so its hold
figure moved with the new netlist, not with a change of margin.

2.10 r11, make signoff with the frozen outline
----------------------------------------------

``make signoff`` ran with ``--record`` on a clean checkout of b0ea01f, with
the outline goals in the limits and the top's M8 and M9 straps at 2.0 um.
The partition passed every check, its outline goal among them, and the
top's only open check is again the slack of its host-clock ports::

   wds_pc           SIGNOFF PASS wds_pc: 27 passed
   wds_top          SIGNOFF OPEN wds_top (not signed off): 28 passed; open: slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   fail output_setup/func/SS: -0.18199 ns, u_pc3/scan_out[1] to scan_out[16]; 12 of 1172 endpoints miss
   fail hold/func/SS: -0.12594 ns, hw2_data[46] to u_pc2/hw_data[46]; 1076 of 10743 endpoints miss
   PASS  goals        2 of 2 items passed

The partition's layout is byte for byte that of r08, so its figures did
not move. The top was rebuilt from its power grid on, and its figures
moved as listed in the table below.

============================  ===============  ===============
Figure                        r08              r11
============================  ===============  ===============
IR drop, top, VDD             2.18%            1.95%
IR drop, top, VSS             1.85%            1.69%
Top power, workload           97.8 mW          98.7 mW
Top standard-cell area        2150.8 um2       2211.0 um2
Flat setup, func, SS / FF     +8.4 / +192.1    +8.1 / +191.5
Flat hold, func, SS / FF      +21.9 / +6.0     +21.9 / +6.0
Flat setup, shift, SS / FF    +419.0 / +649.2  +299.3 / +584.0
ck_core insertion / skew, SS  387.9 / 23.8     369.4 / 26.6
SRAM offsets, SS              78.9 to 80.9     83.1 to 85.8
SRAM offsets, FF              47.8 to 49.0     49.6 to 51.3
Hold buffers, block           4.63%            4.65%
SLVT, block                   1.00%            1.15%
============================  ===============  ===============

The wider straps take routing tracks on M8 and M9 only, but the top's
placement and repair ran again on the new grid and came out slightly
different, which moved the clock and flat figures by a few picoseconds. The
skew schedule, the budgets and the layout pictures in ``doc/`` come from
this run. The run's figures are in ``runs/signoff.csv``.

2.11 r12, the release run
-------------------------

``make signoff`` ran with ``--record`` on a clean checkout of 34789c4,
which adds to r11 the clear model, the proof of the FIFO mutant, the
hand-off read and a faster host clock in the bench's ``rst_wr`` run, with
no change to the RTL, the constraints or the flow. Both levels' layouts and
views came out byte for byte those of r11, so every layout, timing, power
and budget figure repeated, and ``runs/signoff.csv`` was rewritten with the
same values. The mutation test of the top now catches all 30 mutants,
where r11 caught 29::

   wds_pc           SIGNOFF PASS wds_pc: 27 passed
   wds_top          SIGNOFF OPEN wds_top (not signed off): 28 passed; open: slack
   PASS  mutants      2 of 2 items passed
           all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

``make handoff`` then collected the views of this run and read the top's
abstract and its SS and FF views under a one-instance wrapper::

   abstract: wds_top, class BLOCK, 380.160 x 180.360 um, 68565.7 um2
   link: 2308 wrapper port bits, 2308 instance pins of wds_top_ss/wds_top
   PASS 23 port groups at SS, FF

The skew schedule in ``doc/`` comes from this run. The layout pictures were
drawn from r11, whose layouts are the same.


2.12 r13, the first ECO
-----------------------

The first revision of the release 1.1 clear change, which changes ``ack``
and ``wr_run``, was applied by the new ECO stage to the routed partition of
r12 and signed off under the ECO's own configuration. The stage copied 9
gates and removed 2, routed its 34 nets with no marker in two passes of
the router, and kept the setup and hold of its own paths at +590.1/+29.9 ps
(``ack``) and +576.3/+46.2 ps (``wr_run``) at SS and FF. The frozen check
then gave::

   PASS  frozen       7 of 7 items passed
           placement: frozen.except allows 2 changes
   PASS  goals        cells_added 9 (at most 12), cells_removed 2 (at most 4),
                      cells_resized 0, cells_moved 0, nets_rerouted 34 (at most 60)
   SIGNOFF PASS wds_pc_eco: 28 passed

Its first try failed only because the frozen start was given as the
release's database, which the sign-off's reader refused (``incompatible
database schema revision 0.139 > 0.129``), so the start is the release's
DEF. Setup stayed at +24.0 ps at SS and hold at +4.4 ps at FF. A review of
the change then found the power-up fault of design review row E1, so this
layout was not released.

2.13 r14, the second ECO
------------------------

The second revision adds the request term of ``wr_req``. The stage copied
13 gates, among them the wide ANDs of the read pointer copy that ``wr_req``
and ``wr_run`` share, removed 4 (the estimate was 5, since one inverter of
the old ``wr_req`` logic also feeds other gates), and touched 38 nets. The
partition's sign-off passed every check but two. The frozen check listed
the two removed gates of the old ``wr_req`` logic, which the exceptions did
not yet name, and the record had no row for the new configuration. Setup
stayed at +24.0 ps at SS (+32.8 against +33.1 ps on the host data path),
and hold at FF fell from +4.38 to +4.28 ps. The worst hold endpoint moved
from ``mr_data[33]`` into ``u_egress.capture_data[33]`` to ``scan_in[1]``
into the scan input of ``u_host_fifo.u_ack_sync.meta``, an input port with
a zero minimum budget. The ECO adds no cell on that path. Its new cells sit
by the synchronizers, and the routing around them moved the latest
``ck_wr`` arrival by 0.2 ps at FF and 0.5 ps at SS (199.4 to 199.9 ps), which takes
the 0.1 ps from that hold check.
The top's first sign-off under its own configuration stopped its frozen
check with ``frozen.start is the final layout itself``, because the top's
DEF written again around the new abstract equals release 1.0's byte for
byte. That item is pending as a fault of the command, and ``make
eco-top-same`` holds the two DEFs equal.

2.14 r15, the release 1.1 run
-----------------------------

``make signoff`` ran with ``--record`` on a clean checkout of 9e43cb6. It
built release 1.0's layout of both levels, which came out byte for byte
that of r12, then the ECO of the second revision on the routed partition and
the top rebuilt around it, and signed both off under their release 1.1
configurations. The ECO's DEF equals that of r14::

   release 1.1
   wds_pc_eco       SIGNOFF PASS wds_pc_eco: 28 passed
   wds_top_eco      SIGNOFF OPEN wds_top_eco (not signed off): 28 passed; open: frozen, slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   PASS  frozen       7 of 7 items passed
           placement: frozen.except allows 4 changes
   PASS  goals        cells_added 13 (at most 16), cells_removed 4 (at most 6),
                      cells_resized 0 (at most 2), cells_moved 0 (at most 0),
                      nets_rerouted 43 (at most 70)
   OPEN  frozen       frozen.start is the final layout itself        (wds_top_eco)
   fail output_setup/func/SS: -0.18335 ns, u_pc3/scan_out[1] to scan_out[16]; 12 of 1172 endpoints miss
   fail hold/func/SS: -0.12601 ns, hw2_data[46] to u_pc2/hw_data[46]; 1076 of 10743 endpoints miss

The figures that moved are listed in the table below. Every other figure of
the partition, the top and the block's own checks repeated r12's.

==============================  ===============  ===============
Figure                          r12              r15
==============================  ===============  ===============
Partition cells, synthesis      9,296            9,437
Partition hold, FF              +4.38            +4.28
Partition hold, SS              +20.19           +19.99
Top output setup, own, SS       -182.0           -183.3
Top hold, own, SS               -125.9           -126.0
Flat setup, func, SS / FF       +8.1 / +191.5    +8.0 / +190.8
``ck_wr`` skew, top, SS / FF    9.2 / 9.4        9.7 / 9.5
``hw{p}_rdy`` earliest, SS      400.1            410.3
==============================  ===============  ===============

The top's own output setup miss is on the partition's ``scan_out[1]``,
which the second flop of the acknowledge synchronizer drives at the end of
its chain. The ECO's new gates of ``wr_req`` and ``wr_run`` load that
flop's output, and the partition's view carries the 1.3 ps to the top. ``make
handoff`` then read the top's views of this run (``PASS 23 port groups at
SS, FF``) and wrote the files of the release note. The skew schedule in
``doc/`` comes from this run. The patched clear model, the power-up case and
the mutants of the patched FIFO are not read by ``make signoff``.

2.15 r16, the release 1.2 run
-----------------------------

``make signoff`` ran with ``--record`` on a clean checkout of c298115. It
built release 1.0's layout of both levels, the first ECO (release 1.1) on
the routed partition, then the second ECO (release 1.2) on release 1.1's
routed partition with the same stage script, rebuilt the top around it and
signed both levels off under their release 1.2 configurations::

   release 1.2
   wds_pc_eco2      SIGNOFF PASS wds_pc_eco2: 28 passed
   wds_top_eco2     SIGNOFF OPEN wds_top_eco2 (not signed off): 28 passed; open: frozen, slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 3 changes
   PASS  goals        6 of 6 items passed
   OPEN  frozen       frozen.start is the final layout itself        (wds_top_eco2)
   fail output_setup/func/SS: -0.18334 ns, u_pc3/scan_out[1] to scan_out[16]; 12 of 1172 endpoints miss
   fail hold/func/SS: -0.12601 ns, hw2_data[46] to u_pc2/hw_data[46]; 1076 of 10743 endpoints miss

The second ECO copied the cone of ``ack`` (6 cells) into the database,
removed the 3 gates of release 1.1's cone and rerouted 20 nets, exactly the
estimate of ``eco/README.rst``, section 3.2. No repair ran. Both top items
are the existing faults of the sign-off command, run again and still seen
(``signoff/pending``). The figures that moved are listed in the table
below. Every other figure of both levels and of the block's own checks
repeated r15's.

==============================  ===============  ===============
Figure                          r15              r16
==============================  ===============  ===============
Cells added / removed           13 / 4           6 / 3
Cells resized / moved           0 / 0            0 / 0
Nets rerouted                   43               20
Partition cells, synthesis      9,437            9,454
Partition setup, SS / FF        +23.97 / +114.6  +23.97 / +114.8
Partition hold, SS / FF         +19.99 / +4.28   +19.99 / +4.21
Top setup / hold, own, SS       -183.3 / -126.0  -183.3 / -126.0
Flat setup, func, SS / FF       +8.0 / +190.8    +8.0 / +190.8
Flat hold, func, SS / FF        +21.9 / +6.0     +21.9 / +6.0
Flat setup / hold, shift, SS    +299.3 / +21.9   +299.3 / +21.9
IR drop, partition / top        0.29% / 1.95%    0.29% / 1.95%
Hold buffers, block             4.65%            4.65%
SLVT, block                     1.15%            1.16%
==============================  ===============  ===============

The partition's worst hold at FF fell by 0.07 ps to +4.21 ps, on
``mr_data[33]`` into ``u_egress.capture_data[33]``. The path's cells,
delays and capture clock are those of r15. The sign-off command ties the
port budgets to the register nearest the mean ``ck_core`` arrival, and
that mean moved by 0.001 ps with the new cells, so the reference moved from
``u_ingress.mw_data[4]`` to ``u_egress.tsv[27]``, whose clock arrives 0.1
to 0.2 ps earlier at FF. r15's worst path, ``scan_in[1]`` into the
acknowledge synchronizer, keeps +4.3 ps. ``make handoff`` then read back
every view of both levels (22 reads passed) and wrote the files of the
release note. The clear models, the unit benches and the FIFO mutants are
not read by ``make signoff``.

2.16 r17, the release 1.3 run
-----------------------------

``make signoff`` ran with ``--record`` on a clean checkout of 08706d7. It
built release 1.0's layout of both levels and the three ECOs in turn, each
on the routed partition of the release before, rebuilt the top around the
release 1.3 partition and signed both levels off under their release 1.3
configurations::

   release 1.3
   wds_pc_eco3      SIGNOFF PASS wds_pc_eco3: 28 passed
   wds_top_eco3     SIGNOFF OPEN wds_top_eco3 (not signed off): 28 passed; open: frozen, slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 3 changes
           note: placement: frozen.except allows 26 changes
   PASS  goals        6 of 6 items passed
   OPEN  frozen       frozen.start is the final layout itself        (wds_top_eco3)
   fail output_setup/func/SS: -0.18267 ns, u_pc3/scan_out[1] to scan_out[16]; 12 of 1172 endpoints miss
   fail hold/func/SS: -0.12599 ns, hw2_data[46] to u_pc2/hw_data[46]; 1076 of 10743 endpoints miss

The third ECO created the run flag's two synchronizer flops beside the
request synchronizer and the flag ``cleared`` beside ``ack_seen``, copied
the new cones of ``ack``, ``wr_req``, ``wr_run``, ``cleared`` and
``head_vld`` (29 cells added, 12 existing inverters reused), removed 26
gates that fed only the old logic and rerouted 103 nets. No repair ran.
The estimate written before the stage's first run of the released patch
(23 added, 18 removed, 76 nets) was missed, because synthesis rebuilt the
request's whole cone, and the goals were set from that run with a margin
(``eco/README.rst``, section 3.3). Both top items are the existing faults
of the sign-off command, run again and still seen (``signoff/pending``).
The figures that moved are listed in the table below. Every other figure
of both levels and of the block's own checks repeated r16's.

==============================  ===============  ===============
Figure                          r16              r17
==============================  ===============  ===============
Cells added / removed           6 / 3            29 / 26
Cells resized / moved           0 / 0            0 / 0
Nets rerouted                   20               103
Partition cells, synthesis      9,454            9,290
Partition setup, SS / FF        +23.97 / +114.8  +23.88 / +114.7
Partition hold, SS / FF         +19.99 / +4.21   +20.03 / +4.36
Top setup / hold, own, SS       -183.3 / -126.0  -182.7 / -126.0
Flat setup, func, SS / FF       +8.0 / +190.8    +7.8 / +191.2
Flat hold, func, SS / FF        +21.9 / +6.0     +21.9 / +6.0
Flat setup / hold, shift, SS    +299.3 / +21.9   +299.3 / +21.9
IR drop, partition / top        0.29% / 1.95%    0.29% / 1.95%
Hold buffers, block             4.65%            4.65%
SLVT, block                     1.16%            1.15%
Mutants, partition all/control  100% / 100%      96.7% / 90.0%
Mutants, top all / control      100% / 100%      96.7% / 100%
==============================  ===============  ===============

The partition's setup paths keep their cells. The new clock sinks moved
the mean ``ck_core`` arrival that the command's port budgets follow, so
the reference register changed and its clock arrives 0.1 to 0.2 ps
earlier, which took 0.09 ps from setup at SS and gave 0.15 ps of hold at
FF. Flat setup at SS lost 0.2 ps on the same host data path through the
parity check (``hw2_data[251]`` into an entry of PC 2), whose input delay
follows the partition's mean ``ck_wr`` arrival, moved by 0.3 ps with the
new ``ck_wr`` sink. The sign-off mutants fell below r16's, since the draw
follows the changed expressions: three mutants of the partition
(``'core_rst_n | ack'`` stuck at 1, ``'!wr_run'`` stuck at 0 in the
request, the value set into ``cleared`` stuck at 1) and one of the top
(``wr_rst_n`` stuck at 1 in the run flag of PC 2) survive the design's own
testbench, while both bars (85% and 70%) are met. ``make handoff`` then
read back every view of both levels and wrote the files of the release
note. The ECO settings' check of the start database changed after r17
(commit 4f657f2), and the stage's outputs with it are byte for byte r17's.
The testbench run ``rst_wr_tail`` was added after r17 for the partition's
three survivors. Runs of the bench, coverage and mutant checks alone on
commit c2ae647 then gave 100% and 100% at the partition and 96.7% and
100% at the top, which are not recorded.
The clear models, the unit benches and the FIFO mutants are not read by
``make signoff``.

2.17 r18, the release 1.4 run
-----------------------------

``make signoff`` ran with ``--record`` on a clean checkout of 10462ff. It
built release 1.0's layout of both levels and the four ECOs in turn, each
on the routed partition of the release before, rebuilt the top around the
release 1.4 partition and signed both levels off under their release 1.4
configurations::

   release 1.4
   wds_pc_eco4      SIGNOFF PASS wds_pc_eco4: 28 passed
   wds_top_eco4     SIGNOFF OPEN wds_top_eco4 (not signed off): 28 passed; open: frozen, slack
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 2 changes
   PASS  goals        6 of 6 items passed
   OPEN  frozen       frozen.start is the final layout itself        (wds_top_eco4)
   fail output_setup/func/SS: -0.18274 ns, u_pc3/scan_out[1] to scan_out[16]; 12 of 1172 endpoints miss
   fail hold/func/SS: -0.126 ns, hw2_data[46] to u_pc2/hw_data[46]; 1076 of 10743 endpoints miss
   pass  wds_pc: all 3544 scan flops on chains, 4 reset synchronizer flops without scan

The scan ECO replaced the three plain flops of release 1.3 by scan flops
under their own names, stitched ``cleared`` into chain 0 and both run flag
stages into chain 2, each ahead of an existing flop, and rerouted 13 nets.
No link needed a hold buffer (least 10.3 ps on the placement estimate),
and the legalizer moved the two ``u_run_sync`` stages by 0.27 um and by
1.62 um and one row. The estimate, set as the goals before the stage's
first run, was 2 added, 0 removed, 3 resized, 1 moved and 25 nets, and
every figure stayed within its goal. Both top items are the existing
faults of the sign-off command, run again and still seen
(``signoff/pending``). The figures that moved are listed in the table
below. Every other figure of both levels and of the block's own checks
repeated r17's.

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
Chain 5p inverting              yes              no
Flops off a chain, block        12               0
Mutants, partition all/control  96.7% / 90.0%    96.7% / 100%
Mutants, top all / control      96.7% / 100%     96.7% / 100%
Coverage, partition             100% / 100%      100% / 100%
Coverage, top lines / branches  100% / 99.5%     100% / 100%
==============================  ===============  ===============

The partition's hold at FF fell by 0.27 ps on release 1.3's worst path,
``scan_in[1]`` to ``u_ack_sync.meta/SI``, whose cells, wires and data
arrival (141.3 ps) are unchanged. The net of ``clkbuf_4_2__f_ck_wr``,
which is not rerouted, gained 0.13 fF of coupling to a rerouted
neighbour, so the capture clock arrives 0.2 ps later (122.2 ps against
122.0 ps), and the reference register of the command's port budget on
``ck_wr`` changed, which takes the input's launch 0.1 ps earlier. The
stage repairs no path that meets timing, and the loss stands. Flat setup
at SS gained 0.1 ps on the same host data path as in r17, whose input delay
follows the partition's mean ``ck_wr`` arrival. The flat figures of r17 in
the table were taken again on r17's netlist and parasitics with the same
checkout, since r17's record gave no shift figures at FF. The mutants are
those of the design's own testbench, which bind at a release. The
partition's survivor, the scheduler's ``loaded`` stuck at 1, is caught by
the unit bench ``wds_pc_sched_tb`` alone, and the top's, ``wr_rst_n``
stuck at 1 in the run flag of PC 2, by no bench; both are proved to change
no port of the top (``make formal-sched-loaded``, ``make
formal-mutant-eco3``). The runs of r17's successor commit c2ae647 that
gave 100% at the partition counted the unit bench as well. The top's
coverage reached every branch with the last case of the run ``rst_ring``.
``make handoff`` then read back every view of both levels and wrote the
files of the release note. The clear models, the unit benches and the
proofs are not read by ``make signoff``.

2.18 r19, the 10 Gb/s grade
---------------------------

``make signoff RELEASE=2.0`` ran with ``--record`` on a clean checkout of
2eb7a24. It synthesized both levels of the grade at 0.800 ns from release
1.4's sources with the grade's FIFO patch, laid them out with the grade's
settings, signed both off under their own configurations and ran the
block's own checks::

   release 2.0
   wds_pc_10g       SIGNOFF OPEN wds_pc_10g (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
   wds_top_10g      SIGNOFF OPEN wds_top_10g (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack, levels
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   fail run/test=rst_wr_tail: BENCH FAIL (1 errors) in test rst_wr_tail, after: ERROR 3977.770 ns PC0 host edge 8024: hw_rdy is 1 while rst_wr_n is low
   fail output_setup/func/SS: -0.15942 ns, u_pc3/hw_rdy to hw3_rdy; 4 of 1172 endpoints miss
   fail hold/func/SS: -0.11188 ns, hw0_data[205] to u_pc0/hw_data[205]; 1072 of 10743 endpoints miss
   pass drop/VDD 0.366 % (at most 0.55); 2.1843 % (at most 2.45) at the top
   pass wds_pc: all 3600 scan flops on chains, 4 reset synchronizer flops without scan

Neither level is signed off. Every open item stands in ``signoff/pending``.
One run of the locked testbench, ``rst_wr_tail``, races at 0.800 ns: a
host reset is asserted at the very time of PC 0's host strobe, 1 ps before
its ``ck_wr`` edge at a host period of 0.267 ns, and the strobe reads
``hw_rdy`` before the reset has been evaluated. Release 1.4's RTL fails it
in the same way at 0.800 ns and passes at 0.889 ns. The run fails in RTL
and on both netlists, so the command measures no mutants or coverage, and
the partition's OPEN verdict leaves the top's check of levels open. The
top's slack item is the command's port timing of release 1.4, retried on
the grade's new layout: the host ports are timed from the ideal edge, and
since the scan outputs' budget is 100 ps in ``func``, only the four
``hw*_rdy`` miss setup. Flat timing stands in and passes.

Mutants and coverage of the grade's sources were measured with all 12 runs
at 0.889 ns (``make g10-function-889``, on the working tree of 2eb7a24
before the run): partition 100 % of all and control mutants (30 of 30,
one proved equivalent), top 96.7 % and 100 % with the survivor of release
1.4 (``wr_rst_n`` stuck at 1 in PC 2's run flag), and 100 % of lines and
branches at both levels. ``make handoff RELEASE=2.0`` on the same checkout
read back 22 views of both levels and wrote the files of the release note.
The figures are listed in the table below against r18. Setup is at SS and
hold at FF unless stated, times in ps.

==================================  ==================  ==================
Figure                              r18 (9 Gb/s)        r19 (10 Gb/s)
==================================  ==================  ==================
Period                              0.889 ns            0.800 ns
Partition outline / utilization     3,279.9 um2 / 53.8  3,346.4 um2 / 53.4
                                    / 71.5 %            / 71.7 %
Partition cells LVT / RVT / SLVT    1,073 / 11,275 /    1,055 / 11,266 /
                                    104                 535
Top own cells LVT / RVT / SLVT      744 / 15,523 / 349  821 / 15,180 / 487
Cell area, partition / top          2,159.1 / 2,211.0   2,212.5 / 2,162.9
Hold buffers, partition / top       4.94 / 3.51 %       5.13 / 3.59 %
SLVT, partition / top / block       0.84 / 2.10 / 1.15  4.16 / 2.95 / 3.87
                                    %                   %
``ck_core`` insertion / skew, SS    369.4 / 26.6        394.1 / 33.9
``ck_wr`` insertion / skew, SS      213.5 / 9.9         212.9 / 7.1
SRAM offsets, SS / FF               83.1-85.8 /         82.0-85.6 /
                                    49.6-51.3           48.6-53.4
Partition setup, SS / FF            +23.9 / +114.6      +27.4 / +104.3
Partition hold, SS / FF             +20.0 / +4.1        +18.6 / +3.8
Top setup / hold, own, SS           -182.7 / -126.0     -159.4 / -111.9
Flat setup, func, SS / FF           +7.9 / +191.2       +27.7 / +155.0
Flat hold, func, SS / FF            +21.9 / +6.0        +18.7 / +6.2
Flat setup / hold, shift, SS        +299.3 / +21.9      +367.4 / +18.7
Flat setup / hold, shift, FF        +584.0 / +6.8       +571.1 / +6.2
IR drop, partition / top            0.29 / 1.95 %       0.37 / 2.18 %
Power, partition / top              8.31 / 98.7 mW      9.29 / 108.2 mW
Chains of a partition               1,052, 1,050, 482,  1,079, 1,079, 481,
                                    ...                 481, 480
Spare gates, partition / top        none                120 / 160
Mutants, partition / top (all)      96.7 / 96.7 %       100 / 96.7 % (at
                                                        0.889 ns)
Coverage, lines / branches          100 / 100 %         100 / 100 % (at
                                                        0.889 ns)
Throughput                          144 GB/s            160 GB/s
==================================  ==================  ==================

The host data path, 81 ps short when release 1.4 was re-timed at 0.800 ns,
passes flat by 27.7 ps: the OR of the word checks left the input path, and
the partition's host input budget counts the top's buffers and wire. The
grade's synthesis met the scheduler's grant loop and the ingress, which
missed by 50.7 and 16.6 ps in the re-timing, with no change to their
logic. The partition's hold at FF is 3.8 ps, at ``scan_in[3]`` into
``u_sched.cmd_line[9]``, under the flow's own margin of 6 ps and 0.3 ps
under release 1.4's, and flat hold at FF is 6.2 ps. In the first layouts
of the grade the partition held 2,808 and then 2,417 hold buffers, most of
them on scan links between FIFO entries behind different clock gates. The
release's layout, with the spares locked before the tree, holds 1,496. That
change was not traced to its cause. Release 1.4's column repeats r18's
record, and its flat figures at FF in shift mode come from r18's netlists.

2.19 r20, release 2.1
---------------------

``make signoff RELEASE=2.1`` ran with ``--record`` on a clean checkout of
e8c0023. It built both levels of the 10 Gb/s grade anew from the grade's
sources, signed both off under their own configurations and ran the
block's own checks::

   release 2.1
   wds_pc_10g       SIGNOFF PASS wds_pc_10g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   wds_top_10g      SIGNOFF OPEN wds_top_10g (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
   flat-timing      PASS
   skew-schedule    PASS
   budgets          PASS
   scanshift        PASS
   xcheck           PASS

   PASS  bench        16 of 16 items passed, 507 s
   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 626 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   fail output_setup/func/SS: -0.15942 ns (at least 0), u_pc3/hw_rdy to hw3_rdy; 4 of 1172 endpoints miss
   fail hold/func/SS: -0.11188 ns (at least 0), hw0_data[205] to u_pc0/hw_data[205]; 1072 of 10743 endpoints miss

The partition is signed off. The top is open on its slack check alone,
the ``tool:`` row of ``signoff/pending`` retried on this run with the
figures of r19: output setup -159.4 ps at SS at the four ``hw*_rdy`` and
hold -111.9 ps at SS (-92.1 at TT, -81.0 at FF) at 1,072 to 1,073 host
inputs, in both modes. Its check of levels passes on the partition's run.
The failing case of r19, ``ERROR 3977.770 ns PC0 host edge 8024: hw_rdy is
1 while rst_wr_n is low`` in ``rst_wr_tail``, came from the testbench,
which asserted that host reset a set time before a ``ck_core`` edge with
no guard. Every reset edge of the bench now waits until it is 4 ps clear of
every strobe, edge and drive check of every clock, and one inside the
guard stops the run (Lazulite-WDS top-level testbench, section 11). The
run ``rst_tail`` takes ``ck_wr0`` at 0.266 ns at this period (same
document, section 8.1), which catches the partition's mutant 94 that
survived the first run of the sign-off with the guard alone. The bench's
diff against r19's is ``runs/r20_testbench.diff``, generated by ``git
diff 2eb7a24 e8c0023 -- tb/wds_tb.sv``, and begins::

   +  // A reset edge inside the guard of a clock event stops the run at once,
   +  // since what the strobes and flops see would then hang on the order of
   +  // events within one time step.
   ...
   +  task automatic host_reset(int p, real hold_ns, bit timed);
   +    settle_away();
   +    host_assert(p);
   ...
   -    host_period(0, ps_round(period / 3.0));
   +    host_period(0, $floor(period / 3.0 * 1000.0) / 1000.0);

``make g10-layout-same`` on the same checkout found both final DEFs equal
to r19's sums, so r19's layout figures carry over, and every recorded
figure of both levels in ``runs/signoff.csv`` equals r19's. Flat timing,
the budgets and the scan shift gave r19's figures, and the skew schedule
r19's values (``doc/skew_schedule_10g.rst`` now names this run's commit).
``make handoff RELEASE=2.1`` read back 22 views of both levels. The
function figures are listed in the table below against r19.

==================================  ==================  ==================
Figure                              r19                 r20
==================================  ==================  ==================
Bench runs at 0.800 ns, RTL         11 of 12            12 of 12
Gate-level runs, synthesized and    11 of 12 from       12 of 12 from
final, from four starts             every start         every start
Mutants, partition all / control    not measured        96.7 / 100 %
Mutants, top all / control          not measured        96.7 / 100 %
Coverage, lines / branches          not measured        100 / 100 % at
                                                        both levels
Verdict, partition / top            OPEN / OPEN         PASS / OPEN
==================================  ==================  ==================

The mutants are those of the design's own testbench, which bind at a
release. The partition's survivor by that bench, the scheduler's
``loaded`` stuck at 1, is caught by the unit bench ``wds_pc_sched_tb``.
The top's survivor is release 1.4's, ``wr_rst_n`` stuck at 1 in the run
flag of PC 2. Its proof (``make formal-mutant-eco3``) was made on release
1.3's FIFO, whose run flag and handshake the grade's FIFO keeps. That the
proof holds for the grade's FIFO is reasoned from that, not proved. At
0.889 ns r19's stand-in had measured 100 % and 96.7 % of all mutants.

Release 1.4's function sign-off was run with the changed testbench before
this run, with ``--only design,bench,coverage,mutants,gatesim`` and the bench of
0084e28: ``wds_pc_eco4`` and ``wds_top_eco4``
passed every item, with 96.7 % and 100 % of all and control mutants at
each level by the design's own bench, 100 % of lines and branches and
3,201 bench cycles, the figures of r18.
