..
   ==========================================================================
   integration.rst : hand-off views and chip-level requirements
   ==========================================================================

==================================
Lazulite-WDS integration notes
==================================

Lazulite-WDS is handed to the chip as one hard block, ``wds_top``, of
380.16 × 180.36 µm, which contains the four hardened partitions
``wds_pc`` and 16 SRAM macros. The base die carries 16 copies. The block's
ports and registers are specified in the Lazulite-WDS interface
description, and its structure in the Lazulite-WDS specification. These
notes are for release 1.4, which is release 1.0 with three functional
ECOs on the partition that change the host FIFO's clear handshake and a
fourth that puts the flops added by the third on the scan chains
(Lazulite-WDS releases, release 1.4). The ports, the pins, the outline and
the top's own layout are those of release 1.0. Release 2.0, the 10 Gb/s
grade, fills the same slot, and what differs for its integration is given
in section 14.

1. Hand-off views
=================

``make handoff`` collects the views of both levels of release 1.4 from the
ECO'd partition and the top rebuilt around it (under ``build/eco4/``) into
``build/handoff/``, with one folder a level, the skew
schedule and ``manifest.txt``, which gives each file's size and MD5 sum.
The chip needs the top's views. The partition's views are those from which
the top is built, and they are handed over for flat timing across the
hierarchy. SS is 0.63 V at 100 °C, TT 0.7 V at 25 °C and FF 0.77 V at 0 °C.
An earlier release's views are rebuilt from the same checkout with
``make handoff RELEASE=1.3`` (or ``1.2``, ``1.1``, ``1.0``), which builds
that release's layouts under ``build/eco3/``, ``build/eco2/``,
``build/eco/`` or ``build/`` first.
The files are listed in the table below, where *L* stands for ``wds_top``
and ``wds_pc`` alike.

==========================  ==========  ==========  ==============================
File                        Level       Corner or   Written by
                                        mode
==========================  ==========  ==========  ==============================
``L/L.gds``                 both        none        GDS merge of the final DEF with
                                                    the kit's cells (and, at the
                                                    top, the partition's GDS)
``L/L.lef``                 both        none        abstract of the final database
``L/L.v``                   both        none        netlist of the final database,
                                                    without taps and fill
``L/L_ss.lib``              both        SS          timing view, session of its own
``L/L_tt.lib``              both        TT          timing view, session of its own
``L/L_ff.lib``              both        FF          timing view, session of its own
``L/L_ss.spef``             both        SS          extraction, in the SS session
``L/L_tt.spef``             both        TT          extraction, in the TT session
``L/L_ff.spef``             both        FF          extraction, in the FF session
``L/L_func.sdc``            both        func        the mode's constraints, written
                                                    out on the final database
``L/L_shift.sdc``           both        shift       the same for scan shift
``skew_schedule.rst``       top         SS, FF      flat measurement of the routed
                                                    levels (section 10)
``manifest.txt``            both        none        ``make handoff``
==========================  ==========  ==========  ==============================

Each timing view is written from the level's functional constraints
without their driving cells, because a driving cell on the clock ports
would add its delay to every arc. The constraints of the block count port
budgets from a register's clock pin (``-reference_pin``), so they serve the
netlist and SPEF, not the abstract. ASAP7 has one set of extraction rules,
so the three SPEF files of a level carry the same parasitics, apart from a
few values of the partition's that differ in their last digits.

1.1 Read-back
-------------

Before the files are copied, ``make handoff`` reads every view of both
levels back (``make handoff-read``), each in the tool that its user runs.
The reads are listed in the table below.

==============  ==========================================================
View            Read and checked
==============  ==========================================================
GDS             KLayout: one top cell of the level's name, outline within
                0.001 µm of the LEF's, every layer in the kit's layer list,
                no empty cell but the SRAM, which has no layout in the kit
LEF             OpenROAD over the kit's technology LEF: size, pins and
                obstructions
Liberty         OpenSTA, SS, TT and FF each under a one-instance wrapper,
                with the arcs of every port group held against the timed run
Netlist, SPEF   OpenSTA at each corner: the netlist linked on the kit's
                Liberty, the SRAM view and, at the top, the partition's
                Liberty view, every loaded net annotated, worst setup and
                hold reported
