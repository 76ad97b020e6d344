..
   ==========================================================================
   interface.rst : ports, registers and behaviour at the block boundary
   ==========================================================================

==================================
Lazulite-WDS interface description
==================================

Lazulite-WDS accepts 256-bit write bursts for four HBM4 pseudo-channels
(PC 0 to 3) from the host PHY and sends each burst as two 128-bit beats on
one of two TSV write groups of its pseudo-channel. This document gives
everything that is visible at the ports and in the software registers of
the top level ``wds_top``, and of the partition ``wds_pc`` where it differs.
Timing figures are in ``ck_core`` cycles unless stated.

1. Conventions
==============

All ports are sampled and driven on the rising edge of their clock. Edge
*n* is the *n*-th rising edge of ``ck_core``. An input is *presented at
edge n* when it is sampled by edge *n*. An output *launched at edge n*
changes just after edge *n* and holds until the next edge. Every output
other than ``hw{p}_rdy`` is a register output.

A burst is the 256-bit data word ``D[255:0]`` with its parity byte and its
stack ID (SID, 0 to 3). SIDs 0 and 1 form group 0, SIDs 2 and 3 group 1.
Within a group, the *pair SID* is ``sid[0]``.

2. Ports
========

2.1 Top level
-------------

The ports of ``wds_top`` are listed in the table below, with ``p`` = 0 to 3
and ``g`` = 0 to 1.

=========================  ====  =======  ============  ===========================================
Port                       Dir   Width    Clock         Function
=========================  ====  =======  ============  ===========================================
``ck_core``                in    1        (clock)       core clock, 1.125 GHz
``rst_core_n``             in    1        async         core reset, active low
``ck_wr{p}``               in    1        (clock)       host write clock of PC p, 1.125 GHz
``rst_wr{p}_n``            in    1        async         host-side reset of PC p, active low
``hw{p}_vld``              in    1        ck_wr{p}      burst valid
``hw{p}_rdy``              out   1        ck_wr{p}      burst accepted when ``vld`` and ``rdy``
``hw{p}_sid``              in    2        ck_wr{p}      target SID
``hw{p}_data``             in    256      ck_wr{p}      burst data
``hw{p}_par``              in    8        ck_wr{p}      even parity, bit k over ``data[32k+31:32k]``
``tsv{p}_g{g}``            out   142      ck_core       TSV write group g of PC p, physical TSVs
``cmd{p}_vld``             in    1        ck_core       command valid
``cmd{p}_op``              in    1        ck_core       0 hold, 1 release
``cmd{p}_sid``             in    2        ck_core       SID of the command
``rsv{p}``                 in    2        ck_core       bit g reserves a burst slot of group g
``cmd_rdy``                out   1        ck_core       commands and reservations are accepted
``ck_ring``                in    1        (clock)       register ring clock, 200 MHz
``rst_ring_n``             in    1        async         ring reset, active low
``ring_i``                 in    8        ck_ring       ring byte in
``ring_o``                 out   8        ck_ring       ring byte out
``scan_en``                in    1        (test)        scan shift enable
``scan_in``                in    23       (test)        chain inputs, ``[5p+4:5p]`` PC p, ``[22:20]`` top
``scan_out``               out   23       (test)        chain outputs, same order
=========================  ====  =======  ============  ===========================================

2.2 Partition
-------------

The partition ``wds_pc`` is instantiated four times as ``u_pc0`` to
``u_pc3``. Its ports are listed below. Ports marked *top* connect only to
the top level's own logic.

