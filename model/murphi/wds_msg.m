-- ==========================================================================
-- wds_msg.m : host FIFO, SID buffer and scheduler message model
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and rules under check
-- --------------------------------------------------------------------------

const
  FIFO_DEPTH    : 2;
  PTR_STATES    : 4;
  BUF_DEPTH     : 2;
  SIDS          : 3;

  -- The core keeps ack high, and the head closed, until its copy of the
  -- write pointer reads 0. Without it the core can read the cleared pointer
  -- while it is still crossing and pop a stale entry.
  CLEAR_WAIT    : true;

  -- A new request waits until the acknowledge of the last one has fallen.
  -- Without it a second host reset is answered by the old acknowledge, and
  -- the core's late reply clears the pointers of a running FIFO.
  REQ_WAITS_ACK : true;

  -- A core reset also discards the burst in the write-issue register, which
  -- has left the FIFO but is not yet in its SID buffer.
  DROP_TAKEN    : true;

  -- Release 1.2: the acknowledge rises only while the partition's core
  -- reset is released, and one that is up stays as it would without it.
  ACK_WAITS_CORE_RESET : true;

  -- Release 1.3: the head also waits for the core's copy of wr_run, the
  -- acknowledge falls with the request instead of waiting for the write
  -- pointer copy, and the write side restarts only after an acknowledge of
  -- its own request since the host reset (cleared).
  RUN_SYNC             : true;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------

type
  sid_t         : 0 .. SIDS - 1;
  group_t       : 0 .. 1;
  pair_t        : 0 .. 1;
  ptr_t         : 0 .. PTR_STATES - 1;
  slot_t        : 0 .. FIFO_DEPTH - 1;
  count_t       : 0 .. BUF_DEPTH;
  index_t       : 0 .. BUF_DEPTH - 1;
  copies_t      : 0 .. 15;

  -- Two bursts of one SID are followed (FIRST, then SECOND); all others
  -- are PLAIN.
  mark_t        : enum { PLAIN, FIRST, SECOND };
  watch_t       : enum { UNUSED, LIVE, GONE };

  -- CORE_TOP_RESET is the one edge at which the top's flops already take
  -- the core reset and the partition's do not.
  core_t        : enum { CORE_RUN, CORE_TOP_RESET, CORE_RESET };

  burst_t : record
    sid         : sid_t;
    mark        : mark_t;
  end;

  buffer_t : record
    used        : count_t;
    entry       : array [index_t] of mark_t;
  end;

  launch_t : record
    sid         : sid_t;
    group       : group_t;
    mark        : mark_t;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- ck_wr side of the FIFO
  rst_wr_in     : boolean;
  rst_wr_sync   : boolean;
  wr_req        : boolean;
  wr_run        : boolean;
  cleared       : boolean;
  wr_ptr        : ptr_t;
  ack_sync      : boolean;
  rd_ptr_sync   : ptr_t;
  fifo          : array [slot_t] of burst_t;

  -- ck_core side of the FIFO, cleared only by the handshake
  req_sync      : boolean;
  ack           : boolean;
  rd_ptr        : ptr_t;
  wr_ptr_sync   : ptr_t;
  run_sync      : boolean;

  -- core
  rst_core_in   : boolean;
  core          : core_t;
  loaded        : boolean;
  count         : array [sid_t] of count_t;
  hold          : array [sid_t] of boolean;
  last_pair     : array [group_t] of pair_t;
  buffer        : array [sid_t] of buffer_t;

  -- scoreboard
  watch         : array [mark_t] of watch_t;
  watch_sid     : sid_t;
  host_reset    : boolean;
  wr_ptr_moving : boolean;
  rd_ptr_moving : boolean;
  rd_ptr_old    : boolean;
  draining      : boolean;

-- --------------------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------------------

function group_of(s : sid_t) : group_t;
begin
  return s / 2;
end;

function pair_of(s : sid_t) : pair_t;
begin
  return s % 2;
end;

function present(g : group_t; p : pair_t) : boolean;
begin
  return 2 * g + p < SIDS;
end;

function sid_of(g : group_t; p : pair_t) : sid_t;
begin
  return 2 * g + p;
end;

function fill(w : ptr_t; r : ptr_t) : ptr_t;
begin
  return (w + PTR_STATES - r) % PTR_STATES;
