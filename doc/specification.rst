..
   ==========================================================================
   specification.rst : architecture, floorplan, clocking and budgets
   ==========================================================================

===========================
Lazulite-WDS specification
===========================

Lazulite-WDS is the write-data serializer and TSV time-multiplexer of an
HBM4 base die. One block serves two HBM4 channels as four pseudo-channels
(PC 0 to 3). It takes 256-bit write bursts from the host PHY, keeps them
per stack ID (SID) in SRAM and sends each burst as two 128-bit beats, with
SEC-DED check bits, on one of the two TSV write groups of its
pseudo-channel. The base die carries 16 of these blocks. The block is built
in the ASAP7 kit for 1.125 GHz (period 0.889 ns), the 9 Gb/s grade, and
for 1.25 GHz (period 0.800 ns), the 10 Gb/s grade of section 13.

The behaviour at the ports and registers is specified in the
Lazulite-WDS interface description. Figures marked *(estimate)* are
derived before the first synthesis or rest on the typical-only SRAM
model.

1. Overview
===========

The block is built as two levels. The partition ``wds_pc`` holds the whole
data path of one pseudo-channel and is hardened once and placed four times.
The top ``wds_top`` holds the write-burst buffers, the shared control and
the four partitions. The levels are listed in the table below, with the cell
counts of the requirements.

===========  ========================================================  ======  ==================
Level        Content                                                   Copies  Planned cells
===========  ========================================================  ======  ==================
``wds_pc``   host FIFO, ingress, scheduler, egress of one PC           4       21,000
``wds_top``  16 SRAMs with pointers and bank muxes, slot timer,        1       13,000 of its own
             command registers, register ring, the four partitions
===========  ========================================================  ======  ==================

The requirements estimate 4 × 21,000 + 13,000 = 97,000 placed cells for the
block, with 16 SRAM macros (``fakeram7_64x256``), one for each pair of PC and
SID. The first synthesis gives about half as many cells (section 11.1).

Each PC moves one 256-bit burst per ``ck_core`` cycle when its writes
alternate between the SID halves. That is 32 bytes × 1.125 GHz = 36 GB/s a
PC and 144 GB/s a block, which equals the write bandwidth of the two HBM4
channels that the block serves (2 × 64 data pins × 9 Gb/s = 1,152 Gb/s).
Each TSV write group carries one 128-bit beat a cycle, so the two groups of
a PC together carry exactly one burst a cycle. Writes to one half get one
group and half the rate.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clocks are listed in the table below. All functional clocks are
asynchronous to each other.

=========================  =====================================  ========  ==========================================
Clock                      Port and entry                         Period    Logic clocked
=========================  =====================================  ========  ==========================================
``ck_core``                top port at the northeast corner       0.889 ns  FIFO read side, ingress, scheduler, egress,
                                                                            SID buffers and SRAMs, slot timer, command
                                                                            registers, core side of the crossings
``ck_wr0`` to ``ck_wr3``   south edge, beside the host bus of PC  0.889 ns  write side of that PC's host FIFO
                           p (``ck_wr`` at a partition)
``ck_ring``                west edge                              5.0 ns    ring nodes, ring side of the crossings
scan clocks                one on each clock port, shift only     10 ns     every scan chain
=========================  =====================================  ========  ==========================================

A signal that crosses between clocks passes through a two-flop synchronizer
(``wds_sync2``), or is a data word that is held stable while a synchronized
qualifier allows it to be read. The qualified words are the FIFO entries,
the configuration image and the status snapshot.

2.2 Modes
---------

The block has two modes, ``func`` and ``shift``. In ``shift``, ``scan_en``
is 1 by case analysis and one scan clock is created on each clock port
(``ck_scan`` on ``ck_core``, ``ck_scan_wr0`` to ``ck_scan_wr3`` on the host
clocks, ``ck_scan_ring`` on ``ck_ring``). The scan clocks share one 10 ns
waveform and are asynchronous to each other, as the functional clocks are.
A single scan clock on every port would turn the functional crossings into
timed paths, because the D arcs of the ASAP7 scan flop carry no condition
on ``scan_en``, and would add hold buffers for paths that never occur.

2.3 Reset structure
-------------------

Each clock domain has its own asynchronous, active-low reset (``rst_core_n``,
``rst_wr0_n`` to ``rst_wr3_n``, ``rst_ring_n``). Each is synchronized in its
own domain by ``wds_rst_sync``, which asserts asynchronously and releases
on the second clock edge. Every other flop takes a synchronous reset from
the synchronized signal, because the ASAP7 scan flop has no asynchronous
reset. Wide data registers (FIFO entries, the data pipeline, SRAM data and
the poison arrays) have no reset.

The top registers its synchronized core reset once more and sends that
register to the four partitions, each of which runs it through its own
synchronizer. All four partitions therefore leave reset on the same edge,
and the reset reaches them one edge after the top, through a timed path
from a ``ck_core`` register. This matters for the host FIFO, whose read side
keeps its state through a core reset. Every signal that steers the pop
changes only at ``ck_core`` edges, so the read pointer never samples a
reset level that moves between edges.

The host reset of a PC goes straight to its partition. The FIFO is cleared
only by the handshake that this reset starts (section 3.1). The core reset
keeps the FIFO's entries and both pointers, and only holds back the rise of
the clear acknowledge while it is asserted.

2.4 Reset of one domain alone
-----------------------------

The effect of each reset alone is summarized in the table below. The
boundary behaviour is specified in the Lazulite-WDS interface description,
section 9.

==================  ===========================================  =============================================
Reset               Cleared                                      Kept
==================  ===========================================  =============================================
``rst_core_n``      ingress register, scheduler counts, holds    contents of the four host FIFOs and both of
                    and delay lines, SID buffer pointers, slot   their pointers, ring registers
                    timer, configuration image, core side of
                    both crossings, TSV registers, ``cmd_rdy``
``rst_wr{p}_n``     host FIFO of PC p, through the clear         bursts already written into the SID buffers,
                    handshake                                    all other PCs, the core and the ring
``rst_ring_n``      ring registers and ring side of both         the core's image, which stays in use
                    crossings
==================  ===========================================  =============================================

During a core reset the host FIFOs go on accepting bursts until they are
full, and the pop is 0 because the scheduler is in reset. After the release
the core asks the ring for an image, pops resume at once, and no burst is
launched before the image is loaded and its schedule is in force. The
``cmd_rdy`` output rises when the command path of every partition has left
reset.

A core reset discards every burst that has left the FIFO and has not been
launched. These are the bursts in the ingress register and in the SID
buffers, and those in the egress pipeline, whose beats are replaced by
zeros. A burst whose beat 0 left before the reset took effect can lose its
beat 1. For each PC the discarded bursts follow the last burst launched and
precede the oldest burst still in the FIFO, so each SID's bursts after the
reset continue its acceptance order with a gap and without a repeat.

At power-up all resets are asserted together with the clocks running, each
for at least 8 cycles of its own clock. The FIFO's read pointer has no core
reset and is set by the clear handshake that the host reset starts, so
``ck_core`` must run while any host reset is asserted. The core reset holds
the acknowledge down while the unknown start is shifted out of the request
synchronizer (section 3.1).

3. Data flow and pipeline
=========================

The partition's units are described below in the order of the data. The
top's part of the data path is in section 5.

3.1 Host FIFO
-------------

The host FIFO (``wds_host_fifo``) moves bursts from ``ck_wr`` to
``ck_core``. It has ``FIFO_DEPTH`` entries, 8 in this design (section 11.1).
The parity of each 32-bit word is checked as the burst enters, and an entry
keeps one error bit in place of the 8 parity bits, so it holds 259 bits
(data 256, error 1, SID 2). The check sits in front of the entries because
behind the read mux it left the path from the pop to the poison bit only a
few picoseconds of the period. An entry is written straight from the host
bus at a ``ck_wr`` edge where ``hw_vld`` and ``hw_rdy`` are 1, with no input
register, and each entry sits behind its own clock gate (``wds_icg``,
enabled by the write and the entry's select). The entry's enable leaves out
the reset term of ``hw_rdy``, so that a reset close to an edge can never step
the write pointer past an entry that was not written.

The pointers count in a Johnson code of ``FIFO_DEPTH`` bits, which has
2 × ``FIFO_DEPTH`` states and changes one bit a step for any depth. The write
pointer runs on ``ck_wr`` and the read pointer on ``ck_core``. Each reaches
the other side through a ``wds_sync2``. The FIFO is full when the write
pointer equals the inverted synchronized read pointer, and empty when the
read pointer equals the synchronized write pointer.

``hw_rdy`` is the AND of not full, the write side's run flag and the write
side's synchronized reset being released. It is a short compare of
registers with no register after it, so a freed entry is seen one cycle
earlier than with a registered ready. It falls at once when ``rst_wr_n``
asserts and never depends on a level from ``ck_core``.

On the read side the head is valid when the read pointer differs from the
synchronized write pointer, no clear is under way and the synchronized run
flag of the write side is 1. Each bit of the head
SID passes a kept AND gate (``wds_and_keep``) with the head-valid flag. The
head entry of an empty FIFO is the next one that the host writes, so its SID
bits change asynchronously to ``ck_core``, and the kept gate stops them from
reaching the grant logic before the entry is visible. The head data and
error bit are used only under the pop, which follows the head-valid flag.

The depth follows from the pointer round trip. A write at ``ck_wr`` edge W
is popped within 1 + 2 cycles, which are up to one cycle to the first
synchronizer edge on ``ck_core``, the second synchronizer stage and the pop
edge. The freed entry is written again within 1 + 2 more cycles, counted in
the same way on ``ck_wr`` up to the next write edge. An entry can therefore
be rewritten 6 cycles after it was written, so 6 entries sustain one burst a
cycle at any phase between the clocks. A synchronizer that resolves late
adds one cycle to its crossing, and at depth 6 this can drop ``hw_rdy`` for
a cycle while the clock phase drifts through a sampling window. Depth 7
covers one late crossing and depth 8 covers both.

The FIFO is cleared only by a four-phase handshake that the host reset
starts. Every level in it crosses through a ``wds_sync2``, so no flop
samples an asynchronous reset level in a domain that is running. The steps
are listed in the table below.

====  ============  ===============================================================
Step  Side          Action
====  ============  ===============================================================
1     ``ck_wr``     While the synchronized host reset is asserted, the request
                    ``wr_req`` is set and the flag ``cleared`` is 0. A new
                    request waits until the acknowledge of the last one has
                    fallen. While the reset, ``wr_req`` or the synchronized
                    acknowledge is up, the run flag is 0 and nothing is pushed.
                    The write pointer is frozen and is not reset by the host
                    reset. A write side that is stopped with no clear under way
                    also sets ``wr_req`` while ``cleared`` is 0 or the read
                    pointer copy is not 0.
2     ``ck_core``   While the synchronized request is 1, the head is closed and
                    the read pointer is loaded with 0. The acknowledge rises
                    one edge after the synchronized request, at the first
                    edge at which the synchronized core reset is released.
3     ``ck_wr``     While the synchronized acknowledge is 1, the write pointer is
                    loaded with 0. Once the host reset is released and the
                    acknowledge has been seen on two edges, ``wr_req`` falls,
                    one cycle after the pointer was cleared, and ``cleared``
                    is set.
4     ``ck_core``   The acknowledge falls one edge after the synchronized
                    request has fallen.
5     ``ck_wr``     The run flag rises once the reset, ``wr_req`` and the
                    synchronized acknowledge are all low, ``cleared`` is 1 and
                    the synchronized read pointer reads 0. It then stays up
                    until the next host reset.
6     ``ck_core``   The head opens once the synchronized run flag reads 1. It
                    closes again when that copy falls after the next host
                    reset.
====  ============  ===============================================================

The pointers clear only while both sides are stopped. The write side
reopens on states that it observes: its own request acknowledged, the
acknowledge fallen and the read pointer copy at 0. The core side opens the
head on the write side's run flag, which reaches ``ck_core`` through a
``wds_sync2`` of its own. The write pointer stands still from the edge after
the host reset asserts until the acknowledge returns, and a Johnson pointer
that clears to 0 only drops bits. Between the clear of the write pointer and
the rise of the run flag's copy lie the fall of the request, the fall of the
acknowledge and the rise of the run flag, three crossings and at least five
``ck_core`` edges, while each bit of the cleared pointer has crossed within
four. This leaves one edge of margin at a ratio of 3, four at a ratio of 1
and ten at 1/3. The read pointer stops and is loaded with 0 at the edge at
which the core sees the request, and its copy is read by the write side
before it reopens the port. A pop at the edge before can step the read
pointer once just ahead of its clear, so its copy may pass through 0 early.
The only bound for both pointers is that no bit of a copy may still show a
value from before the host reset when the handshake has made its round
trip. The head therefore rests on a count of edges, as in release 1.0, but
over a chain of three crossings in place of one.

After power-up every flop of the FIFO may hold any value. Release 1.1 made
the acknowledge wait until the write pointer copy read 0, so that the head
reopened on an observed state. At power-up that acknowledge could be up
with no request behind it, held by a copy that was not 0. When it fell the
core took the clear as ended and opened the head over entries that were
never written, until the write side's own request arrived (design review,
row E9). The hold also read pointer bits whose power-up values stay unknown
until the first clear has crossed, so ``hw_rdy`` went unknown after the host
reset in a four-state simulation with a late synchronizer bit. Release 1.3
moves the head's wait to the run flag, which is 0 from the first ``ck_wr``
edge of a host reset and rises only after the write side's own request has
been acknowledged. No power-up value of the core side can then open the
head, and the acknowledge depends on the request and the core reset alone.
The first burst after a clear can reach the head up to two ``ck_core``
cycles later than before when the run flag's copy resolves late.