=======================  ====  =====  =========  ====================================================
Port                     Dir   Width  Clock      Function
=======================  ====  =====  =========  ====================================================
``ck_core``              in    1      (clock)    core clock
``rst_core_n``           in    1      ck_core    core reset, registered at the top
``ck_wr``                in    1      (clock)    host write clock
``rst_wr_n``             in    1      async      host-side reset
``hw_vld``               in    1      ck_wr      host port, as ``hw{p}_vld`` at the top
``hw_rdy``               out   1      ck_wr      host port, as ``hw{p}_rdy`` at the top
``hw_sid``               in    2      ck_wr      host port, as ``hw{p}_sid`` at the top
``hw_data``              in    256    ck_wr      host port, as ``hw{p}_data`` at the top
``hw_par``               in    8      ck_wr      host port, as ``hw{p}_par`` at the top
``tsv_g0``, ``tsv_g1``   out   142    ck_core    TSV write groups
``mw_en``                out   1      ck_core    top: write issue to the SID buffer
``mw_sid``               out   2      ck_core    top: SID of the write
``mw_data``              out   256    ck_core    top: burst data
``mw_poison``            out   1      ck_core    top: poison bit of the burst
``mr_en``                out   1      ck_core    top: read issue (registered grant)
``mr_sid``               out   2      ck_core    top: SID of the read
``mr_data``              in    256    ck_core    top: burst read from the bank mux
``mr_poison``            in    1      ck_core    top: its poison bit
``slot_phase``           in    1      ck_core    top: burst-slot phase
``slot_mask``            in    4      ck_core    top: die-schedule SID mask
``slot_ok``              in    1      ck_core    top: the schedule in force comes from a loaded image
``cmd_vld``              in    1      ck_core    top: command valid, registered at the west edge
``cmd_op``               in    1      ck_core    top: command operation, registered at the west edge
``cmd_sid``              in    2      ck_core    top: command SID, registered at the west edge
``rsv``                  in    2      ck_core    top: reservations, registered at the west edge
``cmd_rdy``              out   1      ck_core    top: command path out of reset
``cfg_load``             in    1      ck_core    top: one-cycle pulse, a new image is on ``cfg_*``
``cfg_poison_en``        in    1      ck_core    top: poison enable
``cfg_g0_f1``            in    8      ck_core    top: repair position F1 of group 0
``cfg_g0_f2``            in    8      ck_core    top: repair position F2 of group 0
``cfg_g1_f1``            in    8      ck_core    top: repair position F1 of group 1
``cfg_g1_f2``            in    8      ck_core    top: repair position F2 of group 1
``sts_par_err``          out   8      ck_core    top: parity error count
``scan_en``              in    1      (test)     scan shift enable
``scan_in``              in    5      (test)     chain inputs
``scan_out``             out   5      (test)     chain outputs
=======================  ====  =====  =========  ====================================================

3. Host write port
==================

A burst is accepted at a ``ck_wr{p}`` edge where ``hw{p}_vld`` and
``hw{p}_rdy`` are both 1. ``hw{p}_rdy`` does not depend on ``hw{p}_vld``.
The host may hold ``vld`` with changing data while ``rdy`` is 0. Accepted
bursts of one SID leave on the TSVs in the order of acceptance. Bursts of
different SIDs have no order between them.

The FIFO has ``FIFO_DEPTH`` entries (8). With the FIFO drained at full rate,
``hw{p}_rdy`` stays 1 whatever the phase between ``ck_wr{p}`` and
``ck_core``, so one burst per ``ck_wr{p}`` cycle is sustained.

Each 32-bit word with its parity bit must have even weight. A burst with a
parity error in any word is accepted like any other. It is counted in
``PAR_ERR`` and, while ``POISON_EN`` is 1, it leaves *poisoned* (section 5.3).

4. Scheduling
=============

4.1 Burst slots
---------------

Each group carries one beat per cycle. Beats are paired into *burst slots*:
a burst always occupies the two consecutive beats of one burst slot, beat 0
then beat 1. The *slot phase* is a bit that toggles at every ``ck_core``
edge from the release of the core reset. It does not depend on the die
schedule. Group 0's burst slots begin at edges where the phase of the beat
is 0 and group 1's where it is 1, so the two groups alternate and together
carry one burst per cycle.