end;

function hw_rdy() : boolean;
begin
  return wr_run & !rst_wr_sync & fill(wr_ptr, rd_ptr_sync) != FIFO_DEPTH;
end;

function head_open() : boolean;
begin
  return !req_sync & (!CLEAR_WAIT | !ack) & (!RUN_SYNC | run_sync);
end;

function head_vld() : boolean;
begin
  return head_open() & rd_ptr != wr_ptr_sync;
end;

function may_send(s : sid_t; m : mark_t) : boolean;
begin
  if m = PLAIN then
    return true;
  elsif m = FIRST then
    return watch[FIRST] = UNUSED & watch[SECOND] = UNUSED;
  else
    return watch[FIRST] != UNUSED & watch[SECOND] = UNUSED & s = watch_sid;
  end;
end;

function copies(m : mark_t) : copies_t;
var
  n : copies_t;
begin
  n := 0;
  for e : slot_t do
    if !isundefined(fifo[e].sid) then
      if fifo[e].mark = m then
        n := n + 1;
      end;
    end;
  end;
  for s : sid_t do
    for i : index_t do
      if i < buffer[s].used then
        if buffer[s].entry[i] = m then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function fifo_entries() : copies_t;
var
  n : copies_t;
begin
  n := 0;
  for e : slot_t do
    if !isundefined(fifo[e].sid) then
      n := n + 1;
    end;
  end;
  return n;
end;

function drained() : boolean;
var
  empty : boolean;
begin
  empty := fifo_entries() = 0;
  for s : sid_t do
    empty := empty & buffer[s].used = 0;
  end;
  return empty;
end;

-- --------------------------------------------------------------------------
-- Scoreboard
-- --------------------------------------------------------------------------

procedure tidy_watch();
begin
  if watch[FIRST] != LIVE & watch[SECOND] != LIVE then
    watch[FIRST] := UNUSED;
    watch[SECOND] := UNUSED;
    undefine watch_sid;
  end;
end;

procedure drop(m : mark_t);
begin
  if m != PLAIN then
    assert watch[m] = LIVE "burst discarded twice";
    watch[m] := GONE;
  end;
end;

procedure leave(l : launch_t);
begin
  assert group_of(l.sid) = l.group "burst leaves on the wrong group";
  if l.mark != PLAIN then
    assert watch[l.mark] = LIVE "burst leaves twice";
    assert l.sid = watch_sid "burst leaves under another SID";
    if l.mark = SECOND then
      assert watch[FIRST] != LIVE "bursts of one SID leave out of order";
    end;
    watch[l.mark] := GONE;
  end;
end;

procedure clear_buffers();
begin
  for s : sid_t do
    for i : index_t do
      if i < buffer[s].used then
        drop(buffer[s].entry[i]);
      end;
    end;
    buffer[s].used := 0;
    undefine buffer[s].entry;
  end;
end;

-- --------------------------------------------------------------------------
-- Start: power-up, every reset asserted, FIFO pointers at 0
-- --------------------------------------------------------------------------

ruleset cleared_start : boolean do
startstate "power-up"
begin
  rst_wr_in := true;
  rst_wr_sync := true;
  wr_req := false;
  wr_run := false;
  cleared := RUN_SYNC & cleared_start;
  wr_ptr := 0;
  ack_sync := false;
  rd_ptr_sync := 0;
  undefine fifo;

  req_sync := false;
  ack := false;
  rd_ptr := 0;
  wr_ptr_sync := 0;
  run_sync := false;

  rst_core_in := true;
  core := CORE_RESET;
  loaded := false;
  for s : sid_t do
    count[s] := 0;
    hold[s] := false;
    buffer[s].used := 0;
    undefine buffer[s].entry;
  end;
  for g : group_t do
    last_pair[g] := 0;
  end;

  for m : mark_t do
    watch[m] := UNUSED;
  end;
  undefine watch_sid;
  host_reset := true;
  wr_ptr_moving := false;
  rd_ptr_moving := false;
  rd_ptr_old := false;
  draining := false;
end;
end;

-- --------------------------------------------------------------------------
-- ck_wr edge: host write and the write side of the clear handshake
-- --------------------------------------------------------------------------