The request synchronizer can also hold a pulse at power-up that no request
sent, and in release 1.1 the core answered it. Its acknowledge dropped for
one ``ck_core`` cycle before the answer to the real request, the write side
took the first for its own and restarted in the gap, and the second cleared
the write pointer under accepted bursts (row E8). Since release 1.2 the
acknowledge rises only while the synchronized core reset is released. The
core reset is asserted at power-up for at least 8 edges, so any such pulse
has left the synchronizer before an acknowledge can rise. A raised
acknowledge stays up while the synchronized request is 1, through a core
reset too, and falls one edge after it. A core reset therefore never lowers
the acknowledge and never reorders the handshake. A core reset that asserts
before the acknowledge has risen delays it to the edge after its release,
and the clear then takes that much longer. One that asserts after the
acknowledge has risen does not stop the clear, and ``hw_rdy`` can then rise
while the core reset is still asserted. No burst is lost by this, because
the core does not pop during its reset.

An acknowledge left up by the unknown start, or by the last clear when a
host reset asserts before it has fallen, stays up while the synchronized
request is 1 and can outlast a host reset of the shortest allowed length.
The request of that reset waits for the old acknowledge and is not raised
during the reset. The flag ``cleared`` is 0 after every host reset and is
set only when the write side's own request has been acknowledged, so the
write side raises its request once the old acknowledge has fallen and
restarts only after the answer. That case costs one more round trip of the
handshake. Without the flag, release 1.2 restarted on the fall of the old
acknowledge, and in a four-state simulation ``hw_rdy`` followed a power-up
value of the request synchronizer for up to three ``ck_wr`` cycles. The
write side also sets ``wr_req`` whenever it is stopped with no clear under
way while the read pointer copy is not 0.

A new request waits for the last acknowledge to fall, because an old
acknowledge would otherwise answer a second host reset, and the core's late
reply would clear the pointers of a FIFO that had restarted.

At power-up the clear ends only after the core reset is released, because
the acknowledge cannot rise before, unless the write side's request and the
request synchronizer start at 1 beside a stale acknowledge. The core has
then seen the request and cleared its read pointer, and the synchronized
request holds the acknowledge through the core reset, so the write side
takes it as the answer to its request. The clear then ends during the core
reset, and ``hw_rdy`` can rise at any time after the host reset's release.
The FIFO then accepts bursts until it is full, as during a core reset
alone, and the core does not pop before its reset ends (row E15).
The clear of release 1.3 is proved (section 12) from every power-up value
of ``wr_req``, ``cleared``, ``wr_run`` and ``ack``, both stages of the
request, acknowledge and run flag synchronizers and of both pointer
copies, every step of each pointer, and every value of the top's core
reset synchronizer, its register ``rst_pc_n`` and the partition's reset
synchronizer. ``ack_seen`` starts at 0 and the partition synchronizer's
first flop equal to ``rst_pc_n``, because each is overwritten before it is
read. The proof takes every order and timing of the release of the core
reset and the host reset, each asserted at power-up for at least 8 cycles
of its own clock, every later host reset for at least 8 ``ck_wr`` cycles,
every crossing 2 to 4 edges from power-up on, and the core popping from
the earliest edge that the design allows, ``ck_core`` edge 15 after a core
reset of 8 cycles at the top. Pops at the first two edges from power-up
values of the scheduler are discarded with the SID buffers. The clocks
keep a ratio of 1/3, 1 or 3 with any phase for the whole run, at a depth of
4 entries at ratios 1/3 and 3 and 5 at a ratio of 1. It shows that no
burst accepted after the host reset's release is lost, repeated or
invented, and that the head is never valid over an entry not written since
the clear. Outside that range of ratios the head can open over a
discarded entry (design review, row E13). The same runs bound the restart
with every crossing at 2 to 4 edges by the interface's figures: 21 cycles
of the slower clock after power-up, 14 after a host reset alone and 20.1
after one that finds the last clear still under way. The largest restarts
that they find are 20, 14 and 20 cycles, all at a ratio of 1.

The clear time was measured by simulation of the release 1.1 FIFO
(``make clear-time``) at ``ck_wr`` to ``ck_core`` frequency ratios of 1/3,
1 and 3, with bursts waiting at a host reset of 8 ``ck_wr`` cycles, over 32
phases of ``ck_core`` against ``ck_wr`` and 8 points of the ``ck_wr`` cycle
at which the reset asserts and releases. The figures are listed in the
table below, rounded outward to 0.1. The closing of the head and the
clearing of the pointers are timed from the assertion, and the rise of
``hw_rdy`` from the release. The pointers count as cleared once both
pointers and both of their copies read 0. Every crossing takes 2 edges,
except in the last column, which gives the greatest rise time of ``hw_rdy``
when every bit takes 3.

=====  ==========  ===========  ===========  ============  =============  ==============
Ratio  ``ck_wr``   Head closed  Pointers     ``hw_rdy``    ``hw_rdy``     Late crossings
       period      (ns)         cleared      (ns)          (slower clock  (slower clock
                                (ns)                       cycles)        cycles)
=====  ==========  ===========  ===========  ============  =============  ==============
1/3    2.667 ns    1.0 to 4.3   9.0 to 12.3  13.5 to 15.9  5.0 to 6.0     9.0
1      0.889 ns    0.9 to 2.6   5.4 to 7.1   6.2 to 7.1    7.0 to 8.0     11.0
3      0.296 ns    0.9 to 2.1   3.6 to 4.8   3.8 to 4.8    4.3 to 5.4     7.7
=====  ==========  ===========  ===========  ============  =============  ==============

At a ratio of 3 a reset of 8 ``ck_wr`` cycles ends before the acknowledge
returns, and after a reset of 40 ``ck_core`` cycles ``hw_rdy`` rises 3.2 to
4.2 ns after the release. The other figures do not change with the length of
the reset. Releases 1.0, 1.2 and 1.3 give the same figures, with crossings
of 2 edges and of 3, so the changes add no clear time unless a pointer bit crosses later
than the request or acknowledge beside it. The slowest case, 11 cycles at
equal clocks with every crossing late, stays within the 12 cycles of the
Lazulite-WDS interface description, section 9.3.

Release 1.0 closed the same race by counting edges. Its acknowledge
followed the synchronized request by one edge, its run flag rose on the
acknowledge alone, and the cleared pointer was taken to have crossed
because the request fell one ``ck_wr`` cycle after the clear and the head
opened one ``ck_core`` cycle after the request fell. That holds for
crossings of 2 or 3 edges at every clock ratio. With a crossing of 4 edges
and ``ck_wr`` faster than ``ck_core``, the head opened over a discarded
entry. Release 1.1 changes only the acknowledge, the request and the run
flag, by a patch on the frozen RTL (section 12 gives the models of both).
Release 1.2 adds a second patch, which makes the acknowledge wait for the
core reset. Release 1.3 adds a third, which opens the head on the write
side's run flag, takes the write pointer copy out of the acknowledge and
adds the flag ``cleared``.

3.2 Ingress
-----------

The ingress (``wds_ingress``) writes the head into its SID buffer. On a pop
it loads ``mw_en`` with 1, ``mw_sid`` with the head SID, ``mw_data`` with the
head data and ``mw_poison`` with the head's error bit ANDed with the poison
enable. Otherwise ``mw_en`` is 0 and ``mw_data`` holds. The poison enable is
a register loaded from ``cfg_poison_en`` at ``cfg_load`` and reset to 1. The
parity-error count ``sts_par_err`` is an 8-bit saturating count of popped
bursts with an error, which steps one cycle after the pop and is cleared by
a core reset.

3.3 Scheduler
-------------

The scheduler (``wds_sched``) keeps for each SID a count of bursts written
and not yet granted (0 to 64, +1 on a pop of that SID, -1 on a grant),
registered non-empty and full flags, and a hold bit that a core reset
releases. Its inputs ``slot_*``, ``cmd_*`` and ``rsv`` are registered before
any logic, and the reservations and commands then pass a delay line
(section 4.3).

In each cycle exactly one group can start a burst slot, given by
``slot_phase`` (section 4.1). The candidates are the SIDs of that group that
are non-empty, not held and allowed by ``slot_mask``, provided the group's
burst slot is not reserved, a configuration image has been loaded and
``slot_ok`` is 1. Among the candidates a SID other than the head SID is
preferred while the head is valid, and otherwise a round-robin bit of the
group decides.

The grant is decided first and never depends on the pop. The pop is the
head-valid flag ANDed with the head SID's buffer not being full, with no
grant of the head SID in the same cycle, and with the scheduler's own run
register. When the head's SID is the only candidate it is granted and the
pop waits a cycle. This keeps a stream to one SID at half rate. With write
priority such a stream would never be granted until its buffer filled.

The loop of grant, count update and next grant is one cycle deep and lies
inside the partition. The top's pointers follow the registered grant a
cycle later and never feed the decision. The outputs are the grant register
(``mr_en``, ``mr_sid``) and the pop, which goes to the FIFO and the ingress in
the same cycle.

3.4 Egress
----------

The egress (``wds_egress``) captures ``mr_data`` and ``mr_poison`` from the
top's bank mux. It codes both beats with two (137,128) Hsiao encoders
(``wds_secded_enc``), whose columns are given in the Lazulite-WDS interface
description, section 5.2. A poisoned burst has ``c[1:0]`` inverted on both
beats. Beat 1 is held for a cycle, and each beat passes its group's
two-stage repair shift (``wds_repair_shift``, interface description,
section 5.4) into the group's TSV register. The valid bit, the group and the
pair SID travel beside the data from the grant.

Each group's TSV register loads beat 0 at the start edge of a burst slot,
beat 1 at the next edge, and 0 at any other edge. A repair map is loaded
into a pending copy at ``cfg_load`` and becomes active at an edge where the
group launches no beat.

3.5 Pipeline
------------

The life of one burst is given cycle by cycle in the table below. Edge *m*
is the edge at which the ingress register takes the burst and edge *G* the
edge at which the grant register takes it (*G* >= *m* + 1).

==============  ============  ==============================================================
Edge            Unit          Event
==============  ============  ==============================================================
W (``ck_wr``)   host FIFO     burst accepted, parity checked, entry written, write
                              pointer steps
by W + 2        host FIFO     write pointer seen by the read side, head valid
*m*             ingress       pop, ``mw_*`` loaded, SID count +1, read pointer steps
*m* + 1         SID buffer    SRAM write, write pointer and poison bit updated
*G*             scheduler     grant register (``mr_en``, ``mr_sid``) loaded, SID count -1
*G* + 1         SID buffer    SRAM read, read pointer steps, poison bit and mux select
                              registered
*G* + 2         egress        ``mr_data`` and ``mr_poison`` captured
*G* + 3         egress        code words of both beats registered
*G* + 4         egress        beat 0 on the TSV pins after the repair shift
*G* + 5         egress        beat 1 on the TSV pins
==============  ============  ==============================================================

Grant to first beat is thus ``LATENCY`` = 4 cycles against the core dies'
programmed write latency of 7. The 3 spare cycles are for retiming stages
that the layout may need, and each is taken only with a written reason.

A write and a read of one SRAM could meet only if the pop and the grant of
one SID were decided in the same cycle (*m* = *G*), which the pop rule
excludes. A burst popped at *m* can be granted at *m* + 1 and is then read
at *m* + 2, one edge after its write.

``LATENCY`` is one constant of the RTL, and the other timing rules derive
from it. The ``slot_*`` inputs presented at edge *n* describe the burst slot
whose beat 0 leaves at *n* + ``LATENCY`` + 1, and the delay line of the
reservations and commands has ``RSV_LEAD`` - ``LATENCY`` - 2 stages after the
partition's input register (section 4.3). A retiming stage therefore moves
all of them together, and the single-port exclusion holds unchanged.