The phase of a beat is fixed as follows. Let *R* be the first ``ck_core``
edge at which ``rst_core_n`` is sampled high at the top level (the reset
synchronizer's first stage). A beat launched at edge *n* has phase
``(n - R) mod 2``. Beats of group 0 launched at an edge of phase 0 are
always beat 0 of a burst, and at phase 1 beat 1; group 1 the opposite.

4.2 Grant rule
--------------

For each burst slot of group g, the scheduler of PC p launches a burst from
one SID s of the group when all of these hold for that burst slot:

- the SID buffer of s holds a burst (written before, see 4.4);
- s is not held by a command (section 6);
- the die-schedule mask in force for the burst slot allows s (section 7.2);
- the burst slot is not reserved (section 6);
- the core holds a loaded configuration image and its schedule is in force
  (section 8.4).

When both SIDs of the group qualify, the one that is not the SID of the
burst at the head of the host FIFO is taken; when neither or both are that
SID, the two alternate (round-robin, the SID not taken at the previous
launch of the group goes first). After a core reset, pair SID 0 goes
first. Otherwise the burst slot stays idle. The
preference can pass over a qualifying SID while the other SID of its group
keeps qualifying, but a SID that qualifies is launched within 2 x 64 + 1
burst slots of its group (258 cycles).

4.3 Latency
-----------

A burst that is granted by the scheduler launches its beat 0 four cycles
after the grant register (``LATENCY`` = 4), and beat 1 on the next edge. The
grant-to-first-beat figure of the core dies (at most 7) is met with 3
cycles to spare.

4.4 Write into the SID buffers
------------------------------

The head of the FIFO is written into its SID buffer (the *pop*) when the
buffer holds fewer than 64 bursts (counting bursts written but not yet
granted) and the scheduler does not grant that SID in the same cycle. When
the scheduler's only candidate is the head's SID, the grant goes first and
the pop waits. A burst popped in one cycle can be granted from the next.
With writes alternating SID halves, each PC sustains one burst per cycle;
with all writes to one half, half that rate.

Release 2.3 of the 10 Gb/s grade gates each SRAM's clock with that SRAM's
chip enable. No port, latency or cycle of this interface changes, since
each SRAM still acts at exactly the edges at which its chip enable is 1.
Release 2.4 also gates each SRAM's write data with that SRAM's write
enable, so an SRAM's data pins are 0 outside the cycles that write it. No
port, latency or cycle changes either, since an SRAM takes its data only at
an edge with its write enable high, where the gated data equal the burst.

5. TSV write groups
===================

5.1 Logical lanes
-----------------

Each beat carries 140 logical lanes, listed below. Beat 0 carries
``D[127:0]``, beat 1 ``D[255:128]``.

=========  ======  ===================================================
Lanes      Name    Content
=========  ======  ===================================================
0 to 127   data    the beat's 128 data bits, lane i = bit i of the beat
128-136    check   SEC-DED check bits ``c[8:0]`` of the beat, lane 128 + j = ``c[j]``
137        vld     1 on both beats of a burst
138        sid     pair SID of the burst (``sid[0]``)
139        first   1 on beat 0, 0 on beat 1
=========  ======  ===================================================

An idle or reserved beat drives all 142 TSVs of the group to 0.

5.2 SEC-DED code
----------------

Each beat is coded with a (137,128) Hsiao code. Data bit ``i`` of the beat
has a 9-bit column ``h[i]``. The columns are the 9-bit values of weight 3
in increasing numerical order (84 values), followed by the values of
weight 5 in increasing numerical order, of which the first 44 are used.
Check bit ``c[j]`` is the XOR of all data bits ``i`` with bit ``j`` of
``h[i]`` set. Check bit ``j`` itself has column ``1 << j``.

5.3 Poison
----------

A poisoned burst has check bits ``c[1:0]`` inverted on both beats. The
receiver's syndrome is then 0b000000011, of even weight, which decodes as
uncorrectable. A burst is poisoned when a parity error was found at its
write and the poison enable in force in the core was 1 at that time. The
core's poison enable is ``POISON_EN`` of the last image that it has taken
(section 8.4), and 1 from a core reset until it takes its first image. The
poison bit is stored with the burst in its SID buffer and leaves with that
burst only.

5.4 Spare-TSV repair
--------------------

Each group has 142 physical TSVs for 140 lanes. The repair positions
``F1`` and ``F2`` of the group (section 8) name failed TSVs. Let ``a`` =
``min(F1, F2)`` and ``b`` = ``max(F1, F2)``. A value of 142 or more is
unused. When ``a`` = ``b`` there is one failure at ``a``. Lane ``L`` goes
to physical TSV

- ``q = L + (L >= a)`` when ``a`` is used, else ``q = L``;
- ``t = q + (q >= b)`` when ``b`` is used and differs from ``a``, else ``t = q``.

TSVs that carry no lane drive 0. A new repair map takes effect only at a
burst slot in which the group carries no beat of the previous map.

6. Commands and reservations
============================

``cmd{p}_*`` and ``rsv{p}`` are accepted only at edges where ``cmd_rdy`` is
1; at other edges they are ignored. ``cmd_rdy`` is 0 from the assertion of
``rst_core_n`` until the command path of every partition has left reset,
and 1 otherwise. After a core reset, ``cmd_rdy`` is first launched at 1 at
edge *R* + 6 (*R* as in section 4.1).

A reservation ``rsv{p}[g]`` presented at edge *n* reserves the burst slot of
group g of PC p that contains the beat launched at edge *n* + 11. No burst
is launched in a reserved burst slot. Reserving one beat of a burst slot
reserves the whole burst slot.

A hold (``cmd{p}_vld`` = 1, ``cmd{p}_op`` = 0) for SID s presented at edge
*n* stops bursts of s in every burst slot that contains the beat launched
at edge *n* + 11 or a later one. A release (``op`` = 1) presented at edge
*n* allows bursts of s again from the burst slot that contains the beat
launched at *n* + 11. When a hold and a release of one SID reach the same
burst slot, the later one applies. All SIDs are released after a core
reset.

A group whose every burst slot is reserved launches nothing. Once a
buffer of one of its SIDs is full, the FIFO head can block, and then the
whole PC stops accepting bursts. A held SID whose buffer is full stops the
PC in the same way once a burst for it reaches the FIFO head. This is
intended behaviour.

7. Die schedule
===============

7.1 Table
---------

The die schedule is a table of 16 entries of a 4-bit SID mask and a
length of 1 to 16 entries. Bit s of an entry allows SID s.

7.2 Stepping
------------

Each entry is in force for two consecutive cycles, one burst slot of each
group, starting with a phase-0 beat. The entries are used in order
0, 1, ..., length-1, then 0 again. A burst is launched only if the entry in
force at its beat 0 allows its SID. The first entry after a core reset
applies to the burst slots beginning at edge *R* + 2 (phase 0).

7.3 New schedule
----------------

A new table or length takes effect at the next wrap from entry length-1
to entry 0 of the schedule in force. From a core reset until the first
image takes effect, the schedule in force has 16 entries, each allowing
every SID, so the first image's table is adopted at an edge *R* + 2 + 32\ *k*.
Until the first loaded image is in force after a core reset, no burst is
launched.

8. Register ring
================

8.1 Frames
----------

The ring is a byte-wide daisy chain on ``ck_ring`` through five nodes:
node 0 (the block) and nodes 1 to 4 (PC 0 to 3). ``ring_i`` is registered
at the west edge, passes each node through one register, and leaves on
``ring_o`` through an output register, 7 ``ck_ring`` cycles after it
entered. The byte 0x00 is idle. A frame is three consecutive bytes:

====  =================================================================
Byte  Content
====  =================================================================
0     bit 7 start (1), bit 6 write, bits 5:3 node (0 to 4),
      bit 2 done, bits 1:0 zero
1     register address
2     write data, or 0 for a read
====  =================================================================

The node named in byte 0 carries out the frame, sets the done bit and, for a
read, replaces byte 2 with the register's value. Other nodes pass the frame
unchanged. A frame for a node that does not exist, or with the done bit
already set, leaves unchanged. A write to a read-only or absent address
sets done and changes nothing; a read of an absent address returns 0.
Frames may follow each other with no idle byte between them; a byte that
arrives outside a frame with bit 7 at 0 is idle.

8.2 Block registers (node 0)
----------------------------

The registers of node 0 are listed below.

=========  ==========  ==========  ======================================================
Address    Name        Reset       Function
=========  ==========  ==========  ======================================================
0x00       SCHED_LEN   0x0F        bits 3:0 = schedule length - 1
0x01       POISON_EN   0x01        bit 0: poison bursts with a parity error
0x02       COMMIT      (W)         any write sends the configuration image to the core
0x03       STATUS      (RO)        bit 0 STALE, bit 1 BUSY, bit 2 LOADED
0x10-0x1F  SCHED_MASK  0x0F        bits 3:0 = SID mask of entry (address - 0x10)
=========  ==========  ==========  ======================================================

Bits not listed read 0, and so does ``COMMIT``.

``STALE`` is 1 when the ring registers may differ from the core's image: it
is set by a ring reset and by every write to a configuration register, and
cleared when an image sent after the last such event has been taken by the
core. ``BUSY`` is 1 while an image transfer is under way or a ``COMMIT``
waits for one. ``LOADED`` is 1 when the core holds an image taken since its
last reset. ``LOADED``, like ``PAR_ERR``, may lag the core by up to 64
``ck_ring`` cycles.

8.3 Partition registers (nodes 1 to 4)
--------------------------------------

The registers of node 1+p (PC p) are listed below.

=========  =========  ==========  ======================================================
Address    Name       Reset       Function
=========  =========  ==========  ======================================================
0x00       G0_F1      0xFF        repair position F1 of group 0
0x01       G0_F2      0xFF        repair position F2 of group 0
0x02       G1_F1      0xFF        repair position F1 of group 1
0x03       G1_F2      0xFF        repair position F2 of group 1
0x08       PAR_ERR    (RO)        bursts with a parity error since core reset, saturating at 255
=========  =========  ==========  ======================================================

``PAR_ERR`` is sampled from the core continuously and may lag the core's
count by up to 64 ``ck_ring`` cycles.

8.4 Configuration image
-----------------------

The configuration registers (schedule, poison enable, repair maps) reach
the core only as a whole image. An image is sent on a write to ``COMMIT``
and when the core asks for one after its reset. The core takes the image
as a whole, then applies the schedule at its next wrap (7.3), the repair
map of each group at its next idle burst slot (5.4), and the poison enable
at once. An image holds every write whose frame precedes the ``COMMIT``
frame on the ring. A later write may miss it, and ``STALE`` then stays 1
until another image is taken (8.2). A ``COMMIT`` written while a transfer is
under way sends another image once it has ended, and ``BUSY`` stays 1 until
then.

The time that the crossing takes follows from its handshake, with each
synchronizer taking 2 edges of its clock, or 3 where it resolves late, at
the nominal frequencies of 200 MHz and 1.125 GHz. Let *C* be the
``ck_ring`` edge at which node 0 takes the ``COMMIT`` frame's data byte,
one edge after the ``ring_i`` register took it. With the core out of reset
(``cmd_rdy`` at 1), it takes the image (its loaded flag set and
``cfg_load`` sent to the partitions, with ``LOADED`` following as in 8.2)
and ``BUSY`` falls within the times in the table below.

==================================  ==============================  ==============================
Case                                Image taken after *C*           ``BUSY`` falls at
==================================  ==============================  ==============================
no transfer under way               3 ``ck_ring`` + 3 ``ck_core``   ``ck_ring`` edge *C* + 9
                                    cycles, 17.7 ns (late: 3 + 4,   (late: *C* + 11)
                                    18.6 ns)
a transfer under way                11 ``ck_ring`` + 3 ``ck_core``  ``ck_ring`` edge *C* + 17
                                    cycles, 57.7 ns (late: 13 + 4,  (late: *C* + 21)
                                    68.6 ns)
==================================  ==============================  ==============================

A core reset clears the core's loaded flag at its first ``ck_core`` edge,
and the ring side then starts a transfer by itself. The core takes that
image at edge *R* + 7, once ``cmd_rdy`` has risen (section 6), or later if
the request has not crossed by then, and at the latest 5 ``ck_ring`` + 4
``ck_core`` cycles after the reset's assertion when no transfer was under
way (late: 6 + 5), or 6 + 4 when one was (late: 7 + 5). After a core reset
of the shortest length, 8 cycles, that is within 21.5 ns, 4.3 ``ck_ring``
cycles, of its release with no transfer under way (late: 27.4 ns) and
within 26.5 ns, 5.3 cycles, with one (late: 32.4 ns). After a reset of 45
cycles or more the request has crossed before the release, and the image
is taken at edge *R* + 7, within 8 ``ck_core`` cycles of the release (9
when the reset synchronizer samples the release one edge late).

9. Resets
=========

9.1 Power-up
------------

All four kinds of reset are asserted together at power-up, each for at
least 8 cycles of its own clock with the clock running. A reset asserted
alone later must also last at least 8 cycles of its own clock. Each
``ck_wr{p}`` runs between a third of and three times the frequency of
``ck_core``, the range over which the host FIFO's clear from an unknown
power-up state is simulated and model-checked. The FIFO relies on that
range after every clear (9.3). At power-up the FIFO's clear acknowledge
waits for the core reset to be released, so ``hw{p}_rdy`` rises after the
later of ``rst_core_n`` and ``rst_wr{p}_n`` is released. The one exception
is a FIFO whose request and request synchronizer start at 1 beside a stale
acknowledge, where the core has seen the request and cleared its read
pointer. The clear then ends during the core reset, and ``hw{p}_rdy`` can
rise at any time after the host reset's release. The FIFO then accepts
bursts until it is full, as during a core reset alone (9.2). ``hw{p}_rdy`` is 0
through the host reset and is never unknown after it. A simulation of the
design review found it within 15 cycles of the slower clock after the later
release with every crossing at 2 edges, 18 at 3 edges and 21 at 2 to 4
edges (Lazulite-WDS design review, rows E10, E15 and E16).

The clear of release 1.3 is proved from every power-up value of the
FIFO's handshake flops (``wr_req``, ``cleared``, ``wr_run``, ``ack`` and
every stage of the request, acknowledge and run flag synchronizers), every
step of each pointer, every value of the pointer copies and of the core
reset's path through the top's register and the partition's
synchronizer, for every order and timing of the core and host reset
releases. With every crossing taking 2 to 4 edges and the clocks at a
ratio of 1/3, 1 or 3, it proves that no burst accepted after the release is
lost, repeated or invented, and that the head is never valid over an
unwritten entry, with the core popping from ``ck_core`` edge 15, the
earliest after the top's core reset of 8 cycles. The Lazulite-WDS design
specification, section 12, gives the model and its limits.