SDC             OpenSTA: each mode read on the linked netlist without a
                warning or an error
==============  ==========================================================

Only drivers without a load may lack parasitics (the 263 unused full-adder
outputs of the partition). A read that fails ends ``make handoff`` with a
non-zero status before anything is copied, and ``build/handoff/`` keeps
the files it had. The port arcs of section 8.1 are taken from these reads.

2. Placement in the chip
========================

The block's long edges run north and south. The TSV write groups leave on
the north edge, which must face the TSV field, and the host buses enter on
the south edge, each under its own partition. Commands, reservations, the
register ring and scan are on the west edge. ``ck_core`` and ``rst_core_n``
enter on the north edge at the northeast corner, where the PLL is expected.
The east edge has no pins. The top routes signals up to M7 and its power
on M8 and M9, the top metals of the kit, so no chip signal may cross the
block.

3. Clocks
=========

The block's clocks are listed in the table below. They are asynchronous to
each other, and the block needs no phase relation between them.

==============  ============  ==================================================
Clock           Frequency     Source and boundary rule
==============  ============  ==================================================
``ck_core``     1.125 GHz     base-die PLL, at most 595 ps of insertion inside
                              the block
``ck_wr{p}``    1.125 GHz     the PHY's divided write clock of PC p, the same
                              clock that launches ``hw{p}_*`` and samples
                              ``hw{p}_rdy``
``ck_ring``     200 MHz       register ring controller
scan clocks     100 MHz       the tester, on each clock port in shift mode
==============  ============  ==================================================

Each host clock must run between a third of and three times the frequency
of ``ck_core``, the range over which the host FIFO's clear from an unknown
power-up state is simulated. A host clock may not run faster than
``ck_core`` if full rate is to be held. A faster host clock loses nothing,
but ``hw{p}_rdy`` then falls now and then. ``ck_core`` must run whenever a host reset is asserted, at power-up
too, because the host FIFO is cleared by a handshake with the core side.

4. Resets
=========

Every reset is asynchronous and active low, and may be asserted at any
time. Each is synchronized inside the block, so the chip need not
synchronize its release. At power-up all resets are asserted together, each
for at least 8 cycles of its own clock with the clock running. The same
length applies to a reset asserted alone.

At power-up the host FIFO of releases 1.3 and 1.4 clears from every start state
that its unit bench's power-up case tries (fourteen named ones and random
ones), with late crossings, every order of the reset releases, a host reset
of 8 ``ck_wr{p}`` cycles and ``ck_wr{p}`` at 1/3, 1 and 3 times the
frequency of ``ck_core``. The clear model proves from every start, with
the core reset passing the top's register as built, that no burst accepted
after the release is lost, repeated or invented and that the head is never
valid over an unwritten entry, with the core popping from edge 15, at
those three ratios (Lazulite-WDS specification, section 12). The chip must
keep each ``ck_wr{p}`` within 1/3 to 3 times the frequency of ``ck_core``,
because the FIFO relies on that range after every clear. ``hw{p}_rdy`` is
0 through the host reset and never unknown after it, and it rises after
the later of the two releases except in one start that the Lazulite-WDS
interface description, section 9.1, states.

A reset of one domain affects only that domain and what the Lazulite-WDS
interface description, section 9, states. A core reset discards the bursts
that have left the host FIFOs but not the TSVs, and a host reset discards the
bursts still in its FIFO. During scan shift the resets may be at any level,
and for capture they are held released.

5. Host ports
=============

A burst is accepted at a ``ck_wr{p}`` edge where ``hw{p}_vld`` and
``hw{p}_rdy`` are both 1. The host must drive ``hw{p}_vld``, ``hw{p}_sid``,
``hw{p}_data`` and ``hw{p}_par`` from registers on ``ck_wr{p}``, because
the block's input budget of 355 ps assumes them launched at the edge.
``hw{p}_rdy`` is a combination of registers in the block and does not
depend on ``hw{p}_vld``. It is valid 355 ps before the next edge, which is
the time left for the chip's wire and the host's setup. The host may hold
``hw{p}_vld`` with changing data while ``hw{p}_rdy`` is 0.