4. Burst slots, reservations and holds
======================================

4.1 Burst slots
---------------

A burst needs two adjacent beats on its group, so each group's beats are
paired into burst slots. The pairing comes from a phase bit that toggles at
every ``ck_core`` edge from the release of the core reset and does not
depend on the die schedule. Group 0's burst slots start at beats of phase 0
and group 1's at beats of phase 1, as defined in the Lazulite-WDS interface
description, section 4.1. The groups thus alternate, one burst slot starts
in every cycle, and no reservation can leave a group with free single beats
that no burst can use.

4.2 Die schedule
----------------

The slot timer steps the die schedule one entry every two cycles, aligned
to the phase, so each entry is in force for one burst slot of each group.
The entry index wraps at the schedule length, and a new table and length
are adopted at the wrap. The timer sends ``slot_phase``, ``slot_mask`` and
``slot_ok`` to all four partitions through the same number of register
stages. The values presented at edge *n* describe the burst slot whose beat
0 leaves at *n* + 5, and ``slot_ok`` is 1 once the table in force came from a
loaded image.

A schedule of one SID per entry (length 4, masks 0001, 0010, 0100, 1000)
gives every SID one burst slot of its group in every eight cycles. Any
length from 1 to 16 gives both groups their slots, because the phase does
not depend on the length.

4.3 Reservations and holds
--------------------------

A reservation presented at the top's port at edge *n* claims the burst slot
of its group that contains the beat launched at *n* + ``RSV_LEAD``, with
``RSV_LEAD`` = 11. Holds and releases act from that same burst slot. The
path of a reservation at ``LATENCY`` = 4 is shown in the table below.

==================  ==========================================================
Edge                Event
==================  ==========================================================
*n*                 west-edge register of the top samples ``rsv{p}``
*n* + 1             input register of the partition
*n* + 5, *n* + 6    delay line output read by the decision, after 4 or 5
                    further stages
*n* + 6 or *n* + 7  grant register of the claimed burst slot, which starts at
                    *n* + 10 (the claimed beat is beat 1) or *n* + 11 (beat 0)
*n* + 11            the claimed beat
==================  ==========================================================

The lead follows from the shortest path. The earliest grant that can use a
reservation is at *n* + 2, one edge after the partition's input register,
and its beat 0 leaves at *n* + 2 + ``LATENCY``. The claimed beat may be beat 1
of its burst slot, so the lead must be at least ``LATENCY`` + 3. That is 7
at ``LATENCY`` = 4 and 10 at the core dies' limit of 7. The lead is fixed at
11 so that it holds for every latency that the core dies allow, with one
cycle in hand for a register stage on the long route from the west edge to
PC 3. A hold or release presented at edge *n* is in force for every grant
loaded at edge *n* + ``RSV_LEAD`` - ``LATENCY`` - 1 = *n* + 6 or later.

The partition's port register is stage 0 of the delay line. The decision
reads stage ``RSV_LEAD`` - ``LATENCY`` - 3 for the reservation that claims
beat 1 of the burst slot and the next stage for the one that claims beat 0.
The hold bits load from the stage before the beat 1 tap, so that they are in
force for the same decision.

Progress needs free burst slots. A group whose every burst slot is reserved
grants nothing, and once a buffer of one of its SIDs is full, the FIFO head
waits and the whole PC stops accepting bursts. This is the specified
behaviour.

5. Units of the top
===================

The top's units are listed in the table below.

==================  ======  ============  ================================================
Module              Copies  Clock         Function
==================  ======  ============  ================================================
``wds_pc``          4       all but ring  partitions ``u_pc0`` to ``u_pc3``
``wds_sid_buf``     4       ``ck_core``   four SRAMs of one PC, pointers, poison arrays,
                                          bank read mux
``wds_slot_timer``  1       ``ck_core``   phase bit, die-schedule table and index
``wds_cmd_in``      1       ``ck_core``   west-edge registers of ``cmd{p}_*`` and ``rsv{p}``,
                                          ``cmd_rdy``
``wds_ring_blk``    1       ``ck_ring``   ring node 0, block registers
``wds_ring_pc``     4       ``ck_ring``   ring nodes 1 to 4, registers of one PC
``wds_cfg_xfer``    1       both          configuration image from the ring to the core
``wds_sts_xfer``    1       both          status from the core to the ring
``wds_rst_sync``    2       own           core and ring reset synchronizers
==================  ======  ============  ================================================

Each SID buffer holds four ``wds_sram_64x256`` wrappers, a 6-bit write and
read pointer for each SID and a 64 × 1 poison array beside each SRAM, 1,024
poison flops in the block. The control of the SRAM of SID *s* is listed
below.

- ``ce`` = (``mw_en`` and ``mw_sid`` = *s*) or (``mr_en`` and ``mr_sid`` = *s*)
- ``we`` = ``mw_en`` and ``mw_sid`` = *s*
- ``addr`` = write pointer of *s* when ``we`` is 1, else read pointer of *s*

The SRAM pins are driven combinationally from ``mw_*``, ``mr_*`` and the
pointers, and the pointers step on the edge that uses them. The poison bit
of the entry being read is registered on the read edge, so it stays with its
burst after the read pointer has stepped. The bank mux is a one-hot 4:1 mux
of 256 data bits and the poison bit, with its select registered from
``mr_sid`` on the read edge.

In release 2.3 of the 10 Gb/s grade each SRAM's clock passes a clock gate
of its own (``u_sram_cg0`` to ``u_sram_cg3``, an ``ICGx1_ASAP7_75t_L``)
enabled by that SRAM's ``ce``, with the test enable tied low. The SRAM then
sees an edge only where ``ce`` is 1, the only edges at which it acts. The
pointers, poison bits and bank mux stay on the ungated ``ck_core``, so the
buffer's ports behave as before (section 13.14).

In release 2.4 each SRAM's ``wd_in`` is ``mw_data`` ANDed with that
SRAM's ``we``, one AND2 gate for each data pin, so an SRAM's data pins
stay at 0 outside the cycles that write it. The SRAM ignores ``wd_in`` at
an edge with ``we_in`` low, so the ports behave as in release 2.3
(section 13.15). The address pins stay ungated.

The command registers load 0 while ``cmd_rdy`` is 0. A partition's
``cmd_rdy`` is a register that is 0 while its synchronized core reset is
asserted. The top's ``cmd_rdy`` registers the AND of the four partition
flags and the top's own release.

6. Register ring
================

The ring is a byte-wide chain on ``ck_ring``. The ``ring_i`` register feeds
node 0 (``wds_ring_blk``), the four PC nodes (``wds_ring_pc``) follow with one
register each, and node 4 feeds the ``ring_o`` register. The frames and
registers are specified in the Lazulite-WDS interface description, section
8. The ring nodes and both crossings are placed in the west strip.

The configuration reaches the core only as a whole image, through a
four-phase request and acknowledge. A transfer starts on a write to
``COMMIT``, or when the core's loaded flag, synchronized into ``ck_ring``, is
0 and no transfer is running, so the core asks for an image for as long as it
holds none. At the start of a transfer the ring side takes a snapshot of the
whole image and holds it stable while its request is up. The core takes the
image on its synchronized request, once every partition is out of reset so
that none of them misses the load, raises the acknowledge and sends a
``cfg_load`` pulse to the four partitions. It applies the die
schedule at the next wrap, each repair map when its group is idle and the
poison enable at once.

A toggle scheme is not used, because its state after a reset of one side
depends on how often each register was written. With the four-phase scheme a
reset of either side leaves a transfer that either completes or starts again
from idle.

The status crossing runs the same handshake continuously in the other
direction. The ring side requests, the core takes a snapshot of the four
parity-error counts and its loaded flag, and the ring side copies them into
``PAR_ERR`` and ``LOADED``.

7. Floorplan
============

7.1 Die and slots
-----------------

The die is 380.16 × 180.36 µm, with its long edges north and south. A 14 µm
strip on the west edge is followed by four slots of 91.54 µm, which hold
PC 0 to PC 3 from west to east. In each slot the SRAM block lies in the
north band under the TSV pins and the partition 6 µm below it, both centred
in the slot. Blocks are placed on a 0.576 µm grid, which every routing track
from M2 to M7 shares, so that block pins land on the top's tracks. Every
block keeps a 2 µm halo. The regions are listed in the table below, with
*x* measured from the west edge of the die for the strip and the rows, and
from the west edge of slot *k* (14 + 91.54 *k*) for the blocks. *H* is the
partition height (section 7.3). The positions are given before they are
rounded to the block grid.

==================  ===============  ==========  ==========================
Region              x (µm)           Width (µm)  y (µm)
==================  ===============  ==========  ==========================
west strip          0                14          0 to 180.36
slot *k*            0                91.54       0 to 180.36
SRAM block *k*      3.52             84.5        80.06 to 176.36
centre channel *k*  36.77            18          80.06 to 176.36
partition *k*       4.73             82.08       74.06 - *H* to 74.06
north port row      14               366.16      176.36 to 180.36
south band          14               366.16      0 to 74.06 - *H*
==================  ===============  ==========  ==========================

The slot must hold the SRAM block (84.5 µm) with a halo on each side,
88.5 µm in all, and the partition (82.08 µm) with a plain channel of at most
12 µm, 94.08 µm at most. The die width of 380.16 µm (660 grid steps) less
the 14 µm strip gives four slots of 91.54 µm, which fits both, with about
7 µm between SRAM blocks and 9.5 µm between partitions.

From the north edge down, the port row (4 µm), the SRAM block (96.3 µm),
the gap (6 µm), the partition (35.91 µm at present) and a south port row
(4 µm) need 146.2 µm. The die is made 180.36 µm high, which keeps the
outline at 2.1:1 as the requirements ask. The remaining 34 µm lie between
the south edge and the partitions, where the host buses run straight north
to the partitions' south pins. A taller partition after a new synthesis
takes its height from this band and leaves the die unchanged.

The west strip is kept free of blocks. It holds the command registers, the
slot timer, the ring nodes and both crossings, about 450 µm² of cells
*(estimate)*, which fill its 2,525 µm² to about 18%. The width of 14 µm lets
the command and ring registers sit next to their pins and gives the buses
that leave the strip to the east room for their repeaters.

7.2 SRAM blocks
---------------

Each PC's four SRAMs (33.25 × 46.8 µm each) stand in two columns of two.
They are not rotated, because their pins lie on M4 along one vertical edge.
SRAMs 0 and 1 form the west column, mirrored about the vertical axis so that
their pins face east, and SRAMs 2 and 3 the east column, whose pins face
west. SRAMs 0 and 2 form the upper row. All four pin edges thus face an
18 µm centre channel. The block is 2 × 33.25 + 18 = 84.5 µm wide and
2 × 46.8 + 2.7 = 96.3 µm high.

The centre channel holds the pointers, the poison arrays, the SRAM control
and the bank mux of its PC, about 312 flops and 1,100 other cells or
250 µm² *(estimate)*, which use about 15% of its 1,733 µm². Its width is set
by routing. The one-hot mux maps to an AND-OR of the west and east SRAM in
each row and an OR of the two rows, so in the lower half of the channel
about 800 vertical nets run side by side. These are the 256-bit write bus to
all four SRAMs, the 256 partial results of the upper row, the 256 mux
outputs to the partition and about 30 control nets. M3, M5 and M7 offer
27.8 + 20.8 + 15.6 = 64.2 vertical tracks per µm, so 800 nets need 12.5 µm
at full use. At 18 µm they use about 70% of those tracks, and further
vertical routes can pass over the SRAMs on M5 and M7, which the macros leave
free.

7.3 Partition outline
---------------------

The partition's core is 1,480 sites (79.92 µm) wide, and with its 1.08 µm
margins the partition is 82.08 µm wide. The core height *C* is set by the
cell area at the starting utilization of 54%, as

   *C* = *A* / (0.54 × 79.92 µm), rounded up to whole rows of 0.27 µm,

   *H* = *C* + 2 × 1.08 µm,

where *A* is the standard-cell area of the partition's synthesized netlist,
before the scan flops are swapped in. The first synthesis, at depth 6, gave
*A* = 1,450.7 µm², hence 125 rows (33.75 µm) and *H* = 35.91 µm. The formula
is applied to each new synthesis until the outline is frozen. At depth 8 the
synthesis gives *A* = 1,625.5 µm², which asks for 140 rows (37.80 µm).

The partition's pins are placed by the data flow. The north edge carries
the write and read buses with ``rst_core_n`` (521 pins) in its middle 26 µm,
centred under the centre channel, ``ck_core`` in the middle, and the 142 TSV
outputs of group 0 to the west and of group 1 to the east of the buses. The
south edge carries the host port (269 pins) with ``ck_wr`` in the middle.
The west edge carries the slot, command, reservation and scan ports (24
pins) and the east edge the configuration and status ports (42 pins). The
north and south pins use M3 and M5, and the west and east pins M4. The bus
pins, at a mean pitch of 0.05 µm, alternate between M3 and M5 and use about
40% of the vertical tracks of their 26 µm.