ruleset push : boolean; s : sid_t; m : mark_t do
  rule "ck_wr edge"
    (push & hw_rdy() & may_send(s, m) & !draining) | (!push & s = 0 & m = PLAIN)
  ==>
  var
    next_req : boolean;
    next_run : boolean;
    next_clr : boolean;
    next_ptr : ptr_t;
    e        : slot_t;
  begin
    -- host write
    if push then
      e := wr_ptr % FIFO_DEPTH;
      assert isundefined(fifo[e].sid) "host write into an occupied FIFO entry";
      fifo[e].sid := s;
      fifo[e].mark := m;
      if m != PLAIN then
        watch[m] := LIVE;
        watch_sid := s;
      end;
    end;

    -- request
    if wr_req then
      next_req := !(ack_sync & !rst_wr_sync);
    else
      next_req := (rst_wr_sync | (RUN_SYNC & !wr_run & !cleared))
                  & (!REQ_WAITS_ACK | !ack_sync);
    end;

    -- own request acknowledged since the host reset
    next_clr := RUN_SYNC & !rst_wr_sync & (cleared | (wr_req & ack_sync));

    -- run
    next_run := !rst_wr_sync & !wr_req & !ack_sync & (wr_run | !RUN_SYNC | cleared);

    -- write pointer
    if ack_sync then
      if wr_ptr != 0 then
        wr_ptr_moving := true;
      end;
      next_ptr := 0;
    elsif push then
      next_ptr := (wr_ptr + 1) % PTR_STATES;
      if !wr_ptr_moving then
        wr_ptr_sync := next_ptr;
      end;
    else
      next_ptr := wr_ptr;
    end;

    -- port reopens
    if next_run & !wr_run then
      assert next_ptr = 0 & rd_ptr = 0 & fifo_entries() = 0
             "host port reopens before both FIFO sides have cleared";
      host_reset := false;
    end;

    wr_req := next_req;
    wr_run := next_run;
    cleared := next_clr;
    wr_ptr := next_ptr;
    if !rst_wr_in then
      rst_wr_sync := false;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- ck_core edge: FIFO read side, scheduler, SID buffers, launch
-- --------------------------------------------------------------------------

-- The slot input names the group whose burst slot starts at this edge, or 2
-- when no slot is free (reserved, or masked for both SIDs).