Both budgets count from the mean arrival of ``ck_wr{p}`` at the FIFO
registers inside the partition, which is about 208 ps after the block's pin
at SS and 122 ps at FF (flat measurement of the skew schedule). The chip
must launch the host bus and capture ``hw{p}_rdy`` against that arrival, as
the top's Liberty view gives it in its arcs.

Full rate (one burst a cycle a PC) is reached only when writes alternate
between the SID halves (SIDs 0 and 1, SIDs 2 and 3). Writes to one half get half the rate.
Each 32-bit word with its parity bit must have even weight, and a burst
that breaks this is accepted and leaves poisoned while ``POISON_EN`` is 1.

After a host reset ``hw{p}_rdy`` stays 0 until both sides of the FIFO have
cleared, within 12 cycles of the slower clock after the release when no
core reset overlaps the clear. During a core reset the FIFO goes on
accepting bursts until it is full, except while a clear is under way,
which ends only after the core reset.

6. Commands and reservations
============================

Commands and reservations are accepted only at ``ck_core`` edges where
``cmd_rdy`` is 1, and are ignored at any other edge. ``cmd_rdy`` falls with a
core reset and rises a few cycles after its release. All SIDs are released
after a core reset, so the controller must present again every hold that
was in force, once ``cmd_rdy`` is 1. A reservation presented at edge *n*
claims the burst slot that contains the beat launched at *n* + 11, and holds
and releases act from that same burst slot. The controller must leave every
group free burst slots, because a group whose every slot is reserved stalls
its SIDs and, once one of their buffers is full, the whole PC.

7. Register ring
================

The ring is a byte-wide daisy chain on ``ck_ring`` with a latency of 7
cycles from ``ring_i`` to ``ring_o``. Software writes the configuration
registers, then writes ``COMMIT`` and polls ``STATUS`` until ``BUSY`` and
``STALE`` are both 0. After a core reset the core fetches an image by itself,
and no burst leaves until it is loaded (``LOADED`` is 1). After a ring reset
the ring registers hold their reset values, so software must write them
again and send them with ``COMMIT``. Until then the core keeps its image,
unless a core reset makes it take the reset values, after which ``STALE``
reads 0. The frames and registers
are in the Lazulite-WDS interface description, section 8.

8. Port timing
==============

8.1 Arcs of the timing views
----------------------------

The top's Liberty views give every port its arcs against the block's own
clock pin, with the clock tree inside the block included. The figures below
are read from the views of run r15 by ``make handoff-read``, at a zero
clock transition, with the block's own port loads (4 fF, and 10 fF on the
TSV groups). They carry the block's on-chip variation derates but no clock
uncertainty, which the chip adds (the block's constraints use 27 ps for
setup and 8 ps for hold at 1.125 GHz). Each row gives the range over the
bits of the group and over the four PCs where there are four. The input
requirements are listed in the table below, in ps.

========================  ============  ================  ==============  ===============  ==============
Inputs                    Clock         Setup, SS         Hold, SS        Setup, FF        Hold, FF
========================  ============  ================  ==============  ===============  ==============
``hw{p}_*``               ``ck_wr{p}``  13.9 to 273.8     15.6 to 112.2   -11.5 to 131.6   11.5 to 75.3
``cmd{p}_*``, ``rsv{p}``  ``ck_core``   -140.9 to -115.7  213.4 to 236.9  -111.7 to -98.7  154.1 to 165.8
``ring_i``                ``ck_ring``   -9.3 to 4.6       78.4 to 88.3    -36.2 to -30.3   73.5 to 79.8
========================  ============  ================  ==============  ===============  ==============

The clock-to-output times are listed in the table below, in ps, as the
earliest and the latest change after the clock pin's edge.

============================  ============  ==============  ==============
Outputs                       Clock         SS              FF
============================  ============  ==============  ==============
``hw{p}_rdy``                 ``ck_wr{p}``  410.3 to 599.1  222.5 to 312.8
``cmd_rdy``                   ``ck_core``   535.2 to 567.0  322.7 to 339.9
``tsv{p}_g0``, ``tsv{p}_g1``  ``ck_core``   568.9 to 671.1  321.0 to 385.9
``ring_o``                    ``ck_ring``   588.2 to 807.0  321.7 to 418.0
============================  ============  ==============  ==============