7.4 Channels and gap
--------------------

The plain channels between partitions are about 9.5 µm wide (8.9 µm for the
first after rounding to the grid), within the 12 µm allowed. Less the two
halos, 5.5 µm remain for cells. A channel carries the nets to the west pins
of the partition east of it and to the east pins of the one west of it,
about 66 nets, which come down from the buses that run east from the west
strip on M6 over the SRAM blocks. At 64.2 vertical tracks per µm they need
about 1 µm.

The 6 µm gap between partition and SRAM block holds the two halos and 2 µm
of cells. The bus pins span 26 µm and the channel 18 µm, so the bus nets of
the outer 4 µm on each side, about 80 a side, jog inwards in the gap. M2,
M4 and M6 give (27.8 + 20.8 + 15.6) × 6 = 385 horizontal tracks there, and the
jogs of the two sides do not overlap, so they use about a fifth of them. The
TSV nets cross the gap vertically beside the buses.

7.5 Port rows and pins
----------------------

The north port row is the 4 µm between the SRAM blocks and the north edge,
and holds the buffers of the TSV outputs. The TSV pins of a PC lie over
its slot, 1 µm in from the slot edges, at a mean pitch of 0.315 µm. A
``BUFx4`` is 0.378 µm wide, so at least two cell rows are needed to put every
buffer under its pin, and the row's 14 cell rows are filled to under 10%.
The TSV outputs leave the partition's north edge, cross the gap and the SRAM
block on M5 to M7 and reach the north pins. The host pins of a PC lie under
its partition, so the host inputs run straight north to the partition's
south edge.

The pins are counted by edge in the table below.

=======  =========  ==================================================  =====  ==========  ==========
Edge     Length     Ports                                               Pins   Layers      Mean pitch
=======  =========  ==================================================  =====  ==========  ==========
north    380.16 µm  ``tsv{p}_g{g}`` (8 × 142), ``ck_core``,             1,138  M5 and M7   0.315 µm
                    ``rst_core_n``
south    380.16 µm  ``hw{p}_*``, ``ck_wr{p}``, ``rst_wr{p}_n``          1,080  M5 and M7   0.304 µm
                    (4 × 270)
west     180.36 µm  commands, reservations, ``cmd_rdy``, ring, scan     90     M4 and M6   2 µm
east     180.36 µm  none                                                0
=======  =========  ==================================================  =====  ==========  ==========

On M5 and M7 alternately a pitch of 0.315 µm leaves 0.63 µm between pins of
one layer, 13 M5 tracks or 9 M7 tracks. ``ck_core`` enters on M7 3 µm from the
northeast corner and ``rst_core_n`` beside it. The 90 west pins are 16
command bits, 8 reservation bits, ``cmd_rdy``, 18 ring ports (``ring_i``,
``ring_o``, ``ck_ring``, ``rst_ring_n``) and 47 scan ports.

7.6 Layers
----------

The routing layers are listed in the table below.

===========  ==========  ==========  ====================================================
Level        Signals     Clocks      Power
===========  ==========  ==========  ====================================================
``wds_pc``   M2 to M6    M4 to M6    rails on M1 and M2, straps on M5 and M6, pins on M6
``wds_top``  M2 to M7    M4 to M7    rails on M1 and M2, straps on M5 to M9, pins on M9,
                                     M7 onto the partitions' M6 pins, M5 across the
                                     SRAMs' M4 rails
===========  ==========  ==========  ====================================================

The partitions block M1 to M6 over their outlines and the SRAMs block M1 to
M4. The top's horizontal routes therefore run in the gaps, the channels and
the port rows or on M6 over the SRAM blocks, and its vertical routes cross
the partitions on M7 only.

8. Clock tree and scheduled offset
==================================

8.1 Core clock
--------------

``ck_core`` enters on the north edge at the northeast corner and runs west
along the north port row, with one drop per slot down the centre channel of
the SRAM block to the partition's ``ck_core`` pin in the middle of its north
edge. The trunk to PC 0 is about 320 µm and each drop about 100 µm. The
four partition pins are balanced to each other. The top's own registers are balanced to the
partition registers, with the partition's internal insertion delay taken
from its timing view.

The insertion delay is planned as 300 ps in the top and 200 ps in the
partition, 500 ps in all against the limit of 595 ps. The skew limit of
100 ps applies to every pair of registers apart from the scheduled offsets.

8.2 Scheduled SRAM offset
-------------------------

Every SRAM clock pin is advanced against the mean arrival at the registers
that launch into it and capture from it. The intent is stated per corner in
the table below, and each corner's offset is built within 15 ps of it.

======  ===============  ================  =========  =========
Corner  Partition tree   SRAM tap delay    Offset     Tolerance
======  ===============  ================  =========  =========
SS      200 ps           120 ps            80 ps      15 ps
FF      103 ps           62 ps             41 ps      15 ps
======  ===============  ================  =========  =========

The SRAM taps leave the drop at the level of the partition pin, so they need
added delay to land 80 ps ahead of the partition's registers and not a whole
partition tree ahead. The tap delay is the partition's insertion delay, taken
from its timing view, less the offset. The table gives the planned values.
That delay is built from the same clock cells as the partition tree, without
wire detours. Cell delay at FF is about 0.52 of its value at SS, so both
terms scale together and the offset at FF is 0.52 × 80 = 41 ps. A tap delay
built from wire would keep its 120 ps at FF and turn the offset into
103 - 120 = -17 ps.

The offset serves the hold of the SRAM inputs, for which the SRAM model asks
50 ps at every corner, or 55 ps with its 10% derate. At FF the address path
has a minimum delay of about 48 ps. With the offset its hold slack is
48 + 41 - 55 - 8 - 7 = +19 ps *(estimate)* (uncertainty 8 ps, OCV about
7 ps), and +4 ps at the lower edge of the tolerance. Without the offset it
would be about -22 ps, and many of the 4,224 SRAM inputs (16 × 264) would
need hold buffers. With a wire-built tap it would be about -40 ps.

The offset also gives the SRAM read path its 80 ps at SS (section 11.2). It
costs setup on the paths into the SRAMs, which keep more than 500 ps of
slack. The offset is within the limit of 120 ps at both corners.

In release 2.3 of the 10 Gb/s grade the tap ends in each SRAM's clock
gate, which drives the SRAM's leaf buffer. The gate's delay takes the
place of part of the tap delay, and the skew schedule lists each gate
(section 13.14).

8.3 Host and ring clocks
------------------------

``ck_wr{p}`` enters at the middle of the south edge under partition p and
goes straight north through the south band to the partition's ``ck_wr`` pin. Its insertion delay
is at most 350 ps and its skew at most 80 ps. ``ck_ring`` has a small tree of
its own in the west strip.

9. Power
========

The top's grid is fed from microbump sites on a 50 µm pitch, which are the
power sources of the sign-off. The sites lie at x = 40 + 50 *i* (*i* = 0 to
6) and y = 15 + 50 *j* (*j* = 0 to 3), 28 in all, with VDD where *i* + *j* is
even and VSS elsewhere, so that the neighbours of a site carry the other
net. M9 and M8 carry straps 1.6 µm wide in VDD and VSS pairs, so each net has
a strap every 50 µm in both directions and every site lands on a strap of
its own net. Below them M7 straps on an 8.64 µm pitch reach the partitions'
M6 power pins and the top's own M6 and M5 straps on a 4.32 µm pitch, which
feed the M1 and M2 rails of the top's cells. Over each SRAM, M5 straps cross
the macro's M4 rails. Each partition carries its own M5 and M6 straps on a
4.32 µm pitch over its M1 and M2 rails, with its M6 straps as its power pins.

Static IR drop is shared between the levels, because the drop in a
partition adds to the drop at its pins. The top may lose 2.25% from the
bumps to the partition pins, the SRAM pins and its own cells, and a
partition 0.75% from its pins to its cells, 3% in all. The larger share goes
to the top, because it carries the whole block's current over the longest
straps, while each partition is fed at every crossing of its M6 pins with
the top's M7 straps.

Up to release 2.2 the SRAM clocks are not gated, so all 16 SRAMs are
active in every cycle (release 2.3 of the 10 Gb/s grade gates them,
section 13.14).
The SRAM Liberty charges 1.345 pJ for each clock edge whatever ``ce`` is,
which gives 2 × 1.345 pJ × 1.125 GHz = 3.03 mW a macro. Each SRAM therefore
counts 3 mW, 48 mW for the block, and no SRAM power is added in the sign-off
configuration. The power report is checked for that figure. The power of
the standard cells is taken from the activity of the testbench's workload
run.

The SRAM Liberty also charges 0.013 pJ for each transition of a ``wd_in``
or ``addr_in`` bit, which the sign-off command charges to no pin. From
release 2.4 the block's power is also given on a full basis: the command's
figure, the nets that partition outputs drive, and that bus-input energy,
counted with the layout's timing at TT, since a write-data gate can pulse
where its enable and data change in one cycle (section 13.15).

10. Test
========

Every flop except those of the reset synchronizers is a mux-D scan flop.
The layout flow swaps the scan flops in after the floorplan and stitches the
chains by location after the first global placement. Every chain stays
within one clock domain and one level, so no chain moves between clock
trees and no lockup latch is needed. Each clock gate is the ``wds_icg``
wrapper around ``ICGx1_ASAP7_75t_R`` with its ``SE`` pin on ``scan_en``, so
every gated clock runs during shift. A synchronizer's first stage can be
metastable after a capture cycle, so it is never the last flop before a scan
output.

The chains are listed in the table below, with their lengths as stitched at
the first placement. No chain may hold more than 1,100 flops, which is
11 µs a load at 100 MHz.

=============  ===================================  ============  ===================
Level          ``scan_in`` bits                     Clock         Flops in each chain
=============  ===================================  ============  ===================
partition p    5p and 5p + 1                        ``ck_wr{p}``  1,051 and 1,050
partition p    5p + 2, 5p + 3 and 5p + 4            ``ck_core``   480
top            20 and 21                            ``ck_core``   797 and 796
top            22                                   ``ck_ring``   516
=============  ===================================  ============  ===================

Each chain's output is the ``scan_out`` bit of the same number. In a
partition the chains use ``scan_in[1:0]`` for ``ck_wr`` and ``scan_in[4:2]``
for ``ck_core``. The ``ck_wr`` chains hold the FIFO entries, 8 × 259 flops
with the pointers and handshake, and are the longest. A deeper FIFO would
need a third ``ck_wr`` chain.

Release 1.3 added three plain flops to each partition's host FIFO, the two
stages of the run flag synchronizer ``u_run_sync`` on ``ck_core`` and the
flag ``cleared`` on ``ck_wr{p}``, and left them on no chain. Release 1.4
makes them mux-D scan flops and stitches each into a chain of its own clock
at the link nearest to its place, with the scan ports, the number of chains
and the rule on first stages unchanged. The partition's chains of release
1.4 are listed in the table below.

=========  ===============================  ============  =====  ========  ==============================
Chain      New flops                        Clock         Flops  Inverted  Place in the chain
=========  ===============================  ============  =====  ========  ==============================
5p         ``cleared``                      ``ck_wr{p}``  1,052  no        between ``wr_ptr[0]`` and
                                                                           ``g_entry[3].word[209]``
5p + 1     none                             ``ck_wr{p}``  1,050  no
5p + 2     ``u_run_sync.meta`` and ``.q``   ``ck_core``   482    no        ``meta`` between
                                                                           ``u_wr_ptr_sync.meta[0]`` and
                                                                           ``meta[7]``, ``q`` between
                                                                           ``rd_ptr[3]`` and
                                                                           ``u_wr_ptr_sync.q[7]``
5p + 3     none                             ``ck_core``   480    no
5p + 4     none                             ``ck_core``   480    no
=========  ===============================  ============  =====  ========  ==============================

A chain is inverted when the value at ``scan_out`` is the complement of
the value shifted in. Chain 5p was inverted in release 1.3 and is not in
release 1.4, so test patterns must be generated for the release that is
tested. ``scan_en`` is timed in neither mode, since the constraints hold it
constant. The tester must change it at least 4.0 ns away from every edge of
the scan clocks, the same margin at which it drives and strobes the other
ports, because clock gates and flops next to its port buffer need up to
about 225 ps of hold on it at SS.

11. Budgets
===========

11.1 Size and implementation
----------------------------