ruleset slot : 0 .. 2 do
  rule "ck_core edge"
  var
    top_reset : boolean;
    normal    : boolean;
    want      : array [pair_t] of boolean;
    grant     : boolean;
    take      : pair_t;
    grant_sid : sid_t;
    pop       : boolean;
    head_sid  : sid_t;
    e         : slot_t;
    mark      : mark_t;
    out       : launch_t;
    next_core : core_t;
  begin
    top_reset := rst_core_in | core != CORE_RUN;
    normal := core = CORE_RUN;
    grant := false;
    pop := false;

    -- top reset
    if top_reset then
      clear_buffers();
    end;

    -- grant
    if normal & slot < 2 then
      for q : pair_t do
        want[q] := false;
        if present(slot, q) then
          want[q] := count[sid_of(slot, q)] > 0 & !hold[sid_of(slot, q)] & loaded;
        end;
      end;
      grant := want[0] | want[1];
      take := 0;
      if want[0] & want[1] then
        take := 1 - last_pair[slot];
        if head_vld() then
          e := rd_ptr % FIFO_DEPTH;
          if !isundefined(fifo[e].sid) then
            if group_of(fifo[e].sid) = slot then
              take := 1 - pair_of(fifo[e].sid);
            end;
          end;
        end;
      elsif want[1] then
        take := 1;
      end;
      grant_sid := sid_of(slot, take);
    end;

    -- pop
    if normal & head_vld() then
      e := rd_ptr % FIFO_DEPTH;
      assert !isundefined(fifo[e].sid) "core takes a FIFO entry that holds no burst";
      head_sid := fifo[e].sid;
      pop := count[head_sid] < BUF_DEPTH & !(grant & grant_sid = head_sid);
    end;

    -- read and launch
    if grant then
      last_pair[slot] := take;
      if !top_reset then
        assert buffer[grant_sid].used > 0 "read of an empty SID buffer";
        out.sid := grant_sid;
        out.group := slot;
        out.mark := buffer[grant_sid].entry[0];
        leave(out);
        for i : index_t do
          if i + 1 < buffer[grant_sid].used then
            buffer[grant_sid].entry[i] := buffer[grant_sid].entry[i + 1];
          end;
        end;
        buffer[grant_sid].used := buffer[grant_sid].used - 1;
        undefine buffer[grant_sid].entry[buffer[grant_sid].used];
      end;
      count[grant_sid] := count[grant_sid] - 1;
    end;

    -- write
    if pop then
      mark := fifo[e].mark;
      undefine fifo[e];
      if top_reset then
        assert DROP_TAKEN "core reset loses a burst taken from the FIFO";
        drop(mark);
      else
        if grant then
          assert head_sid != grant_sid "write and read of one SID buffer in one cycle";
        end;
        assert buffer[head_sid].used < BUF_DEPTH "write into a full SID buffer";
        buffer[head_sid].entry[buffer[head_sid].used] := mark;
        buffer[head_sid].used := buffer[head_sid].used + 1;
      end;
      count[head_sid] := count[head_sid] + 1;
    end;

    -- partition reset
    if !normal then
      for s : sid_t do
        count[s] := 0;
        hold[s] := false;
      end;
      for q : group_t do
        last_pair[q] := 0;
      end;
      loaded := false;
    end;

    -- FIFO read side
    if req_sync then
      if rd_ptr != 0 then
        rd_ptr_moving := true;
        rd_ptr_old := false;
      end;
      for f : slot_t do
        if !isundefined(fifo[f].sid) then
          assert host_reset "FIFO entries discarded without a host reset";
          drop(fifo[f].mark);
          undefine fifo[f];
        end;
      end;
      rd_ptr := 0;
      if !ACK_WAITS_CORE_RESET | core != CORE_RESET then
        ack := true;
      end;
    else
      if pop then
        rd_ptr := (rd_ptr + 1) % PTR_STATES;
        if !rd_ptr_moving then
          rd_ptr_sync := rd_ptr;
        end;
      end;
      if CLEAR_WAIT & !RUN_SYNC then
        ack := ack & wr_ptr_sync != 0;
      else
        ack := false;
      end;
    end;

    -- reset sequence
    if core = CORE_RUN then
      if rst_core_in then
        next_core := CORE_TOP_RESET;
      else
        next_core := CORE_RUN;
      end;
    elsif core = CORE_TOP_RESET then
      next_core := CORE_RESET;
    elsif rst_core_in then
      next_core := CORE_RESET;
    else
      next_core := CORE_RUN;
    end;

    core := next_core;
    tidy_watch();
  end;
end;

-- --------------------------------------------------------------------------
-- Synchronizers
-- --------------------------------------------------------------------------

-- A pointer step is seen at once on the far side, because a step that is
-- late only makes that side more cautious. A clear crosses with a delay of
-- its own. A synchronizer settles in 2 to 3 cycles of its receiving clock,
-- less than a handshake round trip. So a write pointer that stopped before
-- the request rose is seen before the acknowledge returns, and a read
-- pointer clear that was under way when the write side saw ack rise is seen
-- before the write side sees ack fall.

-- wr_run falls at the latest one ck_wr edge after wr_req rises, so its
-- fall is seen before the fall of the request that ends the clear.

rule "wr_req crosses to ck_core"
  req_sync != wr_req & (wr_req | !(run_sync & !wr_run))
==>
begin
  req_sync := wr_req;
end;

rule "ack crosses to ck_wr"
  ack_sync != ack
  & (ack -> (wr_ptr_sync = wr_ptr & !wr_ptr_moving))
  & (!ack -> !(rd_ptr_moving & rd_ptr_old))
==>
begin
  if ack then
    assert wr_req "acknowledge with no request";
    rd_ptr_old := rd_ptr_moving;
  end;
  ack_sync := ack;
end;

-- wr_run rises at least 5 ck_core edges after the write pointer was
-- cleared, and the cleared pointer crosses within 4, so the rise of the run
-- flag is seen after it.

rule "wr_run crosses to ck_core"
  RUN_SYNC & run_sync != wr_run & (wr_run -> !wr_ptr_moving)
==>
begin
  run_sync := wr_run;
end;

rule "cleared wr_ptr crosses to ck_core"
  wr_ptr_moving