The views' clock insertion, from the clock pin to the registers, is
187 to 209 ps at SS and 110 to 125 ps at FF for each ``ck_wr{p}``, 249 to
354 ps and 154 to 220 ps for ``ck_core``, and 201 to 222 ps and 126 to
139 ps for ``ck_ring``. The command inputs have negative setup and large
hold requirements, because their registers sit at the end of that
``ck_core`` insertion.

8.2 Clock balancing that the ports ask of the chip
--------------------------------------------------

The block's budgets count from the mean arrival of each clock at its
registers (sections 5 to 7), not from its pin. Each clock pin must
therefore be balanced as a clock-tree node with the insertion above, not as
a leaf. For ``ck_wr{p}`` the chip must clock the PHY registers that launch
``hw{p}_*`` and capture ``hw{p}_rdy`` at the arrival inside the block,
which is 187 to 209 ps after the block's pin at SS and 110 to 125 ps at FF.
With that balance the views let the host bus reach the pins up to 406 ps
after the launching edge at SS, against the budget of 355 ps, and
``hw{p}_rdy`` is valid 390 ps after the edge, against the 534 ps that the
budget allows. A chip that balances ``ck_wr{p}`` to the block's pin
instead must give every host input at least 112 ps of delay at SS and 75 ps
at FF, so that hold is met, and loses the same time from the setup window.
``ck_core`` and ``ck_ring`` are balanced the same way against the
controller's command registers and the ring controller. The four
``ck_wr{p}`` are independent of each other and of ``ck_core``.

9. Power
========

The block takes VDD and VSS from 60 microbumps, each at a crossing of an M9
and an M8 strap of its own net. M9 carries a strap of each net every 50 µm,
VSS at x = 13.58 + 50 *i* µm and VDD 25 µm further east. M8 carries one
every 25 µm, VSS at y = 13.58 + 25 *j* µm and VDD 12.5 µm further north.
The 28 VDD bumps stand at x = 38.58 + 50 *i* and y = 26.08 + 50 *j*, and the
32 VSS bumps at x = 13.58 + 50 *i* and y = 13.58 + 50 *j*, all from the
block's lower left corner. The chip places the block so that these sites
fall on its microbump grid.

The block's static IR budget of 3% runs from the bumps to its cells, 2.25%
at the top and 0.75% inside each partition. The drop up to the bumps
belongs to the chip. Each of the 16 SRAMs counts 3 mW in every cycle,
because their clocks are not gated.

M9 and M8 straps are 2.0 µm wide, the widest that their rules allow. In
run r15 the block drew 98.7 mW at TT on the sign-off workload, 84.7 mW of
it in the partitions and SRAMs (3.03 mW an SRAM, from its Liberty clock
energy). With that power and the bump sites above as ideal sources, the
static drop was 1.95% of VDD (13.7 mV) at the worst point, the supply node
of ``u_pc0``, and 1.69% on VSS. Each partition adds at most 0.29% inside
(run r15 of the partition).

10. Skew schedule and hold buffers
==================================

The ``ck_core`` tree clocks every SRAM ahead of the registers around it, by
80 ps at SS and about 40 ps at FF. The skew schedule lists, for each of the
16 SRAM clock pins, the items below.

- the offset intended at SS and at FF, and the offset built at each corner,
  which must lie within 15 ps of the intent
- the paths that the offset serves, which are the SRAM inputs from the
  pointers and the write bus and the SRAM read through the bank mux to the
  partition's capture register
- the setup and hold slack on both sides, into the SRAM and out of it, at SS
  and at FF

The hold-buffer area is measured on the final database of each level and
given against the budget of 10% of standard-cell area.

11. Scan
========

The block has 23 scan chains, with ``scan_in[22:0]``, ``scan_out[22:0]``
and one ``scan_en``, which is 1 in shift. Every chain is shifted by the
clock of its registers, given on that clock's own port at 100 MHz, so the
tester drives ``ck_core``, the four ``ck_wr{p}`` and ``ck_ring`` as six scan
clocks. The chains are listed in the table below. Chain lengths are in
flops, and an inverting chain gives at ``scan_out`` the complement of what
entered, because the scan flops of the kit have only an inverted output.

