..
   ==========================================================================
   design_review.rst : review findings, fixes and their coverage
   ==========================================================================

============================
Lazulite-WDS design review
============================

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it. The micro-architecture then
changed it in places and was reviewed in the same way. Rows R1 to R14 come
from the first review and S1 to S5 from the second. Row H1 covers the change
that removes the core reset from the host FIFO. Rows C1, C2 and T1 come
from a reading of the landed documents, constraints, flow scripts, run
records and layout pictures, with no flow run. Rows E1 to E4 come from a
review of the release 1.1 clear change against the requirements, the
specification's clear section and the change's own description, by working
these cases through them: a host reset in mid-traffic with bursts waiting, a
second host reset before and after ``wr_req`` falls, a core reset during the
clear, the first write after it, ``ck_wr`` three times faster and three
times slower than ``ck_core``, one pointer bit resolving late, power-up from
an unknown state, a host reset shorter than allowed and the entries' clock
gates under ``scan_en``. Rows E5 to E7 come from the power-up case of the
host FIFO unit bench, written after that review, and rows E8 and E9 from
the patched clear model's power-up starts. Rows E10 and E11 come from a
review of the release 1.2 change against the requirements, the
specification's reset and clear sections and the change's description, by
working power-up from the E5 and E8 starts, a host reset in mid-traffic, a
second host reset while the acknowledge is up, a core reset at each step of
a host clear, power-up with the core reset ending before and after the host
reset, the first write after each reset and ratios of 1/3, 1 and 3 through
it, with short simulations of its own. That review also found the fault of
row E9 at a ratio of 1/3, and found no other loss, repeat or invented
burst. Rows E12 to E16 come from the unit bench and the clear model of
release 1.3 and from two reviews of the release 1.3 change, one of its
first version and one of the released patch, which worked power-up from
the E1, E5, E8 and E9 starts and from random and unknown starts with late
crossings at ratios of 1/3, 1 and 3, both orders of the core and host
reset releases, host and core resets in mid-traffic, a core reset around a
host clear and a second host reset during the last acknowledge, with short
simulations of their own. Rows E17 to E22 come from a review of the
release 1.4 scan ECO against the specification's test section and the
layout, which traced the chains and clocks in the netlists of releases 1.3
and 1.4, ran the scan shift check, timed the new links and the scan enable
with the extracted parasitics at SS and FF in both modes, and compared the
two netlists cell by cell. It found the chain order, clock domains, the
links' timing, the capture and the function with ``scan_en`` low correct.
Rows G1 to G5 come from a review of the 10 Gb/s grade's plan and limits
against the budgets and limits of release 1.4 (run r18). Rows G6 to G14
come from a review of the grade's timing plan, RTL change, constraints,
spare gates and first placed layout of both levels, before the release's
routing, which read the reports, pictures and settings and ran timing
sessions of its own on the databases. It found the plan's arithmetic, the
outline and channels, the clock trees, the SRAM offsets, the SLVT share,
the chains and the port behaviour of the RTL change correct. Rows G15 and
G16 come from the sign-off of release 2.0 and from the mutation check of
its changed testbench. Rows G17 to G21 come from the trace of release
2.1's hold buffers and power (specification, section 13.12), which was
read against the reports before release 2.2's fixes were settled. Rows P1
to P6 come from a review of the plan for release 2.3's SRAM clock gating
against release 2.2's design, run r21 and the Liberty views of the SRAM
and the clock gate. Rows P7 to P10 come from release 2.3's class timing,
layout and sign-off (specification, section 13.14). Rows Q1 to Q4 come
from a review of the plan for release 2.4's write-data gates against run
r22, and rows Q5 onward from release 2.4's class timing, layout, power
count and sign-off (specification, section 13.15).
Each row gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the bench run, model or check that covers it.

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A train of 32 bursts to SID 1 meets empty buffers. With write
       priority the ingress pops SID 1 in every cycle, so SID 1 is never
       grantable and the train leaves at about 0.32 bursts a cycle instead
       of 0.5.
     - serious
     - The grant is decided first and prefers a SID other than the head's.
       When the head's SID is the only candidate it is granted and the pop
       waits a cycle.
     - tb/wds_tb.sv run test=trains, run test=half,
       model/murphi/wds_pipe.m
   * - R2
     - SID 2 holds a poisoned burst in entry 5 and a clean one in entry 6.
       The read pointer steps on the edge that reads entry 5, so the mux
       cycle takes the poison bit of entry 6 and the mark moves to the clean
       burst.
     - minor
     - The poison bit of the entry read is registered beside each SRAM on
       the read edge.
     - tb/wds_tb.sv run test=poison, model/murphi/wds_pipe.m
   * - R3
     - ``hw_rdy`` is a compare of pointers and ``hw_vld`` drives the entry
       clock-gate enables, so the host ports are not a register away from
       the partition pins, as the rule for partition ports required.
     - minor
     - The rule covers the north, east and west edges. The host ports get
       partition budgets of the top's port budget plus its port buffer and
       wire.
     - partition sign-off timing of the host ports and flat timing
       (``make flat-timing``) at SS and FF; the top's own sign-off times
       these ports from the ideal clock edge and stays open (README)
   * - R4
     - A hold presented at edge *c* still let beats of its SID out at
       *c* + 6 and *c* + 7 with a latency of 4, and at *c* + 9 and *c* + 10
       with a latency of 7, so its lead moved with every retiming stage.
     - minor
     - Holds and releases pass the reservation delay line and act from the
       burst slot that contains the beat launched at *c* + 11.
     - tb/wds_tb.sv run test=hold
   * - R5
     - ``rst_core_n`` falling 0.3 ns before a ``ck_wr`` edge left ``hw_rdy``
       high for up to three edges, so bursts were accepted and then
       cleared. ``rst_wr_n`` alone reset a Johnson pointer from 011111 to
       000000 while the core sampled it, and the core popped a stale entry
       and sent a burst twice.
     - serious
     - The pointers clear only while both sides are stopped. The first fix,
       gating by an asynchronous reset level, was replaced by the FIFO clear
       handshake (S3 and H1).
     - tb/wds_tb.sv run test=rst_wr, run test=rst_core,
       model/murphi/wds_msg.m
   * - R6
     - With a toggle crossing, a register written twice before
       ``rst_core_n`` alone had its toggle back at 0 and was never reloaded.
       The first beats left about 13 cycles after the release, before the
       ring side could resend, so with one failed TSV every lane above it
       was misplaced. After ``rst_ring_n`` alone a register written once
       took its default in mid-traffic.
     - serious
     - The whole image crosses by a four-phase handshake. After a core reset
       the core asks for an image and grants nothing until it is loaded and
       its schedule is in force. After a ring reset the core keeps its image
       and ``STALE`` reports the difference.
     - tb/wds_tb.sv run test=rst_core, run test=rst_ring, run test=ring
   * - R7
     - Failed TSVs 10 and 11 under one shift rule for both. Lane 10 moves to
       TSV 11, which has failed, and in general lane *f2* - 1 lands on *f2*.
     - serious
     - Two shift stages in physical numbering, first around the lower
       position and then around the higher one. Equal positions count once
       and 142 or more is unused.
     - tb/wds_tb.sv run test=repair
   * - R8
     - One scan clock on every clock port turns the ring-to-core
       configuration paths into timed paths in shift mode, because the D
       arcs of the ASAP7 scan flop carry no condition. That asks about
       190 ps of hold at FF on each of about 200 bits, some 120 µm² of
       buffers or 7% of the top's cell area.
     - serious
     - One scan clock on each clock port, all with one waveform and
       asynchronous to each other.
     - sign-off timing in shift mode at both levels, flat timing in shift
       mode, hold-buffer area on the final databases (``make budgets``)
   * - R9
     - Reads that reserve beats (*c*, *c* + 1), (*c* + 3, *c* + 4) and so on
       leave a third of group 0's beats free but never two adjacent ones, so
       SIDs 0 and 1 are never granted. With host traffic to SIDs 0, 2, 0, 2
       the buffer of SID 0 fills in 128 cycles and the FIFO head then stops
       SID 2 as well.
     - serious
     - Beats are paired into aligned burst slots and a reservation claims a
       whole burst slot. The interface description states that a fully
       reserved group stalls its SIDs and, through the FIFO head, the PC.
     - tb/wds_tb.sv run test=reserve, model/murphi/wds_msg.m (deadlock)
   * - R10
     - The SRAM offset is the partition tree less the tap delay, 80 ps at SS
       but about 41 ps at FF, 39 ps away from a single intent of 80 ps
       against a tolerance of 15 ps. A tap delay built from wire gives
       -17 ps at FF and about -40 ps of SRAM address hold.
     - serious
     - The intent is stated per corner (80 ps at SS, about 40 ps at FF),
       each within 15 ps, and the tap delay is built from the same clock
       cells as the partition tree.
     - skew schedule at SS and FF on the final databases (``make
       skew-schedule``), SRAM input hold at FF in flat timing
   * - R11
     - The port budgets left out uncertainty, OCV and skew. The TSV output
       budget of 489 ps falls to about 387 ps and the host input to about
       425 ps, and the commands, which had no budget, get about 272 ps.
     - minor
     - The budgets are restated with those terms, and the command registers
       sit at the west edge.
     - sign-off timing of the partition at SS, TT and FF; flat timing of
       the top's ports, whose host ports the top's own sign-off leaves open
       (README)
   * - R12
     - 3,800 flops a partition less 1,620 on ``ck_wr`` leave about 1,090 in
       each of two ``ck_core`` chains, above the 1,000 first set.
     - minor
     - Five chains a partition (two on ``ck_wr``, three on ``ck_core``) and
       three at the top, each of at most 1,100 flops, on ``scan_in[22:0]``.
     - floorplan check of chains and lengths (``make check-floorplan-pc``,
       ``check-floorplan-top``), scan shift simulation through every chain
       (``make scanshift``)
   * - R13
     - Depth 6 is the exact minimum for full rate, since an entry is written
       again six cycles after it was written. Depth 8 adds 532 scan flops
       and about 240 µm², 58% on the planned 80 × 70 µm outline.
     - minor
     - The depth stays the sizing parameter within 6 to 8 and was chosen at
       the first synthesis (8). The partition outline is sized from the cell
       area at the depth chosen.
     - tb/wds_tb.sv run test=workload at depth 8, floorplan check of the
       utilization (``make check-floorplan-pc``)
   * - R14
     - The SRAM Liberty charges 3.03 mW of clock energy to every clocked
       macro whatever ``ce`` is, and no SRAM clock is gated, so all 16
       macros draw 3 mW (48 mW), not only the 8 accessed in a cycle.
     - minor
     - All 16 SRAMs count 3 mW, and the power report is checked for it.
     - sign-off power and IR at the top, with 16 SRAMs in the power
       report
   * - S1
     - The slot phase was taken from the slot counter, which wraps at the
       schedule length. With an odd length the phase repeats at the wrap, so
       one group starts burst slots on two adjacent cycles and two bursts
       overlap on its TSVs. With length 1 the counter stays at 0 and group 1
       never gets a burst slot.
     - serious
     - The phase is a free-running bit that toggles at every ``ck_core``
       edge from the release of the core reset.
     - tb/wds_tb.sv run test=sched
   * - S2
     - A schedule of length 4 with one SID per entry (0001, 0010, 0100,
       1000), stepping one entry a cycle, puts SIDs 1 and 2 only in cycles
       that belong to the other group. They are never issued, their buffers
       fill, and the FIFO head then hangs the PC.
     - serious
     - The schedule steps one entry every two cycles, aligned to the phase,
       so each entry covers one burst slot of each group.
     - tb/wds_tb.sv run test=sched
   * - S3
     - With the R5 fix, the host reset's asynchronously asserted level gated
       the pop in the running core domain. Asserted near a ``ck_core`` edge,
       it let the scheduler count a pop that the FIFO and the ingress did
       not make, so a kept SID buffer later issued a stale entry. The core
       reset also changed ``hw_rdy`` asynchronously at a running host.
     - serious
     - The FIFO is cleared by a four-phase handshake with synchronized
       levels, started only by ``rst_wr_n``. The core reset does not touch
       the FIFO.
     - tb/wds_tb.sv run test=rst_wr, run test=rst_core,
       model/murphi/wds_msg.m
   * - S4
     - With the FIFO empty, the head entry is the one that the host writes
       next, so its SID bits change asynchronously to ``ck_core`` and reach
       the grant preference logic and the grant register.
     - serious
     - Each head SID bit is gated by the synchronized non-empty flag in a
       kept AND cell.
     - clock-domain crossing check of the partition's sign-off, FIFO unit
       bench
   * - S5
     - A hold presented in the first cycles after a core reset, while the
       partitions' command paths are still in reset, is lost. The SID goes
       on issuing into the core die's refresh window, and nothing shows it.
     - serious
     - A ``cmd_rdy`` output, 0 from the core reset until every partition's
       command path has left reset. Commands and reservations are taken only
       while it is 1.
     - tb/wds_tb.sv run test=rst_core, run test=hold
   * - H1
     - In the first architecture a core reset in mid-traffic cleared all
       four FIFOs, so bursts that the host had handed over with ``hw_rdy``
       high were lost, and ``hw_rdy`` fell asynchronously at a running host.
       Keeping the FIFO through a core reset opens two cases of its own. Its
       read side has no core reset, and the cleared write pointer and the
       falling clear request cross through separate synchronizers, so a late
       resolution can show the request falling first and let the core pop a
       stale entry.
     - serious
     - A core reset leaves the FIFO alone and discards only the bursts that
       have left it. The core reset reaches the partitions through a
       ``ck_core`` register, so the pop changes only at edges. The request
       falls one ``ck_wr`` cycle after the pointer clears and the head opens
       one ``ck_core`` cycle after the request falls. Power-up asserts the
       host resets with ``ck_core`` running, which sets the read side.
     - tb/wds_tb.sv run test=rst_core, run test=rst_wr,
       model/murphi/wds_msg.m
   * - C1
     - The message model checks a clear rule that holds at any clock ratio,
       while the RTL closes the pointer race by the order of its
       synchronizer delays. Cases: ``ck_wr`` several times faster than
       ``ck_core`` and the reverse, the write pointer's synchronizer
       resolving one edge late while the request's resolves early, and a
       second host reset while the first acknowledge is up. The model said
       nothing about the clear as built.
     - serious, had it failed
     - None needed in the RTL. The clear model follows the clear register
       by register, with the clocks at any ratio and each synchronizer bit
       taking 2 or 3 edges on its own, and finds no stale pointer in any
       case. The extra ``ck_core`` cycle of the acknowledge is what closes
       the race. With crossings of 4 edges the clear still holds while
       ``ck_core`` is at least as fast as ``ck_wr``, and fails otherwise.
     - model/murphi/wds_clear.m (``make model``) and its broken copies,
       tb/wds_tb.sv run test=rst_wr
   * - C2
     - One top mutant survived the bench: the host reset's term in the
       FIFO's run flag ``wr_run``, stuck at 1. It was argued equal at the
       ports by reasoning alone. A host reset asserted after the clear's
       request has fallen and released just before the acknowledge falls
       raises the mutant's ``hw{p}_rdy`` for one ``ck_wr`` cycle, and a
       burst taken then is lost to the next clear. That needs a host reset
       under 4 cycles at equal periods, or ``ck_core`` more than twice as
       slow as ``ck_wr`` with a reset of 8 cycles.
     - minor
     - None in the design. The bench's ``rst_wr`` run gained a phase with a
       host clock three times as fast as ``ck_core``, which the integration
       notes allow. Within resets of 8 cycles and clocks within a factor
       of two, a sequential proof at the FIFO's ports finds the two
       versions equal.
     - tb/wds_tb.sv run test=rst_wr, tests/formal/fifo_mutant
       (``make formal-mutant``, ``make formal-mutant-trace``)
   * - T1
     - The top's own sign-off times the host ports and the host-clock scan
       ports from the ideal ``ck_wr{p}`` edge, because ``ck_wr0`` to
       ``ck_wr3`` reach no register of the top, while each partition's
       timing view carries the partition's insertion (about 190 ps at SS)
       in its arcs. Hold misses by up to 126 ps at 1,076 host and scan
       inputs and output setup by up to 182 ps at ``hw{p}_rdy`` and eight
       scan outputs.
     - none in silicon; open in sign-off
     - None in the design. The specification counts these budgets from
       the registers' mean arrival, which the sign-off command leaves out
       at a level whose clocks reach only blocks. Padding 1,076 inputs by
       about 145 ps at SS, or adding registers at the top, would serve no
       function and push hold buffers toward their budget. The item stays
       open as a fault of the command.
     - flat timing (``make flat-timing``) in both modes at SS and FF, and
       the view read of the hand-off (``make handoff-read``)
   * - E1
     - Power-up with ``ck_wr`` at 1 ns, ``ck_core`` at 3 ns and a host reset
       of 8 ns, from a state with ``wr_req`` at 0, ``ack`` and both stages of
       its host-side synchronizer at 1, a write pointer copy that is not 0,
       and ``rd_ptr`` at 01100001, which is not a Johnson state. At every
       reset edge ``ack_sync`` is 1 and ``wr_req`` is 0, so the request
       waits. The write pointer clears at the first ``ck_wr`` edge and its
       copy reads 0 at the second ``ck_core`` edge after that (6.1 ns). The
       new hold term keeps ``ack`` up until 9.1 ns, and ``ack_sync`` falls
       at 10.1 ns, one edge after the synchronized reset has released, so no
       request is ever raised. The read pointer keeps its power-up value and
       the head stays valid over entries that were never written, which the
       core pops as bursts. The stepped read pointer never reads 0, so the
       new term in ``wr_run`` holds ``hw_rdy`` at 0 until the next host
       reset. From the same start, release 1.0 drops ``ack`` at the first
       ``ck_core`` edge and clears the FIFO.
     - serious
     - In the RTL, by the patch's second revision. A write side that is
       stopped with no clear under way (``wr_run`` and ``ack_sync`` at 0)
       sets ``wr_req`` while the read pointer copy is not 0, so the lost
       request is raised once the old acknowledge has fallen
       (specification, section 3.1, step 1). The longer power-up reset was
       not taken, since it would change the interface.
     - power-up case of the host FIFO unit bench (``make unit-eco``), which
       fails on the first revision and passes on release 1.1; mutants 31
       and 36 of ``make fifo-mutants``
   * - E2
     - ``ck_wr`` at 3 ns and ``ck_core`` at 1 ns. ``rst_wr_n`` falls just
       after a ``ck_wr`` edge, ``wr_req`` rises at the next one 3 ns later,
       and its synchronizer takes 2 or 3 ``ck_core`` edges. The core goes on
       popping bursts, which are kept, up to the edge at which ``req_sync``
       rises, up to 6 ``ck_core`` cycles after the reset. The interface
       description, section 9.3, gives up to 4. The patch does not change
       this window.
     - note
     - Interface description, section 9.3: the FIFO is emptied within one
       ``ck_wr`` cycle and 3 ``ck_core`` cycles of the reset.
     - ``make clear-time``, whose head closes 1.0 to 4.3 ns after the
       assertion at a ratio of 1/3
   * - E3
     - Both clocks near 1 ns, with some crossings taking 3 edges. A second
       host reset of 8 ``ck_wr`` cycles asserts just after ``wr_req`` of a
       first clear in mid-traffic falls at ``ck_wr`` edge F. The new request
       waits for ``ack_sync``, which falls at F + 6, and rises at F + 7, one
       edge before ``rst_wr_n`` rises. The whole handshake therefore runs
       after the release, and ``hw_rdy`` rises at F + 22, nearly 14 cycles
       of the slower clock after ``rst_wr_n`` rose. The interface
       description, section 9.3, gives 12 cycles for any reset of at least
       8 cycles. Release 1.0 behaves in the same way, and the patch can add
       one ``ck_core`` edge when a write pointer bit is late.
     - note
     - Interface description, section 9.3: a reset that asserts while the
       last clear's acknowledge is still up takes up to 15 cycles of the
       slower clock after its release. The bound covers this case's 14.7
       cycles and was not derived edge by edge.
     - none: ``make clear-time`` runs no second reset
   * - E4
     - The specification, section 3.1, the change's description and the
       patch's comment on ``wr_run`` say that the read pointer, like the
       write pointer, reaches 0 only by dropping bits, so that its copy
       reads 0 only once the clear has crossed. The read pointer can step at
       the ``ck_core`` edge at which ``req_sync`` rises and clears one edge
       later. With ``rd_ptr`` at 00000000 and one burst waiting, that pop
       sets it to 00000001 and the clear returns it to 00000000, so the
       host-side copy can read 00000000 before the clear has crossed. The
       run flag is still safe, because it tests the copy only after the
       acknowledge has made its round trip, which is the bound that the
       specification states. Within that bound the new term in ``wr_run``
       never holds the flag, and it acts only on a power-up state (E1).
     - note
     - Specification, section 3.1, the change's description and the
       patch's comment on ``wr_run`` say that the read pointer may step once
       just ahead of its clear, and that its copy is safe through the
       round-trip bound alone.
     - documentation only
   * - E5
     - Release 1.0 at power-up, ``ck_wr`` three times as fast as
       ``ck_core``, from a start with ``wr_req`` at 0, ``ack`` and both
       stages of its synchronizer at 1, and 1 then 0 in the two stages of
       the core's request synchronizer, with the first ``ck_core`` edge
       0.71 to 0.86 ns after the clocks start. The leftover request pulse
       clears the read pointer and sends back an acknowledge of its own,
       which is still up when the synchronized reset ends and drops the
       real request. Writes restart, and the real acknowledge then clears
       the write pointer under bursts already accepted, which are lost.
       Found by the power-up case of the unit bench, also from 25 of 200
       random starts.
     - serious
     - Release 1.1 passes these starts, since its acknowledge waits for the
       cleared write pointer while the copy is not 0. It does not pass every
       start of this kind (row E8). Release 1.0 keeps the fault.
     - power-up case (``make unit-eco``) on release 1.1; the same case
       fails on ``rtl/`` and is not in ``make unit``
   * - E6
     - Release 1.1 at power-up with ``ck_wr`` five times as fast as
       ``ck_core``, outside the ratios of 1/3 to 3 over which the power-up
       case runs. From many unknown starts the acknowledge synchronizer's
       two stages start split and the clear loses bursts. Found in a
       scratch run of the power-up case.
     - note
     - None in the design. The integration notes, section 3, and the
       interface description, section 9.1, now keep each host clock within
       1/3 to 3 times the frequency of ``ck_core``.
     - none: scratch run only
   * - E7
     - The power-up case lets the core pop only once its own reset of 8
       edges and the host reset have both ended. If the core could pop from
       its ninth edge while the host reset is still asserted, both releases
       show unwritten entries at a ratio of 1/3, up to ``ck_core`` edge 13
       in release 1.1. At the top the first pop comes no earlier than
       ``ck_core`` edge 15 after a power-up reset of 8 edges, because the
       core reset passes the top's register and the partition's
       synchronizer, and with that timing release 1.1 passes.
     - note
     - None in the design up to release 1.2. The unit bench's README
       states the assumption. Release 1.3 no longer needs it, because the
       head waits for the write side's run flag.
     - power-up case with ``+core_reset=14 +core_early``, run by hand; the
       review of the release 1.3 change, whose simulation with pops from the
       core's ninth edge failed release 1.2 in 185 of 600 runs and release
       1.3 in none
   * - E8
     - Release 1.1 at power-up, ``ck_wr`` three times as fast as
       ``ck_core``, from a start with a request pulse in the core's request
       synchronizer (first stage 1, second stage 0), a stale acknowledge and
       the write pointer and its copy at 0. The core answers the pulse, and
       its acknowledge then drops for one ``ck_core`` cycle, because the new
       term samples the old ``req_sync`` while ``wr_ptr_sync`` already reads
       0. The write side takes the pulse's acknowledge for its own, drops
       ``wr_req`` and restarts in that gap, and the real acknowledge then
       clears the write pointer under bursts already accepted, which are
       lost. Found by the patched clear model from its power-up starts in 21
       steps with crossings of 2 edges, and confirmed in a scratch copy of
       the unit bench at the three phases at which release 1.0 fails (row
       E5).
     - serious
     - Closed in release 1.2. The acknowledge rises only while the
       synchronized core reset is released, and the core reset is asserted
       at power-up for at least 8 edges, so the pulse leaves the request
       synchronizer before any acknowledge can rise. A core reset in
       mid-traffic only delays the rise. Specification, section 3.1;
       interface description, sections 9.1 and 9.3. With crossings of up
       to 4 edges during power-up the model also finds release 1.1 losing
       bursts from starts without the pulse, with a request in the second
       stage of the synchronizer; release 1.2 passes them.
     - ``make model-power-pulse`` (release 1.1 fails on these starts,
       release 1.2 passes), the clear model's passing run from every
       power-up start, start 10 of the unit bench's power-up case
       (``make unit-e8`` shows it failing on release 1.1 at the three
       phases, ``make unit-eco2`` passes it on release 1.2), FIFO mutants
       37 to 47 of release 1.2. The review of the release 1.2 change found
       the E8 start failing on release 1.1 in 3 to 7 of 60 seeds of its own
       simulation and passing on release 1.2.
   * - E9
     - Both releases at power-up when a synchronizer bit resolves late
       before the first clear has ended. At a ratio of 1/3, from a stale
       acknowledge held by a write pointer copy that is not 0 and a read
       pointer that is not 0, the host's request waits for the old
       acknowledge, and the head is valid over an unwritten entry at
       ``ck_core`` edge 15, the first edge at which the top lets the core
       pop. At other ratios the host's restart can take longer than the 12
       cycles of the slower clock that the interface states. Found by the
       clear model with crossings of 2 to 4 edges during power-up, and by
       the review of the release 1.2 change in 3 to 5 of 400 random starts
       at a ratio of 1/3 with late crossings, on both releases.
     - serious
     - Closed in release 1.3. The head also waits for a synchronized copy
       of the write side's run flag, which the host reset clears and which
       rises only after the write side's own request has been acknowledged,
       and the acknowledge no longer reads the write pointer copy. No
       power-up value of the core side can open the head. Specification,
       section 3.1; interface description, sections 9.1 and 9.3. The
       restart with crossings of 4 edges is longer than the interface's
       figures for 2 and 3 edges, and the interface now states it (row
       E16).
     - start 11 of the unit bench's power-up case (``make unit-e9`` shows
       it failing on release 1.2 at all 12 phases at a ratio of 1/3 and
       passing on release 1.3), ``make unit-eco3``, ``make
       bench-late-sync-eco3`` (8 of 8 seeds), FIFO mutants 48 to 75 of
       release 1.3, and the clear model (``make model-power-late-1.2`` fails the
       E9 start at ``ck_core`` edge 15, ``make model-power-late-1.3`` and
       the release 1.3 runs at ratios of 1/3, 1 and 3 pass)
   * - E10
     - Release 1.2 with a host clear that overlaps a core reset, which
       every power-up at ratios of 1 and 3 does. The acknowledge waits for
       the core reset, so ``hw_rdy`` rises up to 14.9 cycles of the slower
       clock after the later port release at a ratio of 1 (17.9 with every
       bit late), and 16.4 cycles after the host reset's release at power-up
       at a ratio of 3, against 7.5 in release 1.1. The interface's 12 cycles
       and "go on accepting until full" no longer held for this case.
     - minor
     - Documents only: interface description, sections 9.1 to 9.3, and the
       specification, section 3.1, now state the wait and count from the
       later release.
     - the review's simulation only; the unit bench's normal sequence has
       core resets during a clear and its power-up case counts from the
       later release (``make unit-eco2``)
   * - E11
     - At the FIFO's first ``ck_core`` edge after power-up the partition's
       core reset can still show its power-up value, because it passes a
       register at the top. It is asserted from the second edge to about
       the 13th for a port reset of 8 cycles. The change's description
       claimed at least 2 edges from the first.
     - note
     - None needed: a pulse in the second request stage with a host reset
       of 7 cycles failed 0 of 200 runs on release 1.2 against 21 of 200 on
       release 1.1 in the review's simulation. The clear model still takes
       the reset as asserted from the first edge, which is listed as a
       limit.
     - the review's simulation only
   * - E12
     - The first version of the release 1.3 change, in a four-state
       simulation at a ratio of 3 with both resets of 8 cycles, from a start
       with the acknowledge, both stages of its synchronizer and
       ``ack_seen`` at 1, ``wr_req`` at 0 and the request synchronizer's
       first stage unknown. The acknowledge follows the unknown stage for a
       ``ck_core`` cycle, the host reset ends while the stale acknowledge
       still holds the request down, and ``hw_rdy`` is unknown for 1 to 3
       ``ck_wr`` cycles after it. Release 1.2 fails the same start.
     - minor
     - Closed in the released patch. The write side's flag ``cleared`` is
       0 after every host reset and is set only when its own request has
       been acknowledged, and the run flag waits for it, so the write side
       raises its request once the stale acknowledge has fallen.
       Specification, section 3.1.
     - start 13 of the unit bench's power-up case in ``make unit-eco3``,
       FIFO mutants 72 and 74 of release 1.3 (75, the flag set without the
       request, is proved equivalent by ``make fifo-mutants-eco3-proof``);
       the review of the released patch, 0 of 300 runs unknown against 13
       of 300 for the first version
   * - E13
     - Release 1.3 when the clocks leave the interface's ratio range after
       the first clear. The head waits for the run flag's copy, which
       rises at least five ``ck_core`` edges after the write pointer's
       clear at ratios up to 3, while the cleared pointer crosses within
       four. With 11 ``ck_wr`` edges between two ``ck_core`` edges, a
       host reset during traffic lets the copy of the run flag still read
       1 when the acknowledge has fallen and the pointer copy still shows
       the discarded entry, and the head is valid over it. A pointer
       crossing of 6 edges, also outside the specification, did the same
       in 1 of 300 runs of the review's simulation. Release 1.2's head did
       not depend on the ratio or the crossing length.
     - note
     - None in the design, which meets the ratio range and crossings that
       the interface states. Interface description, section 9.1, says
       that the FIFO relies on that range after every clear. The margin is
       one edge at a ratio of 3, four at 1 and ten at 1/3.
     - the clear model, whose runs at fixed ratios of 1/3, 1 and 3 pass
       and whose run with free clocks after the first clear fails with this
       trace (model notes, section 4.10); the review's simulation
   * - E14
     - Releases 1.2 and 1.3 with a core reset that asserts after the clear's
       acknowledge has risen. The clear goes on and ends, and ``hw_rdy``
       rises while the core reset is still asserted, 6.5 cycles before its
       release at a ratio of 1 in the review's case. The interface said the
       FIFO stays closed until the core reset ends. No burst is lost,
       because the core does not pop during its reset.
     - minor
     - Documents only: interface description, sections 9.2 and 9.3, and
       the specification, section 3.1, now distinguish a core reset before
       the acknowledge has risen from one after it.
     - the review's simulation only
   * - E15
     - Releases 1.2 to 2.4 at power-up from a start with ``wr_req`` and
       both stages of the request synchronizer at 1 beside a stale
       acknowledge. The synchronized request holds the acknowledge through
       the core reset, the write side takes it as the answer once the host
       reset is released, and the clear ends during the core reset, however
       long that reset lasts: ``hw_rdy`` can rise at any time after the host
       reset's release. The interface said it rises only after the later
       release. The review's case, with a core reset of the shortest
       length, rose 1.85 cycles before the release at a ratio of 3.
     - note
     - Documents only: interface description, section 9.1, and the
       specification, section 3.1, state the exception with no bound. The
       read pointer is cleared under the request and the core does not pop
       during its reset, so every burst accepted in that window leaves in
       order after the core reset, as during a core reset alone.
     - the review's simulation; simulations from random power-up states
       with core resets of 40 to 200 cycles, which no make target runs
   * - E16
     - Restart times with every crossing at 4 edges, at a ratio of 1 unless
       noted: 20.9 cycles of the slower clock after power-up against the
       interface's 15 and 18 for crossings of 2 and 3 edges, 12.01 after a
       host reset alone against 12, 20.01 after a host reset during the last
       clear's acknowledge (as in release 1.2), and 15.29 at a ratio of 3
       after a host reset that ends before the last acknowledge has fallen,
       which release 1.3 answers with one more request (12.65 in release
       1.2).
     - minor
     - Documents only: interface description, sections 9.1 and 9.3, give
       the figures for crossings of 4 edges. After a host reset alone the
       clear model finds the restart at the 14th ``ck_wr`` edge after the
       release at a ratio of 1, so section 9.3 gives 14 cycles there.
     - the reviews' simulations; the clear model proves 21 cycles after
       power-up, 14 after a host reset alone and 20.1 after one during the
       last clear at ratios of 1/3, 1 and 3 (``make
       model-power-up-timing``)
   * - E17
     - Releases 1.3 and 1.4 under the shift constraints in the layout's
       own timer. 2,071 scan input pins, the FIFO entries and flops that
       they launch into, and ``scan_out[0]`` are unconstrained, because
       the entries' clock gates pass only the falling edge with their test
       pin held at 1. The new link from ``cleared`` to
       ``g_entry[3].word[209]`` is among them.
     - minor
     - None in the design. The sign-off command times gated registers in
       shift mode and finds no unconstrained endpoint. The ECO stage times
       the new links under the functional constraints, where the gates pass
       both edges (13.1 ps of hold at FF on this link in the review's
       timing).
     - the sign-off command's slack and constrained checks in shift mode
   * - E18
     - The ECO stage padded new chain links against the 6 ps hold margin
       on the placement estimate, stopped after four buffers without an
       error, and held the routed links only to 0 ps. A link routed at
       +3 ps would have passed.
     - minor
     - The stage now checks the routed hold of every new link against the
       margin and stops when four buffers do not reach it.
     - ``make eco-fails``: a margin of 200 ps stops the stage, and a
       margin of 15 ps must add a hold buffer before
       ``g_entry[3].word[209]/SI`` and still meet timing
   * - E19
     - The stage could choose a scan output as a new flop's link. The port
       would then have moved onto the flop's functional output net, and
       the port buffer would have stayed as a buffer ahead of the new
       flop. The rule that keeps a first synchronizer stage off that link
       and the hold buffer branch never ran in release 1.4.
     - minor
     - A link now ends only at an existing flop's scan input, so port
       buffers stay and no new flop can be last. The hold buffer branch
       runs in a case of its own (row E18).
     - the stage's trace of every chain of the clock; the scan shift
       check; ``make eco-fails``
   * - E20
     - The stage checked the swapped flops' D paths only through the
       level's worst slack, and did not check chain length. On release
       1.4, ``u_run_sync.meta`` to ``.q`` lost 30 ps of setup at SS (737.8
       to 708.1 ps) to the scan flop's input mux, and ``q`` to the
       scheduler 22 ps (181.2 to 158.8 ps) after ``q`` moved. An unused
       call could create a ``scan_en`` net as a side effect.
     - minor
     - The swapped flops' D pins join the stage's path report and its
       slack floor, every chain of the clock is traced and held to 1,100
       flops, and the unused call is removed. Both setup losses leave far
       more slack than the level's worst path.
     - the stage's register report and checks
   * - E21
     - ``scan_en`` is timed in no mode, because both sets of constraints
       hold it constant. ``cleared`` takes its enable from the net right
       after the port buffer, with ``wr_req`` and the eight entries' clock
       gates, so a ``scan_en`` edge that lines up with a ``ck_wr`` edge
       misses their hold by about 176 ps at SS.
     - note
     - Documents only: the specification, section 10, requires the tester
       to change ``scan_en`` at least 4.0 ns away from every scan clock
       edge, as for the other ports.
     - none; the requirement is the tester's
   * - E22
     - Chain 5p was inverted in release 1.3 and is not in release 1.4, so
       patterns made for one fail on the other, and the specification gave
       the chains' lengths only. The ECO stage recognizes a start that has
       already had this ECO only by its scan flops, since the ECO leaves no
       cell of its own prefix.
     - note
     - Documents only: the specification, section 10, gives each chain's
       polarity for release 1.4.
     - the scan shift check, which reports each chain's polarity;
       ``make eco-fails`` (start that already had the ECO)

   * - G1
     - The scan ports are static in ``func``, but the catch-all entry held
       ``scan_in`` and ``scan_out`` to 490 ps there. PC 3's chain outputs
       run about 300 um to the west pins, so flat timing that had about
       +11 ps at 0.889 ns would read about -78 ps at 0.800 ns.
     - serious
     - The top's limits give ``scan*`` 100 ps in ``func`` ahead of the
       catch-all, and the grade's top constraints and repair budgets use
       it. Shift keeps 4.0 ns.
     - flat timing in ``func`` at SS and FF; the top's sign-off slack
       check in ``func``, where every scan output meets its setup in run
       r19 and only the four ``hw*_rdy`` miss, from the command's port
       timing of the host clocks (a pending row)
   * - G2
     - The draft limits kept the partition's 3,300 um² goal, 20 um² over
       release 1.4's outline, so a faster netlist and its spares could not
       be placed at the specification's 54 % starting utilization.
     - serious
     - The top's die stays 380.16 x 180.36 um (goal 68,600 um²). The
       partition is sized from the 0.800 ns synthesis and its spares at
       54 % (specification, section 13.4), 82.08 x 40.77 um, and that
       outline is the goal of its own configuration from the RTL freeze.
     - the budget check's starting utilization and channel widths; the
       sign-off goals of both levels
   * - G3
     - The top's IR drop of 1.95 % at 98.7 mW scales to about 2.17 % at
       1.25 GHz against 2.25 %, with the M8 and M9 straps at their widest,
       while the partition uses about 0.3 % of its 0.75 %.
     - serious
     - The 3 % per rail is shared as 0.55 % in the partition and 2.45 % at
       the top in the grade's limits.
     - the sign-off IR check of both levels at the 1.25 GHz workload power
   * - G4
     - The host inputs through the 33-input parity check into the error
       bit of the eight FIFO entries miss by about 81 ps at 0.800 ns with
       the 355 ps budget fixed. Restructuring the tree gained nothing in
       release 1.0, the check behind the FIFO took 833 ps, and an input
       register would add about 267 ``ck_wr`` flops to chains that hold
       2,102 of 2,200.
     - serious
     - Each entry keeps the eight word checks (56 more ``ck_wr`` flops)
       and their OR is taken on the read side, and the partition's host
       input budget counts the top's hold and port buffers (430 ps). The
       chains hold 1,079 and 1,079 flops.
     - the timing plan's host row; flat timing at SS on ``hw*_data``; the
       scan shift check's chain lengths; ``make g10-fifo-proof``
   * - G5
     - A spare flop with tied inputs is an unclocked register for the
       timing checks, a register without an RTL counterpart for
       equivalence and a flop off the chains.
     - serious
     - Spare gates only: 12 groups of 10 in the partition and 16 at the
       top, inputs on the group's tie cell, outputs open, kept from
       repair and locked once legal. The structure check reports nothing
       for them, so they are listed in the sign-off configurations' notes
       and the layout's spare report, not in an allow list, which would
       fail as a name that matches no finding.
     - the sign-off structure, equivalence, constraint and scan shift
       checks on the final netlists; the spare check at stages 9 and 12;
       ``make g10-spares-fails``
   * - G6
     - The host data path carried hold buffers of both levels: in the
       first layout ``hw2_data[13]`` to ``u_pc2/u_host_fifo.g_entry[2]``'s
       error bit passed the top's ``hold6828`` (30.2 ps) and the
       partition's ``hold2275`` (47.0 ps) and missed flat setup at SS by
       6.2 ps. Setup repair had split the host inputs' fanout before the
       input pads went in, so most entry flops took a hold buffer of
       their own (2,808 in the partition, 9.46 % of its cell area).
     - serious
     - The partition's host input budget counts the 75 ps that flat
       timing read for the top's buffers and wire (430 ps), and the
       grade's partition pads its host inputs before setup repair (2,417
       hold buffers, and 1,496 or 5.13 % in the release run r19). The
       top keeps about 1,000 hold buffers on its host inputs, as release
       1.4 does (945).
     - flat timing at SS and FF; the budget check's hold-buffer share
   * - G7
     - The timing plan's draft raised the SRAM clock offset to help the
       SRAM address, but the offset clocks the SRAM early: the address
       launches at 391.5 ps and the SRAM captures at 262.3 ps, so a larger
       offset takes time from the address.
     - serious
     - The plan's text is corrected and keeps 80 ps (specification,
       section 13.9).
     - the skew schedule and flat timing's SRAM address figures
   * - G8
     - The FIFO patch's comment placed the OR of the word checks behind
       the read mux, where the plan estimated the poison leg at about
       -10 ps. Synthesis builds the OR of each entry's bits in front of
       the mux, on the entries' crossing into ``ck_core``.
     - minor
     - The comment says the OR is on the read side, and the plan gives
       the grade's figures.
     - ``make g10-fifo-proof``; flat timing
   * - G9
     - The path classes keep each endpoint's worst path only, so the FIFO
       entries' crossing into ``ck_core`` (bounded at 800 ps) has no row
       of its own.
     - minor
     - The plan says so (section 13.9). The crossing is timed by its
       bound in every flat session.
     - flat timing; ``make timing-plan-10g``
   * - G10
     - The plan blamed the entry clock-gate enables' miss on a 17-load
       AND3 and the clock gate's setup only. The gate's own clock pin
       sits at 66.4 ps against the 226.2 ps mean arrival that the budget
       counts from, about 160 ps of the path.
     - minor
     - The plan's text gives the cause (section 13.8).
     - flat timing
   * - G11
     - The top's ``ck_core`` skew reads 100.2 ps in the flow's clock
       report against 100 ps, because that report counts the SRAM clock
       pins, which the scheduled offset clocks early.
     - minor
     - None to the layout. The skew schedule leaves the SRAM pins out of
       the register skew and judges their offset on its own.
     - ``make skew-schedule`` on the grade
   * - G12
     - The partition ends at +5.1 ps of hold at FF, under its own 6 ps
       margin, and flat timing reads hold inside a block 4 to 6 ps worse.
     - minor
     - None beyond G6's rebuild. Flat timing of the grade decides.
     - flat timing at FF in both modes
   * - G13
     - The spare gates were only placed, so the tree stage's legalization
       moved them between stages 9 and 12, and the groups spread over 3
       to 7 rows.
     - minor
     - The spares are locked once legal, and the spare check fails on one
       that is not. The two stages' reports are equal.
     - the spare check at stages 9 and 12
   * - G14
     - Every spare is regular-Vt, with no AO or OA gate and no large
       buffer beside BUFx4, and the tied inputs are untestable for ATPG.
       The partition's 120 gates are 0.85 % of its final cells.
     - note
     - None. The mix covers inversion, buffering and two-level logic, and
       the count is about 1 % of the cells before the tree.
     - the spare report
   * - G15
     - At 0.800 ns the testbench's run ``rst_wr_tail`` asserts a host reset
       a set time before a ``ck_core`` edge with no guard, and with
       ``ck_wr0`` at 0.267 ns it falls in the time step of PC 0's host
       strobe (3977.770 ns). The strobe reads ``hw_rdy`` before the
       reset is evaluated: ``hw_rdy is 1 while rst_wr_n is low`` at host
       edge 8024. Release 1.4's RTL fails the same way.
     - serious (bench)
     - Every reset edge of the bench waits until it is 4 ps clear of
       every strobe, edge and drive check of every clock, and a reset
       edge inside the guard stops the run with its own message
       (Lazulite-WDS top-level testbench, section 11). Only stimulus
       times move.
     - ``make bench-periods``, ``make bench-guard-fails``, run r20
   * - G16
     - With ``ck_wr0`` at 0.267 ns the tail of a clear spans at most 10
       host edges at 0.800 ns, so ``rst_tail`` never ends a second reset
       inside it and the sign-off's mutant 94 of ``wds_pc_10g``
       (``cleared`` set at every edge out of reset) survives.
     - minor (bench)
     - ``rst_tail`` takes ``ck_wr0`` at the picosecond at or below a
       third of the period, 0.266 ns at 0.800 ns (same document, section
       8.1).
     - the mutation check of ``wds_pc_10g``, run r20
   * - G17
     - The partition's chains were stitched by location, so 1,936 of the
       3,585 links joined registers under different clock gates of
       ``ck_wr``. Such a link shares no clock path below the root buffer,
       and 537 of them took a hold buffer (39.2 µm², run r20). The count
       followed the depth of the ``ck_wr`` tree: one more buffer above
       each entry's gate, when the spare gates were free at the tree's
       first legalization, moved about 1,000 links past the point that
       the repair pads (1,483 against 537).
     - minor
     - Once the cells are legal the chains are stitched again along the
       clock gates, 4 crossings in each ``ck_wr`` chain (specification,
       section 13.13).
     - ``make trace RELEASE=2.2``, the scan shift check of every chain,
       run r21
   * - G18
     - The top's layout sessions timed SS and FF with one set of
       constraints, and every early budget of the host ports took the
       partition's FF mean (110.1 ps), 84 ps before the SS mean. Hold at
       SS was read short at every host input and padded with 921 hold
       buffers (67.6 µm²) that flat timing shows neither corner needs.
     - minor
     - Each corner has a constraint mode of its own with its own mean.
     - ``make trace``, flat timing at SS and FF, run r21
   * - G19
     - The partition's write data nets at the top ran to 48.8 fF from the
       pin to the first repeater against the 4 fF of the partition's
       constraints, and the TSV nets to 25.8 fF against 10 fF. Timing at
       the top and flat read the real loads and pass, but the partition's
       own sign-off assumed the smaller ones, and the switching of these
       nets (4.881 mW in r20) is counted at neither level, since a
       partition's timing view carries no power.
     - serious
     - The top buffers the write data and the other 4 fF outputs at the
       partition's pin (1,108 outputs), which brings their switching into
       the count. The TSV outputs keep their nets (23.6 fF, 1.6 mW
       uncounted), since buffering them cost 4 mW in SLVT cells.
     - ``make trace-boundary`` on r20 and r21
   * - G20
     - The partition's own hold at FF was +3.8 ps, under the 6 ps that the
       block keeps for flat timing.
     - minor
     - The partition's repair aims at 8 ps (+8.0 ps in sign-off).
     - the partition's sign-off, run r21
   * - G21
     - Half of the block's power is the SRAMs' clock pins, 1.345 pJ at
       each ``ck_core`` edge in the SRAM's view, and the RTL does not gate
       the SRAM clock. With the register clock pins, no layout change can
       take the block 5 % below release 2.1.
     - note
     - None in this release, whose RTL is frozen. The power target stays
       open with its best figure.
     - the power split of r20 and r21 (``make trace-power``)
   * - P1
     - A gate beside the SRAM that drives the 25 fF clock pin itself. An
       ICGx1 there gives about 182 ps and 330 ps of slew at SS, so the
       offset would fall to about -12 ps at SS and +9 ps at FF, the SRAM
       read class to about -36 ps and the SRAM input hold at FF to about
       -13 ps.
     - serious
     - The gate drives the leaf buffer that the tree builds beside each
       SRAM clock pin, never the pin (specification, section 13.14).
     - the skew schedule at SS and FF and the SRAM read and input classes
       of flat timing, run r22
   * - P2
     - An enable budget without the leaf's delay and the gate's own
       enable setup, on a class slack that was release 1.4's re-timed.
     - serious
     - The class was timed on release 2.2's layout first, and the budget
       counts both terms: +67.0 ps for an ICGx1 LVT gate at the worst
       SRAM (section 13.14.1).
     - ``make trace-sram-class`` on r21 and r22, the gates' clock gating
       checks in the top's sign-off, run r22
   * - P3
     - An RVT gate in place of part of the LVT tap scales about 10 %
       less from SS to FF, and release 2.2's worst offset at FF had
       0.8 ps left.
     - serious
     - The gate is LVT, the taps are built to 75 ps at SS, and a build is
       kept only with both corners in tolerance.
     - the skew schedule at SS and FF, run r22
   * - P4
     - The power estimate took the SRAMs busy in every cycle, and the
       agreement check compared the SRAMs' whole power.
     - minor
     - The estimate uses the workload's own activity, and the check
       compares the clock-pin energy alone with the edges counted in a
       rerun of the workload.
     - ``make trace-sram-edges`` on r21 and r22
   * - P5
     - A shortfall of SRAM power against the grid's 24 mW entered as one
       block total would add it to every SRAM.
     - minor
     - A shortfall is divided by 16 for each SRAM. The command's SRAM
       figure of r22 is not below 24 mW, so none is added.
     - the top's ``power`` and ``ir`` checks, run r22
   * - P6
     - A buffer at each TSV pin took the top's TSV paths to SLVT and cost
       about 4 mW in release 2.2's trial.
     - minor
     - The TSV port buffers move to the partition pins in place of a new
       buffer (row P10), and the release's SLVT and power figures count
       the change.
     - the power and SLVT figures of r22
   * - P7
     - With the gate and the leaf in the SRAM branch, the SRAMs' clock
       can be made later but no earlier, and a trial layout whose
       register trees came out 20 ps early stopped with an SRAM offset of
       63.4 ps against its aim.
     - minor
     - The registers also aim at least the offset and half a delay step
       behind each slot's SRAMs with their fastest leaves, and the leaves
       take the kit's finer sizes.
     - the tree's balance in every layout of the top, the skew schedule,
       run r22
   * - P8
     - The sign-off command charges the SRAM view's internal energy of
       its bus inputs (0.013 pJ a transition of ``wd_in`` and
       ``addr_in``) to no pin, about 26.8 mW on the workload of r21 and
       of r22, so its power figure leaves that out.
     - note
     - None in the design; the figure is given beside the command's
       figure (``tool:`` note in the README).
     - ``make trace-sram-edges`` on r21 and r22
   * - P9
     - The sign-off bench keeps alive a mutant that clocks one gate by the
       inverted clock, and would keep one that holds a gate open, since
       neither changes a port.
     - minor (test)
     - The gate proof fails on both as bad cases.
     - ``make g23-gate-proof-fails``, CI
   * - P10
     - Constraining the partition's TSV outputs with the top's 23.6 fF and
       margin (30 fF) raised the partition's IR drop to 0.87 % against its
       limit of 0.55 % in a trial, since the output buffers in its north
       rows then carry the wires' current. Release 2.2's partition drove
       those loads while signed off with 10 fF.
     - serious
     - The top's TSV port buffers stand at the partition pins, so the
       pins see at most 2.8 fF and the wires' current flows in the top's
       grid.
     - ``make trace-boundary``, the partition's ``ir`` check, run r22

   * - Q1
     - The enable of the SRAM just written falls after the next burst's
       data reaches its gates, so every data bit that rises between two
       writes pulses on that SRAM's ``wd_in``, and a change of both
       ``mw_sid`` bits can pulse a third SRAM's enable. A zero-delay
       count sees none of it. On the release's layout the enable falls
       160 to 230 ps after the data rises at every gate at TT (decode
       and a 256-load tree against one data buffer).
     - serious
     - The bus-input energy is counted with the layout's timing at TT,
       by a timing-annotated rerun of the workload and by a bound from
       the workload's events and the routed arrivals, and each SRAM
       takes the larger (section 13.15.3). Keeping the enable ahead of
       the data would need it 230 ps earlier, and it would only move
       each pulse to the SRAM written next, where the data's fall then
       comes after the enable's rise; the layout leaves the order as
       built and the count carries it.
     - ``make trace-sram-timed``, ``make trace-sram-bus`` and ``make
       trace-power-full`` in the release's sign-off run, r23
   * - Q2
     - The budget took 15 ps for the gate, where an AND2x2 into the
       5 fF pin is 37 to 42 ps at SS, and counted only the enable path,
       while the gate lengthens the data path too.
     - minor
     - Both paths were budgeted per SRAM on release 2.3's layout with
       the gate's delay at the pin's load (section 13.15.1).
     - ``make trace-sram-data RELEASE=2.3``, flat setup at SS, r23
   * - Q3
     - The draft called the SRAM clock later than the register mean;
       the schedule sets it earlier, so setup into ``wd_in`` loses the
       offset.
     - minor
     - Text corrected; the class trace times the pins with the offsets.
     - ``make trace-sram-data``, r22 and r23
   * - Q4
     - Cells and spares were planned from run r21 with the spares of
       release 2.3, 0.76 % of the new top.
     - minor
     - The top takes 21 spare groups of 10, 210 gates, 1.04 % of its
       20,219 cells.
     - the top's cell count and the spare check of its last stage, r23
   * - Q5
     - Release 2.3's top moved its 1,136 TSV port buffers to the
       partition pins without keeping them from repair, and the repair
       after the tree, which sizes the whole top at once, left 1,074 of
       them SLVT with at least 80 ps of setup slack: the top's SLVT share
       rose from 3.90 to 8.06 % for no slack.
     - minor
     - The top sends every SLVT cell back to LVT after the repair on
       global routes while setup keeps its 10 ps margin, as the
       partition does: 1 SLVT cell of 20,219 in release 2.4.
     - the SLVT figures of ``make budgets``, r23
   * - Q6
     - The pulse bound took each signal's arrival window at the decode
       from the early side of the partition's timing view for one signal
       and the late side for another, a skew of up to 30 ps between
       registers of one partition on one clock, and counted 4.3 mW of
       decode pulses that the timing-annotated rerun, with one delay per
       arc, filters.
     - minor (test)
     - The bound times every arrival on one side at a time, early and
       late, and takes the larger for each gate and cycle; a copy of the
       arrivals with one signal's early side moved raises the count.
     - ``make trace-sram-bus-fails``, r23
   * - Q7
     - The reruns of the workload in the project's simulator draw other
       random data from the same seed than the sign-off command's own
       run, so the SRAMs' data transitions differ from the run's
       activity by up to 5.3 % an SRAM while the totals agree within
       0.1 %.
     - minor (test)
     - The reruns compile the bench in the simulator that the command's
       activity run uses, with its seed, so that every count is the
       run's own workload.
     - the activity comparison of ``make trace-sram-bus`` and ``make
       trace-sram-edges``, r23
   * - Q8
     - The testbench's file list names the kit's cell models, which lack
       the LVT clock gate of release 2.3, so ``make bench-periods`` runs
       the bench only on the sources of releases 1.4 and 2.1 and fails
       to compile on those of 2.3 and 2.4.
     - minor (test)
     - ``make g10-bench`` runs every test at 0.800 ns on the sources
       that ``RELEASE`` selects with the project's model of the gate,
       outside the testbench's files.
     - ``make g10-bench RELEASE=2.4``, CI
   * - Q9
     - One SRAM's write decode (``u_buf1.u_sram3``) is synthesized in two
       levels, a NAND2 of 12 to 14 ps least delay behind an AND2, and sees
       ``mw_sid[0]`` about 16 ps ahead of the other inputs, so its enable
       can pulse when both ``mw_sid`` bits change: 40,160 pulses, 0.4 mW
       by the bound, none in the timed replay. A trial with every last
       decode cell at its slowest RVT size did not lengthen their least
       delays and was not kept.
     - note
     - None; the count carries it, and the block stays within its target.
     - ``make trace-sram-bus`` and ``make trace-sram-timed``, r23