The size and implementation budgets are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Item
     - Budget
     - Derivation and first figures
   * - cells
     - partition 9,290, top 11,094 of its own, at ``FIFO_DEPTH`` 8
       (estimate: partition 21,000, top 13,000)
     - The estimate is that of the Lazulite-WDS requirements, section
       "Function", and of the Lazulite-WDS architecture plan, section 8.
       ``FIFO_DEPTH`` is chosen between 6 and 8 as the depth whose
       partition comes nearest 21,000 cells. The first synthesis (run r01)
       gave 8,669 cells at depth 6 and 9,296 at depth 8, so the depth is 8.
       The planned size is the measured one of run r17 (release 1.3),
       9,290 partition cells and 11,094 of the top's own, about 44% and 85%
       of the estimate (run r16, release 1.2, gave 9,454 partition cells).

       The estimate is not reached because it is about twice the logic
       that the function needs, with every unit built at full size
       (Lazulite-WDS architecture plan, introduction). The depth moves the
       size most, and the two entries from depth 6 to 8 add about 630
       cells. The bursts wait in the 16 SRAM macros of the top, so the
       only burst storage built from the partition's cells is the host
       FIFO, whose entries hold one error bit in place of eight parity bits
       because the parity check sits ahead of them. Nothing was added to reach the estimate.
   * - flops in a partition
     - 3,545 at depth 8
     - On ``ck_wr`` the entries hold 8 × 259 flops, with the write pointer 8,
       the read pointer synchronizer 16 and the handshake 5, 2,101 in all.
       On ``ck_core`` the FIFO read side, ingress, scheduler, configuration
       port and egress hold 1,440, of which the egress holds about 1,030
       (capture, code words, beat 1 hold, repair maps and TSV registers).
       The four reset synchronizer flops are not scanned.
   * - flops in the top
     - 2,113
     - The SID buffers hold 4 × 312 = 1,248 (poison arrays, pointers,
       registered poison bits and mux selects). The rest are the
       configuration image with its snapshot, the ring nodes, the status
       crossing, the slot timer and the command registers.
   * - hold buffers
     - under 10% of standard-cell area
     - About 190 µm² in a partition and 170 µm² at the top, from the
       synthesized areas with the scan flops swapped in. The main users are
       inputs with a minimum delay of 0 and shift paths.
   * - Vt
     - SLVT at most 28% of cells
     - LVT for flops, clock tree and most logic, and SLVT only on paths
       that fail with LVT.

11.2 Timing
-----------

The timing budgets are listed in the table below. They count from the mean
clock arrival at the registers. OCV is 5% of the clock insertion delay, and
skew is taken as half the skew limit.

======================  ===================================================================  ============
Path                    Derivation                                                           Budget
======================  ===================================================================  ============
SRAM read *(estimate)*  clock-to-Q 218 ps + 10% derate = 240, bank mux 60, 100 µm of wire    about 450 ps
                        with repeaters 70, capture setup 25, uncertainty 27, OCV 25          of 969 ps
TSV output              889 - 400 = 489, less uncertainty 27, launch OCV 25 and skew 50.     387 ps
                        About 240 ps is planned for clock-to-Q, about 100 µm over the
                        SRAMs and the port buffer
host input              889 - 355 = 534, less uncertainty 27, OCV 17, skew 40, setup 25      425 ps
``hw{p}_rdy`` output    889 - 355 = 534, less uncertainty 27, OCV 17, skew 40                450 ps
commands                889 - 490 = 399, less uncertainty 27, OCV 25, skew 50, setup 25.     272 ps
                        The command registers therefore sit at the west edge
register ring           5,000 - 2,000 = 3,000, less uncertainty 150                          2,850 ps
======================  ===================================================================  ============

The SRAM read path has the period and the 80 ps offset, 969 ps in all. Its
figure rests on the typical-only SRAM model with a 10% derate and is an
estimate until a corner model exists. The host ports are not a register
away from the partition pins (``hw_rdy`` is a compare of registers and
``hw_vld`` drives the entry clock-gate enables), so the partition's host
budgets are the port budgets above less the top's port buffer and south-edge
wire, about 35 ps for the inputs (390 ps at the partition) and 45 ps for
``hw_rdy`` (400 ps). The TSV outputs get 480 ps at the partition, the top's
400 ps plus about 100 µm of wire and the port buffer. Every other partition
port is a flop and a buffer from its pin, about a quarter of the period, so
its delay outside the partition is 667 ps. These budgets stand in the
project's own sign-off configuration.

11.3 Throughput
---------------

Each PC sustains one burst a cycle, 36 GB/s, when its writes alternate SID
halves, and half that with all writes to one half. The block sustains
144 GB/s. The testbench's workload run counts the bursts that leave at the
TSV pins of all four PCs over a steady-state window and prints
``FIGURE block_gbps`` with the bursts per ``ck_core`` cycle times 36 GB/s.

12. Protocol models
===================

The per-SID write order, the slot reservations and the FIFO clear handshake
are checked in four Murphi models, which ``make model`` runs. The message
model (``model/murphi/wds_msg.m``) holds the host, the FIFO with its clear
handshake, the SID buffers, the scheduler, reservations, holds and each
domain's reset, and lets every crossing take either of its possible delays.
It runs at a FIFO depth of 2 and a SID buffer depth of 2, the smallest sizes
at which requests collide.
The pipeline model (``model/murphi/wds_pipe.m``) follows the pop and grant
pipeline cycle by cycle with the top's pointers and poison bits. The models
check that every accepted burst leaves exactly once unless a core reset
discards it, in SID order, on its own group, never in a reserved burst slot
and with its own poison bit, and that no deadlock occurs while its SID is
released and its group has free burst slots.

The clear model (``model/murphi/wds_clear.m``) follows the host FIFO's
clear register by register at the depth of 8. Single edges of ``ck_wr``
and ``ck_core`` interleave freely, so the clocks take any ratio, and each
synchronizer bit takes 2 or 3 edges of its receiving clock on its own. The
host reset asserts and releases at any time, and an assertion close to a
``ck_wr`` edge can reach each register fed by ``wr_rst_n`` on either side
of it. The host writes and the core pops at any edge. The model checks that
the head is valid only over data written since the clear, that the host
never writes an entry that holds unread data, that the core pops only
written entries and discards only data written before the last host reset,
and that the host restarts only with both pointers and the read pointer
copy at 0. It leaves out the data values, the SID buffers, the core reset,
glitches on the reset input, metastability beyond the third edge of a
crossing, the clock periods and the power-up values of flops without a
reset. It passes in 13,779,981 states with all 13 covers reached, among
them a second host reset while the acknowledge is up.

The patched clear model (``model/murphi/wds_clear_eco.m``) follows the same
clear with the changed registers of releases 1.1 and 1.2 (a constant
selects the acknowledge of either), at a depth of 5 with every synchronizer
bit taking 2 to 4 edges, and with the core reset asserting and releasing at
any time. Besides the start at 0 it starts from unknown power-up states with
any values in the flops of the handshake and both stages of the request and
acknowledge synchronizers, any Johnson step in each pointer, the host reset
held for at least 8 ``ck_wr`` cycles and the core reset released at an edge
from the 9th to the 13th. The clocks keep a fixed ratio between 1/3 and 3
until the first clear has ended and interleave freely after it. Two
assertions show that the power-up values of the pointer copies are used by
nothing but the acknowledge's test of the write pointer copy for 0 before
they are overwritten, so each flop of that copy starts at 0 or at code 1
and the read pointer copy at the read pointer. The model checks that the
head is valid only over data written after power-up, that no burst written
after the last host reset is discarded or lost under a pointer clear, and
that the write side takes an acknowledge only once the core has sampled its
request. For release 1.2 it passes in 59,020,230 states with all 21 covers
reached. With a crossing late during power-up the core's first pop and the
host's restart come later than the top's edge 15 and the 12 cycles of the
interface, in both releases (row E9), so this run allows a first pop from
edge 31 and a restart within 40 cycles of the slower clock, and ``make
model-power-up-timing`` checks the two bounds with every crossing at 2
edges until the first clear has ended. ``make model-power-pulse`` runs the
power-up starts with a request pulse in the core's request synchronizer
(row E8): release 1.1 loses bursts and leaves entries outside the pointers,
and release 1.2 passes. With the same crossings of up to 4 edges the
release 1.0 clear fails, and ``make model-release-late`` checks that it
still does. With crossings of 5 edges both releases fail in the pointer
copies rather than in the clear.

For release 1.3 the same model adds the run flag's synchronizer, the new
acknowledge and head and the flag ``cleared``, and drops two limits of the
release 1.2 runs. Both stages of each pointer copy start at every value,
and the core reset passes the top's synchronizer, its register
``rst_pc_n`` and the partition's synchronizer as built, each flop starting
at every value. A pop is kept only when the partition's reset is released
at its edge and the top's after it, so the first kept pop comes at
``ck_core`` edge 15, which an assertion and a cover check. The clocks keep
the ratio and phase that each start takes for the whole run, and every
host reset lasts at least 8 ``ck_wr`` edges. Release 1.3 passes at ratios
of 1/3, 1 and 3, at a depth of 4 entries for 1/3 and 3 (21,436,988 and
27,261,025 states) and 5 for 1 (25,096,665 states), in 87 to 115 s at 8
threads, with the restart bounded as in section 3.1. A cover of a write
side waiting for its read pointer copy after the acknowledge was reached
at no ratio and is removed, because the cleared read pointer always
crosses back before the write side sees the acknowledge fall, at every
ratio from 1/3 to 3 (model notes, section 4.10). Ratio 3
reaches every cover, and ratios 1/3 and 1 leave five and three unreached
that need an acknowledge to outlast the host reset. Release 1.2 fails the head check from the E9 start at edge 15
(``make model-power-late-1.2``). With the clocks free after the first
clear, the first version of the release 1.3 change failed it as well,
with 11 ``ck_wr`` edges between two ``ck_core`` edges (row E13). The
message model takes the new registers too and passes in 8,109,229 states
in 218 s at 8 threads. ``make model`` passes as a whole in 12 minutes at 8
threads, and the full release 1.2 pulse run, which takes 16 minutes, is
the separate target ``make model-power-pulse-1.2-free``.

13. 10 Gb/s grade
=================

The 10 Gb/s grade is the block of release 1.4 with ``ck_core`` and the four
host clocks at 0.800 ns in place of 0.889 ns. Its function differs from
release 1.4 only in the FIFO entries, which keep one parity error bit for
each 32-bit word. The port budgets keep their values in nanoseconds, so
every synchronous port loses the whole 89 ps of the shorter period inside
the block. Only the scan ports in the functional mode get a tighter budget
than in the 9 Gb/s grade.

13.1 Clocks
-----------

The clocks of the grade are listed in the table below. Their sources,
entries and relations are those of the 9 Gb/s grade.

=========================  ========  ==============================================
Clock                      Period    Logic clocked
=========================  ========  ==============================================
``ck_core``                0.800 ns  FIFO read side, ingress, scheduler, egress,
                                     SID buffers, slot timer, command registers
``ck_wr0`` to ``ck_wr3``   0.800 ns  write side of the host FIFO of PC p
``ck_ring``                5.0 ns    ring nodes, ring side of the crossings
scan clocks                10.0 ns   every scan chain, shift only
=========================  ========  ==============================================

13.2 Port budgets
-----------------

The port budgets are listed in the table below. Each is the external delay
at the top's port against the mean clock arrival at the registers, as in
the 9 Gb/s grade.

==============================================  ==============  ===========  ===========
Ports                                           Clock           Func         Shift
==============================================  ==============  ===========  ===========
``hw{p}_vld``, ``hw{p}_sid``, ``hw{p}_data``,   ``ck_wr{p}``    355 ps       untimed
``hw{p}_par``, ``hw{p}_rdy``
``tsv{p}_g0``, ``tsv{p}_g1``                    ``ck_core``     400 ps       untimed
``cmd{p}_vld``, ``cmd{p}_op``, ``cmd{p}_sid``,  ``ck_core``     490 ps       untimed
``rsv{p}``, ``cmd_rdy``
``ring_i``, ``ring_o``                          ``ck_ring``     2.0 ns       untimed
``scan_in``, ``scan_out``                       chain's clock   0.100 ns     4.0 ns
==============================================  ==============  ===========  ===========

13.3 Throughput
---------------

Each pin of the two HBM4 channels runs at 10 Gb/s, so the block must carry
2 × 64 × 10 Gb/s = 1,280 Gb/s, which is 160 GB/s. Each PC moves one 32-byte
burst per ``ck_core`` cycle when its writes alternate between the SID halves,
32 bytes × 1.25 GHz = 40 GB/s, and the four PCs together give the 160 GB/s.


13.4 Outline
------------

The top's die stays at 380.16 × 180.36 µm. The partition is sized from its
synthesis at 0.800 ns and the starting utilization of 54%, as derived in the
table below.