======================  ============  ======  =========
Chains                  Clock         Length  Inverting
======================  ============  ======  =========
5p (p = 0 to 3)         ``ck_wr{p}``  1,052   no
5p + 1                  ``ck_wr{p}``  1,050   no
5p + 2                  ``ck_core``   482     no
5p + 3, 5p + 4          ``ck_core``   480     no
20                      ``ck_core``   797     yes
21                      ``ck_core``   796     no
22                      ``ck_ring``   516     no
======================  ============  ======  =========

The four reset synchronizers of the top and of each partition stay off the
chains (20 flops in all), and every other flop is on one. Release 1.4 adds
``cleared`` to chain 5p, which is no longer inverting, and the two stages
of ``u_run_sync`` to chain 5p + 2, so patterns for release 1.3 do not fit
release 1.4. In run r18 every chain was flushed end to end in simulation of
the routed netlists (``make scanshift``). ``scan_en`` is timed in neither
mode, and the tester must change it at least 4.0 ns away from every scan
clock edge (Lazulite-WDS specification, section 10). No pattern set or
fault coverage is handed over.

12. Known limitations
=====================

The kit's SRAM (``fakeram7_64x256``) is an abstract with a typical-only
Liberty model, which gives a clock-to-output of 218 ps and setup and hold
of 50 ps at every corner. Every timing figure on an SRAM path, the scheduled
offset included, is therefore an estimate, taken with a 10% derate. The
block's GDS holds the SRAM abstracts, not their cells.

A core reset can cut a burst after its beat 0, which the core die sees as a
lone first beat. ``PAR_ERR`` lags the core's count by up to 64 ``ck_ring``
cycles. DRC and LVS in the ASAP7 kit are judged against the classes of
error that a stock block shows, because the kit has no sign-off deck beyond
that of its flow.

13. Open items
==============

The partition is signed off. The top is not, and its open items and the
weaknesses that stand are listed below with their reasons. The results of
layout and sign-off are recorded in the README and in ``runs/``.

- The sign-off command's slack check of the top fails on the host and
  host-clock scan ports. It counts port budgets from the mean clock arrival
  at the level's own registers, and ``ck_wr0`` to ``ck_wr3`` reach
  registers only inside the partitions, so it times those ports from the
  ideal edge while the partition's view carries its insertion. It fails
  output setup at SS in func mode (at the 9 Gb/s top also at TT, on three
  host-clock scan outputs) and hold at every corner in both modes; every
  other item of the check passes. Flat timing of the whole block passes in
  both modes at SS and FF and stands in, and in func mode at TT for the
  9 Gb/s top's scan outputs.
- The sign-off command's frozen check of the top stops, because the top's
  final DEF equals that of the release before, which it takes as its
  start. ``make eco-top-same`` and the same targets of releases 1.2 to
  1.4 (``make eco4-top-same``) hold them equal byte for byte.
- Flat setup at SS keeps +7.8 ps, on the host data inputs through the
  parity check into the FIFO entries, and the partition's hold at FF keeps
  +4.1 ps, on a scan input with a zero minimum budget. The chip's own clock
  uncertainty at the host pins comes on top of section 8.
- The SRAM figures rest on the kit's typical-only model (section 12).
- The FIFO clear of release 1.3 is proved at clock ratios of 1/3, 1 and 3
  kept for the whole run, at 4 or 5 entries, for crossings of 2 to 4 edges.
  Its head waits after a clear for a count of edges with one ``ck_core``
  edge of margin at a ratio of 3, and outside the ratio range the head can
  open over a discarded entry (Lazulite-WDS design review, row E13).
  Release 1.3 closes the false burst at the first pop after power-up of
  releases 1.1 and 1.2 (row E9).
- With every crossing at 4 edges ``hw{p}_rdy`` can take up to 21 cycles of
  the slower clock after power-up and 20.1 after a host reset during the
  last clear's acknowledge (row E16).