Outputs driven by registers reach their reset values at the first edge
of their clock after the reset asserts, except ``tsv{p}_g{g}``, which reach
0 at the second ``ck_core`` edge, because the partitions take the core
reset one edge after the top. No flop of the design other than the reset
synchronizers has an asynchronous reset.

9.2 Core reset alone
--------------------

While ``rst_core_n`` is low, all ``ck_core`` state outside the host FIFOs
clears: SID buffer pointers and contents count as empty, the scheduler,
holds and reservations clear, the core's configuration image is dropped,
the TSV groups drive 0 from the second ``ck_core`` edge after its
assertion and ``cmd_rdy`` is 0. The host FIFOs keep their
contents and go on accepting bursts until full, except one whose clear is
under way. If the core reset asserts before that clear's acknowledge has
risen, the FIFO stays closed until the core reset ends (9.3). If it asserts
later, the clear ends and the FIFO reopens during the core reset. A burst that the core took
from a FIFO before it saw the reset (up to two per PC, in the write-issue
register and in flight to the SRAM) is discarded with the SID buffers.
After release the core asks the ring for an image. No burst is launched until that image is loaded and its schedule is
in force (7.3). Bursts waiting in the FIFOs are written to the SID buffers
from release on. ``cmd_rdy`` rises once the command paths are out of
reset.