=============================  ==========================================  ===============
Item                           Derivation                                  Value
=============================  ==========================================  ===============
cell area                      synthesis of the partition at 0.800 ns      1,648.7 µm²
spare cells                    12 groups of 10 gates and a tie cell        12.4 µm²
core area needed               (1,648.7 + 12.4) / 0.54                     3,076.1 µm²
core                           79.92 × 38.61 µm, 143 rows, 53.8 %          3,085.7 µm²
outline                        core with a 1.08 µm margin on every side    82.08 × 40.77 µm
=============================  ==========================================  ===============

13.5 Targets
------------

The layout targets of the grade are listed in the table below. The IR drop
limits are shared between the levels and count at the power drawn at
1.25 GHz.

=============================  ============================================
Item                           Target
=============================  ============================================
``ck_core`` tree               insertion delay 595 ps, skew 100 ps
``ck_wr`` trees                insertion delay 350 ps, skew 80 ps
scheduled offsets              at most 120 ps, built within 15 ps
hold buffers                   under 10% of standard-cell area
SLVT cells                     at most 28% of cells
static IR drop                 0.55% in the partition, 2.45% at the top
=============================  ============================================


13.6 Re-timing of release 1.4
------------------------------

Release 1.4's routed partition and top were timed flat at the grade's
periods, with the partition's netlist and parasitics standing in for all
four copies and the grade's constraints of each mode. Four sessions were
run: functional mode and shift mode, each at SS and at FF. The worst path
of every endpoint is assigned to one path class by its startpoint,
endpoint and clocks. Setup is classed in the functional mode at both
corners, hold in the functional mode at FF, and both checks in shift.

The functional mode at SS fails setup by 81.1 ps at 266 endpoints, all of
them on host inputs and on the FIFO pop. Every other session passes. The
worst setup slack at FF is +149.1 ps, hold is +21.9 ps at SS and +6.0 ps at
FF, and shift passes setup by 210.3 ps and hold by 6.8 ps.

13.7 Path classes
-----------------

The path classes are listed in the table below with the figures of the
run. Slack is the worst over the session named, endpoints are counted in
that session (each of the four copies counts), and "near" counts the
endpoints that pass by less than 50 ps. Setup rows give the worse of the
two corners.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 9 9

   * - Class
     - Slack (ps)
     - Session
     - Endpoints
     - Failing
     - Near
   * - host data through the parity check into the FIFO entries
     - -81.1
     - func SS
     - 8,288
     - 32
     - 0
   * - host valid into the entry clock-gate enables
     - -6.3
     - func SS
     - 32
     - 14
     - 18
   * - host valid into the write pointer
     - +37.5
     - func SS
     - 32
     - 0
     - 32
   * - ``hw{p}_rdy`` outputs
     - +4.3
     - func SS
     - 4
     - 0
     - 4
   * - scheduler's grant loop (``u_sched``)
     - -50.7
     - func SS
     - 595
     - 48
     - 76
   * - ingress (``u_ingress``)
     - -16.6
     - func SS
     - 2,160
     - 172
     - 756
   * - egress (``u_egress``)
     - +13.5
     - func SS
     - 6,144
     - 0
     - 20
   * - host FIFO, core side
     - +50.9
     - func SS
     - 192
     - 0
     - 0
   * - host FIFO, write side
     - +395.3
     - func SS
     - 8,456
     - 0
     - 0
   * - host clock crossings in the partition
     - +605.2
     - func SS
     - 76
     - 0
     - 0
   * - other partition registers and reset synchronizer
     - +244.3
     - func SS
     - 273
     - 0
     - 0
   * - command and reservation inputs, ``cmd_rdy``
     - +26.1
     - func SS
     - 25
     - 0
     - 24
   * - TSV outputs
     - +30.9
     - func SS
     - 1,136
     - 0
     - 40
   * - SRAM write data
     - +260.1
     - func SS
     - 4,096
     - 0
     - 0
   * - SRAM address
     - +27.1
     - func SS
     - 96
     - 0
     - 5
   * - SRAM control
     - +89.1
     - func SS
     - 32
     - 0
     - 0
   * - SRAM read through the bank mux
     - +55.9
     - func SS
     - 2,080
     - 0
     - 0
   * - ring and configuration crossings
     - +623.3
     - func SS
     - 38
     - 0
     - 0
   * - ring ports
     - +2,228.7
     - func SS
     - 16
     - 0
     - 0
   * - scan ports (functional mode)
     - +348.9
     - func SS
     - 46
     - 0
     - 0
   * - reset inputs
     - +210.3
     - func SS
     - 12
     - 0
     - 0
   * - top internal
     - +46.2
     - func SS
     - 4,199
     - 0
     - 3
   * - hold at FF, every class
     - +6.0
     - func FF
     - 37,935
     - 0
     - 25,619
   * - shift, setup
     - +210.3
     - shift SS
     - 21,432
     - 0
     - 0
   * - shift, hold
     - +6.8
     - shift FF
     - 21,339
     - 0
     - 11,355

No endpoint is classed as another port, and the functional mode has no
hold path on the ring crossings, the partition's host clock crossings or
the reset inputs, because the constraints declare none. The worst top
internal path runs inside the slot timer. The SRAM read class holds the
egress capture registers, whose worst path starts at the bank mux select
of the SID buffer. The SRAM clock to read data path itself passes by
304.9 ps at SS.

13.8 Where the misses come from
-------------------------------

The host data path arrives at the entry's error bit at 1,019.4 ps against
938.3 ps required. The 355 ps budget and the port buffers take it to the
partition, the parity check of the word takes about 250 ps, and the OR of
the eight word checks (AND4, inverter and OR5 on the worst path) takes
90.0 ps. Every failing endpoint is the error bit of one of the eight
entries in one of the four copies. The entry clock-gate enables miss by
6.3 ps behind a 17-load AND3 on ``hw{p}_vld`` and the 62.6 ps setup of the
clock gate. The clock gate's own clock pin sits ahead of the branch that
it drives, at 66.4 ps against the mean arrival of 226.2 ps that the port
budget counts from, so the enable has about 160 ps less than a register's
input.

The scheduler and the ingress miss on the same cone. Their worst paths
start at the FIFO read pointer, pass the five gates of the release 1.4 ECO
on ``head_vld`` (about 187 ps in all) and the SID keep gate,
and end at the scheduler's count and ``nonempty`` registers (48 endpoints)
and at the write enables of the ingress's SID buffer word and poison flag
(``mw_data`` 168 endpoints, ``mw_poison`` 4).

The SRAM address passes by 27.1 ps at SS with release 1.4's scheduled SRAM
clock offset of 80 ps.


13.9 Planned fixes
------------------

The planned fix of each class and the source of its time are listed in the
table below. A class that passes with no fix must keep its slack in the
grade's own layout, and the classes with endpoints near zero (``hw{p}_rdy``,
the write pointer, the commands, the TSV outputs, the egress and the SRAM
address) are timed again after its routing.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Class
     - Planned fix
     - Time from
   * - host data into the entries
     - Eight error bits in each entry, one for each word, with their OR
       on the read side. This takes the 90.0 ps OR out of the input
       path, which leaves about +9 ps, and SLVT on the port buffer and the
       parity tree adds the margin.
     - logic moved from the host input stage to the FIFO read side,
       SLVT within the 28%
   * - entry clock-gate enables
     - SLVT on the ``hw{p}_vld`` cone and placement of the gates near the
       south pins
     - SLVT within the 28%, floorplan and pins inside the outline
   * - scheduler's grant loop
     - Fresh synthesis at 0.800 ns of the release 1.4 ECO gates on
       ``head_vld``, with SLVT. If that is not enough, the count update
       is restructured to select late on ``head_vld`` inside its stage.
     - logic restructured inside its stage, SLVT within the 28%
   * - ingress
     - The same as the scheduler's grant loop, whose gates its worst paths
       share
     - logic restructured inside its stage, SLVT within the 28%
   * - SRAM address
     - Scheduled SRAM clock offset kept at 80 ps
     - scheduled offsets within 120 ps
   * - hold at FF
     - hold repair in the grade's layout
     - hold buffers under 10% of cell area
   * - every other class, shift
     - no change
     - none needed

The eight error bits add 7 flops to each of the 8 entries, 56 ``ck_wr``
flops in all. The two ``ck_wr`` chains of a partition then hold
1,052 + 1,050 + 56 = 2,158 flops, within their capacity of 2 × 1,100 =
2,200.

The OR of the eight bits moves to the read side, where it could lengthen
the read leg of the poison flag. In the run, the path from the read pointer
through the read mux and the error bit into ``mw_poison`` passes by 80.5 ps
at SS and into ``err_popped`` by 132.7 ps (``u_pc0``), so an OR of about
90 ps behind the mux would leave that leg near -10 ps *(estimate)*. The
grade's synthesis puts the OR of each entry's bits in front of the read
mux, on the entries' crossing into ``ck_core``, which is bounded at one
period and has several hundred picoseconds to spare (section 13.11).

The scheduled offset clocks the SRAM ahead of the mean arrival at its
registers (section 8). A larger offset takes time from the address, data
and control into the SRAM and gives it to the read from the SRAM and to
the hold of the SRAM inputs, and a smaller one does the opposite. The run
gives the read from the SRAM clock +304.9 ps at SS and the hold of the
write data +49.1 ps and of the address +54.1 ps at FF, so 80 ps is kept,
and the address is timed again in the grade's layout.

Each endpoint is classed by its worst path alone, so the FIFO entries'
crossing into ``ck_core`` appears in no class of its own. Its paths end at
registers whose worst path is a ``ck_core`` path, and the crossing is
timed again in the grade's layout (section 13.11).

13.10 Sources of the figures
----------------------------

The sources of the figures in this section are listed in the table below.

==============================================  =============================================
Figure                                          Source
==============================================  =============================================
every slack, endpoint count and path delay      flat re-time of release 1.4 at 0.800 ns,
in sections 13.6 to 13.9                        four sessions (func and shift, SS and FF),
                                                classed by ``make timing-plan-10g``
hold +21.9 ps at SS                             the same four sessions, flat timing report
poison leg (+80.5 ps) and ``err_popped`` leg    the same re-time, paths through the read mux
(+132.7 ps)                                     into the ingress of ``u_pc0`` at SS
SRAM read from the SRAM clock (+304.9 ps),      the same re-time, SRAM groups of the flat
write data and address hold at FF               timing report
scheduled SRAM offset of 80 ps                  release 1.4's skew schedule at SS
``ck_wr`` chain lengths 1,052 and 1,050         release 1.4's scan chains
partition cell area 1,648.7 µm²                 synthesis of the partition at 0.800 ns (r19)
==============================================  =============================================

13.11 Implementation
--------------------

The grade is built by the layout flow of the 9 Gb/s grade with its own
settings and constraints. Its sources differ from release 1.4's in the host
FIFO alone (section 13.9). Synthesis at 0.800 ns met the scheduler's grant
loop and the ingress without a change to their logic, and no restructuring
of either was needed. Two settings follow from the grade's first layout.
The partition's host input budget is 430 ps, the top's 355 ps and the 75 ps
that flat timing read for the top's hold and port buffers and the wire to
the partition's south edge, in place of the 35 ps of the 9 Gb/s grade. The
partition's host input pads go in before setup repair, since setup repair
at 0.800 ns splits the inputs' fanout. The SRAM clock offset keeps its
intent of 80 ps at SS.

The figures of the release run r19 are listed in the table below, with
release 1.4's (run r18) beside them. Setup is at SS and hold at FF unless
stated, and times are in ps.

====================================  ====================  ====================
Figure                                10 Gb/s grade (r19)   Release 1.4 (r18)
====================================  ====================  ====================
period                                0.800 ns              0.889 ns
partition outline                     82.08 x 40.77 um      82.08 x 39.96 um
partition utilization, start / final  53.4 % / 71.7 %       53.8 % / 71.5 %
partition setup / hold                +27.4 / +3.8          +23.9 / +4.1
flat setup, func, SS / FF             +27.7 / +155.0        +7.9 / +191.2
flat hold, func, SS / FF              +18.7 / +6.2          +21.9 / +6.0
flat setup / hold, shift, SS          +367.4 / +18.7        +299.3 / +21.9
``ck_core`` insertion / skew, SS      394.1 / 33.9          369.4 / 26.6
``ck_wr`` insertion / skew, SS        212.9 / 7.1           213.5 / 9.9
SRAM offsets, SS                      82.0 to 85.6          83.1 to 85.8
SRAM offsets, FF                      48.6 to 53.4          49.6 to 51.3
hold buffers, partition / top         5.13 % / 3.59 %       4.94 % / 3.51 %
SLVT, partition / top                 4.16 % / 2.95 %       0.84 % / 2.10 %
IR drop, partition / top              0.37 % / 2.18 %       0.29 % / 1.95 %
power, top                            108.2 mW              98.7 mW
spare gates, partition / top          120 / 160             none
``ck_wr`` chains of a partition       1,079 and 1,079       1,052 and 1,050
throughput                            160 GB/s              144 GB/s
====================================  ====================  ====================