- The ECO flows put new flops on chains by a scripted stage, but no
  pattern set, fault coverage or capture-mode timing of ``scan_en`` is
  handed over (Lazulite-WDS design review, rows E17 and E21).

14. The 10 Gb/s grade
=====================

Releases 2.0 and 2.1 run ``ck_core`` and ``ck_wr0`` to ``ck_wr3`` at
0.800 ns and drop into the slot of the 9 Gb/s grade. Release 2.1 keeps
release 2.0's layout byte for byte and changes only the testbench. Its port names, pin sides and
places, its outline of 380.16 × 180.36 µm, its bump sites and its cycle
behaviour at every port are those of release 1.4, and its cell names are
``wds_top`` and ``wds_pc`` as before. ``make handoff RELEASE=2.1`` writes
its views into ``build/handoff/`` from ``build/g10/``, with the skew
schedule ``doc/skew_schedule_10g.rst``. What the chip sees differently is
listed in the table below.

=============================  ==========================  ==========================
Item                           9 Gb/s grade (1.4)          10 Gb/s grade (2.1)
=============================  ==========================  ==========================
``ck_core``, ``ck_wr{p}``      0.889 ns                    0.800 ns
port budgets                   as section 8                the same in ns
scan ports in ``func``         490 ps                      100 ps, held static
block throughput               144 GB/s                    160 GB/s
power at TT, workload          98.7 mW                     108.2 mW
static IR drop, top / inside   1.95 % / 0.29 %             2.18 % / 0.37 %
IR budget, top / partition     2.25 % / 0.75 %             2.45 % / 0.55 %
chains 5p and 5p + 1           1,052 and 1,050 flops       1,079 and 1,079 flops
chains 20, 21, 22              797, 796 and 516 flops      797, 796 and 516 flops
spare gates                    none                        120 in each partition,
                                                           160 at the top
=============================  ==========================  ==========================

The chip's IR budget is the block's 3 % shared anew, since the top draws
more current at 1.25 GHz and its straps are at their widest. The chains
keep their ports and count. Patterns for the 9 Gb/s grade do not fit the
10 Gb/s grade, whose host-clock chains are longer and whose chains are
stitched anew. Its polarities are given by the scan shift check of run
r19. The spare gates stand in groups, each with its tie cell
``spare_g<g>_tie`` on the net ``spare_g<g>_tied`` and gates named
``spare_g<g>_<cell>`` (for example ``spare_g3_nand2x1``) with open
outputs, locked in place, and the layout's spare report lists each
group's box. A metal-only ECO rewires them and leaves the base layers.

The partition of release 2.1 is signed off. The top is not, because its
slack check fails on the host ports as in release 1.4, from the sign-off
command's timing of ports whose registers sit inside the partitions
(Lazulite-WDS releases, release 2.1). Flat timing of the whole block
passes in both modes at SS and FF, with +27.7 ps of setup at SS and
+6.2 ps of hold at FF.

14.1 Release 2.2
----------------

Release 2.2 is a new layout of both levels of the 10 Gb/s grade with the
function, ports, pin places, outline, bump sites and cycle behaviour of
release 2.1. ``make handoff RELEASE=2.2`` writes its views into
``build/handoff/`` from ``build/g22/``, with the skew schedule
``doc/skew_schedule_10g_22.rst``. What changes for the chip is listed in
the table below, with the figures of run r21.

==============================  ==========================  ==========================
Item                            Release 2.1 (r20)           Release 2.2 (r21)
==============================  ==========================  ==========================
hold buffers, partition / top   1,496 / 1,042               691 / 89
hold buffers on host inputs     522 in each partition,      344 in each partition,
                                921 at the top              none at the top
buffers at partition outputs    none                        1,108 at the top, at the
                                                            pins
power at TT, sign-off command   108.2 mW                    110.8 mW
power with the nets that        113.1 mW                    112.7 mW
partitions drive
static IR drop, top / inside    2.18 % / 0.37 %             1.92 % / 0.37 %
chains 5p and 5p + 1            by location                 along the FIFO entries'
                                                            clock gates
==============================  ==========================  ==========================

