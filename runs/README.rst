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
===  ==========  ===========  ===================  =======  ======  ======  ========  =====  ======

The r01 figures are the synthesis tool's own estimate before any repair.
Hold is the worst over SS, TT and FF. DRC counts judged markers only.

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