The entries' crossing into ``ck_core``, with the OR of each entry's word
checks in front of the read mux, is bounded at 800 ps and met in every
flat session. The run record r19 gives the whole sign-off and the open
items.

13.12 Hold buffers and power of release 2.1
-------------------------------------------

This section traces where the layout of release 2.1 (run r20, the
databases of commit e8c0023) spends hold buffers and power, before any
change to the flow. Hold buffers are classed by the worst early path
through each of them (``make trace RELEASE=2.1``, reports
``hold_trace_wds_pc.rpt`` and ``hold_trace_wds_top.rpt``). Power is the
sign-off command's own figure for each instance at TT on the sign-off
workload, summed by component. The layouts were rebuilt from the flow with
``make g10 RELEASE=2.1`` and equal r20's final DEFs byte for byte.

The partition's hold buffers are listed in the table below. Every path
through each of them was listed once, and none runs between two
functional registers.

==================================================  =======  ==========
Class                                               Cells    Area, µm²
==================================================  =======  ==========
scan links between registers under different        537      39.2
clock gates of ``ck_wr``
scan links on the ungated ``ck_core`` tree          22       1.6
scan input ports                                    6        0.6
host inputs (``hw_*``), behind the port buffer      522      38.1
SRAM read data (``mr_data``, ``mr_poison``)         377      31.6
other inputs from the top (configuration,           30       2.2
commands, slot schedule)
reset inputs                                        2        0.2
total, 5.13 % of 2,212.5 µm² of cells               1,496    113.4
==================================================  =======  ==========

The scan chains were stitched by location alone. Of the 3,585 links
between registers, 1,936 join registers under different clock gates of
``ck_wr`` (1,920 between two of the eight FIFO entries and 16 between an
entry and the ungated ``ck_wr`` tree), and 537 of them carry a hold
buffer. None of the 199 links under one entry's gate carries one, and 22
of the 1,450 links on an ungated tree do, all on ``ck_core``. The links
between entries split at the root buffer of ``ck_wr``, and below that
split the launch branch is about 82 ps long at FF and the capture branch
about 96 ps, 60 to 70 ps of each below the gates. The early and late
derates cost about 9 ps over the two branches, and about 3 ps comes back
as reconvergence credit, against about 17 ps for a link under one gate.
The skew between the two registers is small (the capture clock's mid
arrival lies within 5.4 ps of the launch clock's), but it sorts the
crossings: those with a hold buffer average +1.7 ps, those without
-0.7 ps. Most of the padding pays for the flow's 6 ps hold margin. Less
each buffer's own delay, 425 of the 537 buffered crossings would still
pass by less than 6 ps and 7 would fail, an estimate that leaves the
buffers' loads out.

The grade's three layouts were rebuilt from their commits and classed the
same way, with the counts in the table below. The host input pads moved
the first step. Placed after setup repair, whose own hold passes stopped
at their buffer limit after 356 buffers, the pads reached only 98 of the
inputs, and 383 once they went in first. The locked spare gates moved the
second step. Left free, the spares let the first legalization of the
clock tree stage shift the placement a little, and the ``ck_wr`` tree
came out one level deeper, with three buffers above each entry's gate
instead of two (gate arrival 47 to 54 ps at FF instead of 33 to 36 ps).
The extra buffer lies on the part of a crossing link that no reconvergence
credit reaches, and it moved the median slack of the 1,936 crossings
before hold repair from 9.4 to 8.0 ps. The crossings bunch between 6 and
12 ps, so about 1,000 of them crossed the point at which the repair
pads. The same 1,936 crossing links stand in all three layouts.

==================================================  ========  ========  ========
Class                                               c6eaf57   pads      15cb46c
                                                              first     (r19)
==================================================  ========  ========  ========
host inputs                                         895       513       522
SRAM read data                                      363       358       375
scan links between different clock gates            1,495     1,483     537
scan links on one tree or under one gate            21        33        22
other classes                                       34        30        40
total                                               2,808     2,417     1,496
==================================================  ========  ========  ========

The inputs follow from the budgets. Each host and SRAM input has a
minimum delay of 0 ps against the mean clock arrival at the partition's
registers, and its capture register's late clock, the 8 ps hold
uncertainty and the flow's 6 ps margin ask for about 30 ps behind the
port buffer at FF. Of the 267 host inputs, 249 took two BUFx2 cells of
11 to 23 ps each on their worst path, 8 took one and 10 none.

The top's hold buffers are listed in the table below.

==================================================  =======  ==========
Class                                               Cells    Area, µm²
==================================================  =======  ==========
host inputs (``hw{p}_*``)                           921      67.6
command and reservation inputs                      56       4.7
scan links on the ungated ``ck_core`` tree          53       4.4
scan input ports                                    10       0.8
partition output to a port                          2        0.2
total, 3.59 % of 2,162.9 µm² of cells               1,042    77.7
==================================================  =======  ==========

The host inputs' hold requirement is given in the table below, from flat
timing of r20 with every copy of the partition (``make trace``, reports
``host_hold_SS.txt`` and ``host_hold_FF.txt``). Each figure is the mean
over the 1,068 host inputs, in ps, but for the two worst slacks. The
last row takes the top's hold buffers' delay off the slack, an estimate
that leaves their loads out.

=============================================  ========  ========
Term                                           SS        FF
=============================================  ========  ========
minimum input delay at the mean arrival        190.7     112.1
capture clock at the entry register            230.4     134.5
required time (uncertainty 8 ps, hold)         243.5     144.8
data arrival                                   353.3     190.4
of which the top's buffers and logic           41.2      18.5
of which the top's hold buffers                25.4      11.5
of which the partition's buffers and logic     30.7      15.6
of which the partition's hold buffers          61.6      29.5
of which the wire                              3.9       3.1
slack, worst                                   79.4      31.1
slack less the top's hold buffers, worst       64.7      25.9
=============================================  ========  ========

The top's hold buffers are not needed at either corner. They come from
the layout flow, which timed both corners in one session with one set of
constraints. The host ports' budgets count from the partition's mean
clock arrival, 194.1 ps at SS and 110.1 ps at FF, and that session took
the FF mean for every early budget. Hold at SS was therefore read 84 ps
short at every host input and padded.

The power of each level at TT on the sign-off workload is listed in the
table below, in mW. The block counts the top's own cells and four copies
of the partition, as the sign-off command does. The clock network is the
command's own clock group, buffers and clock gates, and registers include
the power of their clock pins.

==========================  =========  ========  ========
Component                   Partition  Top       Block
==========================  =========  ========  ========
clock network               1.146      2.202     6.786
registers                   4.501      2.614     20.618
combinational logic         3.045      8.891     21.071
hold buffers                0.588      0.428     2.781
SRAMs                       0          54.838    54.838
leakage                     0.009      2.071     2.105
total                       9.289      71.045    108.200
==========================  =========  ========  ========

The SRAMs take half of the block's power, and almost all of it is the
clock pin's internal energy of their model, 1.345 pJ at each edge of
``ck_core``. No layout change reaches it, since the RTL does not gate the
SRAM clock. Of the combinational logic at the top, 3.5 mW is the
switching of the write data wires from each partition to its SRAMs,
driven by 868 repeaters, and 2.2 mW the TSV output buffers into their
10 fF loads. In the partition, 220 LVT and 61 SLVT scan registers take
twice the internal power of an RVT register, and LVT and SLVT buffers are
about a tenth of the combinational logic.

A partition's timing view carries no power, so the switching of the top's
nets that the partitions' output pins drive is counted at neither level.
The partition's own run loads its outputs with the 4 fF and 10 fF of its
constraints, while in r20 the write data nets ran to 48.8 fF from the
pin to the top's first repeater and the TSV nets to 25.8 fF. Their
switching, with the sign-off run's own activity and parasitics
(``scripts/trace/boundary_power.tcl``), is listed in the table below. The
block therefore drew about 113.1 mW, and the nets broke the load that the
partition was signed off with.

==========================  ======  ==============  ==========
Partition output            Nets    Largest load    Power, mW
==========================  ======  ==============  ==========
``mw_data``                 1,024   48.8 fF         2.598
``tsv_g0``, ``tsv_g1``      1,136   25.8 fF         2.248
other outputs               88      18.9 fF         0.036
total                                               4.881
==========================  ======  ==============  ==========

13.13 Release 2.2 layout
------------------------

Release 2.2 lays both levels of the grade out anew from the same sources,
constraints, periods, modes, uncertainty, derates, port budgets, outline,
utilization and channels as release 2.1. Each class of the trace in
section 13.12 is fixed at its cause, and the changes are listed in the
table below. The levels are ``wds_pc_10g_22`` and ``wds_top_10g_22`` of
the layout flow, built by ``make g10 RELEASE=2.2`` in a folder of their
own.

=====================================  ==================================================
Cause                                  Change
=====================================  ==================================================
scan links between FIFO entries        Once the cells are legal, the partition's chains
under different clock gates            are stitched again along the clock gates. Each
                                       gate's registers follow one another in bands, the
                                       gates follow one another from south to north, and
                                       each chain ends at its west end by the scan ports.
                                       Placement still sees the chains by location, since
                                       chains along the gates pulled each entry's
                                       registers apart in a trial and lengthened the
                                       read mux. The two ``ck_wr`` chains cross a gate 4
                                       times each, in place of 1,936 crossings.
top's host inputs read 84 ps short     The top's layout sessions time each corner in a
at SS                                  constraint mode of its own, and each mode counts
                                       the host ports' budgets from its own corner's
                                       partition mean (200.4 ps at SS, 113.9 ps at FF).
partition inputs padded with BUFx2     Hold repair and the host input pads use the
                                       delay cells HB1xp67 to HB4xp67, which give two to
                                       three times a BUFx2's delay for up to 1.4 times
                                       its area. Setup repair never takes them.
partition hold at FF under the         The partition's repair aims at 8 ps.
block's 6 ps
partition outputs loaded beyond        The top buffers each write data, read control,
their 4 fF                             command ready, status and scan output of a
                                       partition at its pin where the net would carry
                                       more than 4 fF (1,108 outputs), and keeps these
                                       buffers from repair.
=====================================  ==================================================

In flat timing of r21 the host inputs pass hold with no buffer of the
top's, by at least 92.6 ps at SS and 40.1 ps at FF (``make trace
RELEASE=2.2``). The TSV outputs and ``hw_rdy`` keep their nets. A buffer at every TSV pin
in a trial made the top's TSV paths take SLVT cells by the hundred (12.3 %
of the top's cells) for 4 mW more, and ``hw_rdy`` carries 4.1 fF. The TSV
nets load their pins with up to 23.6 fF against the 10 fF of the
partition's constraints, as in release 2.1 (25.8 fF).

The figures of the layout against the three targets are listed in the
table below. Hold buffers count as a share of the block's standard-cell
area, and power is at TT on the sign-off workload. The power target was
set on the command's own figure of release 2.1, which leaves out the
top's nets that the partitions drive, so the table gives both.

=========================================  ==============  ==============  ==========
Target                                     Release 2.1     Release 2.2     Goal
=========================================  ==============  ==============  ==========
block hold buffers                         4.82 %          1.83 %          2.5 %
partition hold at FF (sign-off)            +3.8 ps         +8.0 ps         +6.0 ps
block power, sign-off command              108.2 mW        110.8 mW        102.8 mW
block power, with the partition-driven     113.1 mW        112.7 mW        
nets
=========================================  ==============  ==============  ==========

The power target is not met. Three attempts were made, each on a layout
of both levels and measured by the command. The fixes above took the
partition from 9.289 to 9.167 mW and the top's hold buffers from
0.428 mW to nothing, and the buffers at the partition pins moved the
write data wires' 2.6 mW into the count. Power recovery after the repairs
on global routes, which gives cells with slack smaller sizes and slower
thresholds, raised the partition by 0.006 mW and the top by 1.3 mW. It
sized up almost as many cells as it sized down (174 against 195 in the
partition) and moved the top's cells between thresholds by the thousand. Clock tree leaves of 40
registers in place of 24, with fewer buffers, took the partition by
0.002 mW only, since the leaf nets' switching is the registers' clock pins
and stays. What limits the block is listed in the table below, from
section 13.12 and the release's power split. None of it is reached by the
layout while the RTL stays as it is.

=========================================  ==========  ==================================
Component                                  Power       Why the layout cannot cut it
=========================================  ==========  ==================================
SRAM clock pins                            54.8 mW     1.345 pJ an edge in the SRAM's
                                                       view, every ``ck_core`` edge, and
                                                       the RTL does not gate the SRAM
                                                       clock