The chip should budget the block at 112.7 mW at TT on the sign-off
workload. The sign-off command's figure leaves out the switching of the
top's nets that the partitions' TSV outputs drive (1.6 mW), since a
partition's timing view carries no power. Release 2.1's figure left out
4.9 mW the same way.

The chains keep their ports, clocks and lengths (1,079 flops on each host
chain). The two host chains of each partition are stitched along the
clock gates of the FIFO entries: each runs through the registers of five
clock groups in turn (FIFO entries, and the host registers on the ungated
tree), band by band within each group, starts at its east end and ends by
the scan ports, and so crosses from one group to the next four times. The core chains are
stitched by location as before, on the new placement. Patterns for
release 2.1 do not fit release 2.2. The polarities are given by the scan
shift check of run r21, which shifted every chain end to end.

14.2 Release 2.3
----------------

Release 2.3 gates each SRAM's clock with that SRAM's chip enable and lays
both levels out anew, with the function, ports, pin places, outline, bump
sites, chains and cycle behaviour of release 2.2. ``make handoff
RELEASE=2.3`` writes its views from ``build/g23/`` with the skew schedule
``doc/skew_schedule_10g_23.rst``, which lists the 16 gates. What changes
for the chip is listed in the table below, with the figures of run r22.

==============================  ==========================  ==========================
Item                            Release 2.2 (r21)           Release 2.3 (r22)
==============================  ==========================  ==========================
SRAM clocks                     free-running                gated by each SRAM's ``ce``
power at TT, sign-off command   110.8 mW                    79.0 mW
power with the nets that        112.7 mW                    79.4 mW
partitions drive
static IR drop, top / inside    2.35 % / 0.37 %             2.14 % / 0.36 %
TSV loads at partition pins     up to 23.6 fF               up to 2.8 fF
==============================  ==========================  ==========================

The chip should budget the block at 79.4 mW at TT on the sign-off
workload. The SRAM view also charges 0.013 pJ for each transition of its
write data and address inputs, about 26.8 mW on that workload, which the
sign-off command charges to no pin; a chip budget that trusts the view
should add it. The gates' test enable is tied low, so the SRAMs see a clock
edge in shift only where the chains load a chip enable, which changes no
chain. Patterns for release 2.1 do not fit releases 2.2 and 2.3.

14.3 Release 2.4
----------------

Release 2.4 gates each SRAM's write data with that SRAM's write enable and
lays the top out anew on release 2.3's partition, with the function,
ports, pin places, outline, bump sites, chains and cycle behaviour of
release 2.3. ``make handoff RELEASE=2.4`` writes its views from
``build/g24/`` (the partition from ``build/g23/``) with the skew schedule
``doc/skew_schedule_10g_24.rst``. What changes for the chip is listed in
the table below, with the figures of runs r22 and r23.

==============================  ==========================  ==========================
Item                            Release 2.3 (r22)           Release 2.4 (r23)
==============================  ==========================  ==========================
SRAM write data                 ``mw_data`` at all four     gated by each SRAM's
                                SRAMs of a SID buffer       ``we``, 0 while idle
power at TT, sign-off command   79.0 mW                     78.5 mW
with the nets that partitions   79.4 mW                     78.9 mW
drive
full basis, with the SRAM       107.0 mW (bus at zero       100.1 mW
bus inputs at the layout's      delay, no gates)
timing
static IR drop, top / inside    2.14 % / 0.36 %             2.13 % / 0.36 %
top's own cells                 16,553                      20,219
==============================  ==========================  ==========================

The chip should budget the block at 100.1 mW at TT on the sign-off
workload, the full basis. The sign-off command leaves out two parts of it,
each a fault of the command and not of the design: the switching of the
top's nets that partition outputs drive, since the partition's timing view
carries no power, and the SRAM view's 0.013 pJ for each transition of its
``wd_in`` and ``addr_in`` pins, which it charges to no pin. The second is
counted with the layout's timing at TT, because a gate pulses where its
enable falls after its data rise, which a zero-delay workload does not
see. An SRAM's data pins are 0 while it is idle, in reset and in shift, so
a chip-level power or noise model should not take them as following the
write bus. Patterns for release 2.1 do not fit releases 2.2 to 2.4.