==>
begin
  wr_ptr_sync := wr_ptr;
  wr_ptr_moving := false;
end;

rule "cleared rd_ptr crosses to ck_wr"
  rd_ptr_moving
==>
begin
  rd_ptr_sync := rd_ptr;
  rd_ptr_moving := false;
  rd_ptr_old := false;
  draining := false;
end;

-- --------------------------------------------------------------------------
-- Resets, image and holds
-- --------------------------------------------------------------------------

rule "rst_wr_n asserts"
  !rst_wr_in & !draining
==>
begin
  rst_wr_in := true;
  rst_wr_sync := true;
  host_reset := true;
end;

rule "rst_wr_n releases"
  rst_wr_in
==>
begin
  rst_wr_in := false;
end;

rule "rst_core_n asserts"
  !rst_core_in & !draining
==>
begin
  rst_core_in := true;
end;

rule "rst_core_n releases"
  rst_core_in & core = CORE_RESET
==>
begin
  rst_core_in := false;
end;

rule "image loaded"
  core = CORE_RUN & !rst_core_in & !loaded
==>
begin
  loaded := true;
end;

-- A hold is applied only while the buffer is full, where it stops the FIFO
-- head. A held SID cannot drain, so the held states stay few.

ruleset s : 0 .. 0 do
  rule "hold or release"
    core = CORE_RUN & !rst_core_in & (hold[s] | (!draining & count[s] = BUF_DEPTH))
  ==>
  begin
    hold[s] := !hold[s];
  end;
end;

-- From any state with no reset asserted the block is left to drain: no new
-- bursts or resets, and holds are only released. Traffic resumes once it is
-- idle, so an idle block is not taken for a deadlock.

rule "drain"
  !draining & !rst_wr_in & !rst_core_in
==>
begin
  draining := true;
end;

rule "resume"
  draining & drained() & hw_rdy() & loaded
==>
begin
  draining := false;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "every followed burst is held in exactly one place"
  forall m : mark_t do
    m = PLAIN | copies(m) = (watch[m] = LIVE ? 1 : 0)
  end;

invariant "scheduler counts match the SID buffers"
  forall s : sid_t do
    core != CORE_RUN
    | count[s] = buffer[s].used
  end;

invariant "core never reads a write pointer that is being cleared"
  !(wr_ptr_moving & core = CORE_RUN & head_open());

invariant "write side never reads a read pointer that is being cleared"
  !(rd_ptr_moving & wr_run & !rst_wr_sync);

invariant "FIFO entries lie between the pointers"
  (req_sync | ack | wr_req | ack_sync)
  | forall f : slot_t do
      !isundefined(fifo[f].sid)
      = ((f + FIFO_DEPTH - rd_ptr % FIFO_DEPTH) % FIFO_DEPTH < fill(wr_ptr, rd_ptr))
    end;

liveness "block drains without a reset, with the port open and an image loaded"
  draining & drained() & hw_rdy() & loaded;

cover "two followed bursts of one SID in flight"
  watch[FIRST] = LIVE & watch[SECOND] = LIVE;

cover "host reset discards the second while the first is kept"
  watch[FIRST] = LIVE & watch[SECOND] = GONE;

cover "core reset drops the first while the second waits"
  watch[FIRST] = GONE & watch[SECOND] = LIVE & fifo_entries() > 0 & core != CORE_RUN;

cover "FIFO head blocked by a full SID buffer"
  core = CORE_RUN & head_vld() & !isundefined(fifo[rd_ptr % FIFO_DEPTH].sid)
  & count[fifo[rd_ptr % FIFO_DEPTH].sid] = BUF_DEPTH;

cover "held SID with a full buffer at the FIFO head"
  core = CORE_RUN & hold[0] & head_vld() & !isundefined(fifo[rd_ptr % FIFO_DEPTH].sid)
  & fifo[rd_ptr % FIFO_DEPTH].sid = 0;

cover "write pointer clear in flight"
  wr_ptr_moving;

cover "read pointer clear in flight"
  rd_ptr_moving;

cover "host reset during the return of the last acknowledge"
  rst_wr_sync & !wr_req & ack_sync;

cover "core reset during a FIFO clear"
  core != CORE_RUN & (wr_req | ack);