register clock pins and outputs            20.8 mW     the RTL gates only the FIFO
                                                       entries
write data and TSV wires, with their       about       wires fixed by the floorplan, and
buffers                                    9 mW        the 10 fF port loads
=========================================  ==========  ==================================

13.14 SRAM clock gating (release 2.3)
-------------------------------------

Every SRAM of release 2.2 takes 1.345 pJ at each edge of its clock pin,
whatever ``ce_in`` is, so the 16 SRAMs drew 53.8 mW of the block's
110.8 mW on the sign-off workload. Release 2.3 gates each SRAM's clock
with its own chip enable, the one change of the grade's sources since
release 2.1.

13.14.1 Enable class on release 2.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The gate's enable is the net that drives ``ce_in``, launched by the
partition's ``mw_en``, ``mw_sid``, ``mr_en`` and ``mr_sid`` registers. Its
budget was measured flat on release 2.2's routed layout (run r21's
netlists and parasitics, functional mode, ``make trace-sram-class
RELEASE=2.2``) before the sources changed. The budget of each SRAM is the
setup slack at ``ce_in`` at SS, less 0.95 times the gate and leaf delay
(the gate's clock is that much earlier and derated early), less the
gate's enable setup over the 55 ps that ``ce_in`` is checked with. The
worst figures are listed in the table below, in ps.

==================================  =========  ==================================
Figure                              Value      Where
==================================  =========  ==================================
``ce_in`` setup slack, SS           123.0      ``u_buf2.u_sram1``, from ``mw_sid``
``ce_in`` hold slack, FF            105.7      ``u_buf3.u_sram3``
``we_in``, ``addr_in`` setup, SS    138.6      ``u_buf0.u_sram3``
leaf delay as built, SS             32 to 62   BUFx4 to BUFx12f, LVT
ICGx1 LVT enable setup, SS          49 to 54
ICGx1 LVT delay into a leaf, SS     19 to 30
enable budget, ICGx1 LVT            67.0       ``u_buf2.u_sram1``
enable budget, ICGx2 LVT            64.9       ``u_buf2.u_sram1``
hold at FF with the gate            206.3      ``u_buf3.u_sram3``
==================================  =========  ==================================

The class has ample slack, so the gate is the smallest, ICGx1, in LVT to
match the tap's buffers (an RVT gate scales about 10 % less from SS to FF
and needs 74.7 ps of enable setup). It stands beside its SRAM's leaf
buffer and drives only that buffer, since into the 25 fF pin an ICGx1
gives about 182 ps and 330 ps of slew at SS. The budget needs no help
from the offset. The SRAM taps are still built to 75 ps at SS, inside the
schedule's 80 ps with its 15 ps tolerance, because release 2.2's worst
offset at FF, 54.2 ps, had 0.8 ps left under 55 ps.

13.14.2 Function, clocks and power
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The gate of each SRAM (``u_buf{p}.u_sram_cg{s}.u_icg``) is enabled by the
net that drives ``ce_in`` and drives the SRAM's leaf buffer, and its test
enable is tied low, because the SRAMs hold no chain and act only at an
edge with ``ce_in`` high. The proof ``tests/formal/sram_gate`` shows that
each gated clock rises exactly at the ``ck_core`` edges at which its
SRAM's ``ce`` is 1. With the SRAM model, which does nothing at an edge
with ``ce_in`` low, the block's ports are those of release 2.2 cycle for
cycle, and the sign-off bench passes at 0.800 ns on both levels.

The gate stands beside the leaf and replaces part of the tap delay (18 to
20 ps at SS, 10 ps at FF), and the leaves are BUFx5 LVT. The registers of
each slot aim at least the offset behind their SRAMs, and the taps are
built to 75 ps at SS. In run r22 the offsets are 75.4 to 80.5 ps at SS and
47.8 to 51.1 ps at FF, and the gates' enables have +106.9 ps of setup at
SS and +218.9 ps of hold at FF in both modes (``make trace-sram-class
RELEASE=2.3``).

The block draws 79.0 mW at TT on the sign-off workload by the command
(79.4 mW with the nets that partitions drive). The SRAM clock pins take
21.57 mW, which equals the 41,760 transitions that a rerun of the workload
counts at the 16 SRAM pins times 1.345 pJ (each SRAM within 5 %). The
command's SRAM figure, 24.7 mW with leakage, is not below the grid's
24 mW, so no SRAM power is added for the IR check. The TSV port buffers
stand at the partition pins, so the TSV nets load the pins with at most
2.8 fF against the 10 fF of the partition's constraints; a trial that
constrained the partition with 30 fF instead raised its IR drop to 0.87 %.
The partition's repairs left 878 SLVT cells with at least 22 ps of setup
slack, behind the host inputs' hold pads and the repair on global routes.
After that repair each goes back to LVT while setup keeps its 10 ps
margin, and 93 stay.

13.15 SRAM write-data gating (release 2.4)
------------------------------------------

The SRAM view also charges 0.013 pJ for each transition of a ``wd_in`` or
``addr_in`` bit. In release 2.3 each partition's ``mw_data`` reaches the
``wd_in`` pins of all four SRAMs of its SID buffer, so every change of the
bus costs four SRAM transitions while one SRAM at most is written, about
26.8 mW on the sign-off workload. Release 2.4 gates each SRAM's ``wd_in``
with that SRAM's own write enable, the one change of the grade's sources
since release 2.3.

13.15.1 Write data class on release 2.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The class was timed flat on release 2.3's routed layout (run r22's
netlists and parasitics, functional mode, ``make trace-sram-data
RELEASE=2.3``) before the sources changed. Each SRAM clock pin arrives
75 to 80 ps ahead of the register mean at SS (47 to 51 ps at FF), so setup
into the SRAM pins loses that time and hold gains it. The worst figures
over the 16 SRAMs are listed in the table below, in ps.

==================================  =========  ==================================
Figure                              Value      Where
==================================  =========  ==================================
``wd_in`` setup slack, SS           278.2      ``u_buf3.u_sram0``, bit 180
``wd_in`` hold slack, FF            53.0       ``u_buf3.u_sram3``, bit 43
``we_in`` setup slack, SS           224.8      ``u_buf3.u_sram2``
``we_in`` hold slack, FF            85.3       ``u_buf0.u_sram1``
``wd_in`` load of a data net        12 to 51   fF, mostly four SRAM pins
==================================  =========  ==================================

The budget of each SRAM takes the gate's delay into the 5.5 fF of one
``wd_in`` pin and its wire. On the data path it is the ``wd_in`` setup
slack less the gate's delay at SS, plus about 22 ps that the data net's
driver gains from the lighter load. On the enable path it is the
``we_in`` setup slack less an enable tree (a BUFx6f driving eight BUFx4,
each to 32 gates, with 50 µm of wire at the root and 15 µm at each leaf)
and the gate's delay. Hold is the slack plus the gate's least delay at FF.
Cell delays take the constraints' derates. The worst budgets are listed in
the table below, in ps.

====================  ==========  ============  ==========  ===========  ===============
Gate                  Data setup  Enable setup  Data hold   Enable hold  Leakage at TT,
                                                                         4,096 gates
====================  ==========  ============  ==========  ===========  ===============
AND2x2 LVT            235.0       64.6          68.6        152.0        6.0 µW
AND2x4 LVT            241.0       50.4          65.3        159.3        11.9 µW
AND2x2 RVT            215.8       51.6          73.7        156.6        0.6 µW
AND2x4 RVT            224.1       37.5          69.5        163.8        1.2 µW
====================  ==========  ============  ==========  ===========  ===============

The gate is ``AND2x2_ASAP7_75t_R``, with the data on A and the enable on
B, placed at the SRAM's data pins. Every candidate meets its budgets, and
this one leaks a tenth of the LVT gates. Its tightest budget is the enable
setup of ``u_buf3.u_sram2``, where the x4 size would lose 14 ps to its
heavier load on the tree. The tree is left to the layout's repair. The
address pins stay ungated, since their transitions on the workload come to
0.1 mW at zero delay, against 26.7 mW of the data pins (``make
trace-sram-bus RELEASE=2.3``).

13.15.2 Function and layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each SRAM's ``wd_in`` is ``mw_data`` ANDed with the SRAM's ``write[s]``,
the net that drives its ``we_in``. The proof ``tests/formal/wdata_gate``
shows that at every ``ck_core`` edge each SRAM's ``wd_in`` equals
``mw_data`` where its ``we_in`` is high and is 0 where its ``write[s]`` is
low. The SRAM model ignores ``wd_in`` at an edge with ``we_in`` low, so the
block's ports are those of release 2.3 cycle for cycle, and the bench
passes at 0.800 ns on both levels. An SRAM's data pins are 0 while it is
idle, in reset and in shift. The gates are combinational and on no chain.

Synthesis gives one ``AND2x2_ASAP7_75t_R`` for each of the 4,096 data
pins, and the placer puts each 2 to 10 µm from its SRAM's pin edge
(4 µm at the median). The enable of each SRAM reaches its 256 gates through
a tree that the layout's repair builds, about 10 buffers an SRAM. The top
has 20,219 cells of its own against release 2.3's 16,553, within its
ceiling of 26,000, and 21 spare groups, 210 gates or 1.04 % of its cells.
The repair after the tree left the TSV port buffers at the partition pins
in SLVT in release 2.3 (1,074 of 1,334 SLVT cells, each with 80 ps of
setup slack or more). The top now sends every SLVT cell back to LVT after
the repair on global routes while setup keeps its 10 ps margin, and 1
remains.

The write-data class of the finished layout is listed in the table below,
in ps, worst over the 4,096 gates (``make trace-sram-data RELEASE=2.4``).
Shift mode has the same hold and at least 9,293 ps of setup.

==========================================  =========
Figure                                      Value
==========================================  =========
setup at ``wd_in`` through the data, SS     182.5
setup at ``wd_in`` through the enable, SS   93.6
hold at ``wd_in`` through the data, FF      67.9
hold at ``wd_in`` through the enable, FF    93.9
gate delay, FF least to SS most             22 to 92
==========================================  =========

At TT the enable's fall reaches every gate after the data's rise, at the
worst bit of each SRAM by 162 to 232 ps (latest fall against earliest
rise), since it passes the decode and a tree of 256 loads while the data
pass one buffer. Bringing the enable ahead would need it that much
earlier, and would only turn each such pulse into one on the SRAM written
next, where the data's fall then comes after the enable's rise. The layout
leaves the order as built, and the power count carries it.

13.15.3 Power
^^^^^^^^^^^^^

A zero-delay workload sees an SRAM's ``wd_in`` rise at its write and fall
after it. With the layout's delays a gate also pulses where the enable of
the SRAM just written falls after a data bit rises, where an enable rises
before a data bit falls, and where the decode passes a third SRAM's code
while the bits of ``mw_sid`` change at different times. The bus-input
energy is therefore counted twice at TT, on the run's own workload, which
the reruns reproduce exactly (every SRAM's counts equal the run's
activity).

- The bound (``make trace-sram-bus``) takes the routed arrivals of the
  data, the enables and the decode inputs, one side of the timing views at
  a time, and counts a pulse wherever one can arise that is at least as
  wide as the least delay of the cell that would pass it. It takes the
  larger side for each gate and cycle, and every order of the address
  mux's inputs.
- The replay (``make trace-sram-timed``) runs the recorded partition
  outputs through the routed top with its SDF in the simulator and counts
  every transition at the SRAM pins.

Each SRAM takes the larger of the two. The figures of run r23 are listed
in the table below.

==========================================  ==============  ==============
Figure                                      Bound           Replay
==========================================  ==============  ==============
``wd_in`` transitions, zero-delay           2,666,844       2,666,844
pulses where the enable falls late          656,181         646,994 in all
pulses where the enable rises early         0
decode pulses                               40,160
``addr_in`` transitions, zero-delay         20,533          20,533
``addr_in`` extra, bound or counted         165,098         42,144
bus-input energy                            21.196 mW       20.087 mW
==========================================  ==============  ==============

The bound is the larger at every SRAM, so the block counts 21.196 mW of
bus inputs, 13.418 mW of it at zero delay. Counted without the cells'
rejection of narrow pulses the bound would give 27.555 mW. The block draws
78.493 mW by the sign-off command, 78.911 mW with the 0.418 mW of the nets
that partitions drive, and 100.107 mW on the full basis, against the
target of 102.8 mW (``make trace-power-full``, release 2.3 106.978 mW).
The SRAM clock pins take 21.573 mW, equal to the 41,760 edges that the
rerun counts times 1.345 pJ. The command's SRAM figure, 24.7 mW with
leakage, is not below the grid's 24 mW, so no SRAM power is added for the
IR check.