9.3 Host reset alone
--------------------

When ``rst_wr{p}_n`` falls, ``hw{p}_rdy`` falls at once and stays 0. The
FIFO of PC p stops, and is emptied once the core has seen the reset, within
one ``ck_wr{p}`` cycle and 3 ``ck_core`` cycles. Bursts that the core wrote
into the SID buffers before that are kept and launched. ``hw{p}_rdy`` rises
only after ``rst_wr{p}_n`` is high again and both sides of the FIFO have
cleared, within 12 cycles of the slower clock after a reset of at least 8
``ck_wr{p}`` cycles, when no core reset overlaps the clear and every
crossing takes 2 or 3 edges (14 cycles with crossings of up to 4 edges). A core
reset that asserts before the acknowledge has risen holds it until the core
reset is released, and the FIFO stays closed until the clear then ends. One
that asserts later does not delay the clear. A reset that asserts while
the last clear's acknowledge is still up waits for it. The acknowledge is
up only until ``hw{p}_rdy`` first rises after the clear, so a host reset
that asserts after that rise restarts within 12 cycles (14 with
crossings of 4 edges). If the reset ends
before that acknowledge has fallen, the FIFO makes one more request after
it. Either way ``hw{p}_rdy`` rises within 15 cycles of the slower clock
after the release with crossings of 2 or 3 edges, and within 20.1 with
crossings of 4 edges. The first burst written after the FIFO reopens
reaches the core up to two ``ck_core`` cycles later than a later burst when
the copy of the FIFO's run flag resolves late. Other PCs, the SID buffers and the ring
are not affected.

The clear times at ``ck_wr{p}`` to ``ck_core`` frequency ratios of 1/3, 1
and 3 are listed in the table below, for a reset of 8 ``ck_wr{p}`` cycles
at any phase between the clocks. Each range is rounded outward to 0.1. The
last column gives the greatest time after release when every synchronizer
bit of the FIFO resolves one edge late.

=====  ============  ==============  ==============  ==============  ==============
Ratio  ``ck_wr{p}``  Emptied after   ``hw{p}_rdy``   ``hw{p}_rdy``   Late crossings
       period        assertion (ns)  after release   after release   (slower clock
                                     (ns)            (slower clock   cycles)
                                                     cycles)
=====  ============  ==============  ==============  ==============  ==============
1/3    2.667 ns      1.0 to 4.3      13.5 to 15.9    5.0 to 6.0      9.0
1      0.889 ns      0.9 to 2.6      6.2 to 7.1      7.0 to 8.0      11.0
3      0.296 ns      0.9 to 2.1      3.8 to 4.8      4.3 to 5.4      7.7
=====  ============  ==============  ==============  ==============  ==============

A longer reset changes these figures only at a ratio of 3, where a reset of
8 ``ck_wr{p}`` cycles ends before the core has answered. After a reset of
40 ``ck_core`` cycles, ``hw{p}_rdy`` rises 3.2 to 4.2 ns after release.

9.4 Ring reset alone
--------------------

Ring registers return to their reset values and ``ring_o`` drives 0 during
the reset. ``ring_i`` must carry idle bytes at the first two ``ck_ring``
edges after ``rst_ring_n`` is released. Frames may start from the third. The core keeps its image and carries on. ``STALE`` reads 1 until
the next image is taken by the core.
