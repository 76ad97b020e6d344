-- ==========================================================================
-- wds_clear.m : host FIFO clear, register by register
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  DEPTH         : 8;
  ONES          : (1 << DEPTH) - 1;

  -- Destination edges that a synchronizer's first flop may stay behind a
  -- changed input. At 1 every crossing takes 2 or 3 destination edges.
  LATE_EDGES    : 1;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------

type
  -- The bits of a pointer copy, bit i of the RTL vector as bit i here. The
  -- value ONES + 1 never occurs. It is in the range because rumur passes a
  -- parameter of a 256-value range wrongly.
  vec_t         : 0 .. ONES + 1;

  -- wr_ptr and rd_ptr only ever hold Johnson codes, so each is kept as the
  -- step count of its code and expanded to bits where the RTL reads it.
  step_t        : 0 .. 2 * DEPTH - 1;

  slot_t        : 0 .. DEPTH - 1;
  late_t        : 0 .. LATE_EDGES;
  lates_t       : array [slot_t] of late_t;

  -- the clock whose edge has just fired, while its first flops settle
  edge_t        : enum { SETTLED, CK_WR, CK_CORE };

  -- OLD data was written before the last host reset. The core may still
  -- read it until its side of the FIFO clears.
  entry_t       : enum { EMPTY, OLD, LIVE };

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- ck_wr side
  rst_in        : boolean;
  rst_meta_n    : boolean;
  rst_late      : late_t;
  wr_rst_n      : boolean;
  wr_req        : boolean;
  ack_seen      : boolean;
  wr_run        : boolean;
  wr_ptr        : step_t;
  ack_meta      : boolean;
  ack_late      : late_t;
  ack_sync      : boolean;
  rd_meta       : vec_t;
  rd_late       : lates_t;
  rd_ptr_sync   : vec_t;

  -- ck_core side
  req_meta      : boolean;
  req_late      : late_t;
  req_sync      : boolean;
  ack           : boolean;
  rd_ptr        : step_t;
  wr_meta       : vec_t;
  wr_late       : lates_t;
  wr_ptr_sync   : vec_t;

  -- first flops that took a changed input at the last edge
  edge          : edge_t;
  fresh_rst     : boolean;
  fresh_ack     : boolean;
  fresh_req     : boolean;
  fresh_bus     : vec_t;

  -- scoreboard
  entry         : array [slot_t] of entry_t;

-- --------------------------------------------------------------------------
-- Johnson code
-- --------------------------------------------------------------------------

function code(k : step_t) : vec_t;
begin
  if k <= DEPTH then
    return (1 << k) - 1;
  else
    return ONES + 1 - (1 << (k - DEPTH));
  end;
end;

-- A code is a run of ones from bit 0 or a run of ones up to the top bit,
-- so p + 1 or 2^DEPTH - p is a power of two. Each & has a sum on its left,
-- because rumur reads & after a bare name as a boolean AND.
function is_code(p : vec_t) : boolean;
begin
  return ((p + 1) & p) = 0 | ((ONES + 1 - p) & (ONES - p)) = 0;
end;

function fill() : step_t;
begin
  return (wr_ptr + 2 * DEPTH - rd_ptr) % (2 * DEPTH);
end;

-- --------------------------------------------------------------------------
-- Combinational outputs
-- --------------------------------------------------------------------------

function full() : boolean;
begin
  return code(wr_ptr) = (ONES ^ rd_ptr_sync);
end;

function head_vld() : boolean;
begin
  return !req_sync & !ack & code(rd_ptr) != wr_ptr_sync;
end;

-- --------------------------------------------------------------------------
-- Synchronizers
-- --------------------------------------------------------------------------

-- A first flop takes a changed input at the edge and is marked fresh. A
-- fresh flop may then fall back to its old value before any other edge,
-- which stands for an input inside the sampling window. A flop falls back
-- at most LATE_EDGES edges in a row, and a change of its input restarts
-- the count, because the new value may again arrive inside the window.

procedure sample(d : boolean; var meta : boolean; var q : boolean; var late : late_t;
                 var fresh : boolean);
begin
  q := meta;
  fresh := d != meta & late < LATE_EDGES;
  if !fresh then
    late := 0;
  end;
  meta := d;
end;

procedure sample_bus(d : vec_t; var meta : vec_t; var q : vec_t; var late : lates_t);
var
  differ : vec_t;
begin
  differ := d ^ meta;
  q := meta;
  meta := d;
  fresh_bus := 0;
  for i : slot_t do
    if (differ >> i) % 2 = 1 & late[i] < LATE_EDGES then
      fresh_bus := fresh_bus + (1 << i);
    else
      late[i] := 0;
    end;
  end;
end;

procedure input_changed(changed : vec_t; var late : lates_t);
begin
  for i : slot_t do
    if (changed >> i) % 2 = 1 then
      late[i] := 0;
    end;
  end;
end;

procedure settle();
begin
  for i : slot_t do
    if (fresh_bus >> i) % 2 = 1 then
      if edge = CK_WR then
        rd_late[i] := 0;
      else
        wr_late[i] := 0;
      end;
    end;
  end;
  if fresh_rst then
    rst_late := 0;
  end;
  if fresh_ack then
    ack_late := 0;
  end;
  if fresh_req then
    req_late := 0;
  end;
  fresh_rst := false;
  fresh_ack := false;
  fresh_req := false;
  fresh_bus := 0;
  edge := SETTLED;
end;

-- --------------------------------------------------------------------------
-- Scoreboard
-- --------------------------------------------------------------------------

function entries_match() : boolean;
var
  used : step_t;
begin
  used := fill();
  if used > DEPTH then
    return false;
  end;
  for f : slot_t do
    if (entry[f] != EMPTY) != ((f + 2 * DEPTH - rd_ptr) % DEPTH < used) then
      return false;
    end;
  end;
  return true;
end;

procedure host_reset();
begin
  for f : slot_t do
    if entry[f] = LIVE then
      entry[f] := OLD;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- ck_wr edge
-- --------------------------------------------------------------------------

-- The three views of wr_rst_n differ only at an edge that the asynchronous
-- reset assertion reaches inside the sampling window.

procedure ck_wr_edge(hw_vld : boolean; req_rst_n : boolean; run_rst_n : boolean;
                     push_rst_n : boolean);
var
  write     : boolean;
  push      : boolean;
  slot      : slot_t;
  next_req  : boolean;
  next_seen : boolean;
  next_run  : boolean;
  next_ptr  : step_t;
begin
  -- write and push
  write := hw_vld & !full() & wr_run;
  push := write & push_rst_n;
  slot := wr_ptr % DEPTH;
  if write then
    assert entry[slot] = EMPTY "host writes an entry that holds unread data";
    cover "entry written at an edge whose push sees the reset" !push_rst_n;
  end;
  if push then
    entry[slot] := LIVE;
  end;

  -- clear request
  if !req_rst_n then
    next_req := !(ack_sync & !wr_req);
  elsif ack_sync & ack_seen then
    next_req := false;
  else
    next_req := wr_req;
  end;
  if next_req != wr_req then
    req_late := 0;
  end;
  next_seen := ack_sync;

  -- run flag
  next_run := run_rst_n & !wr_req & !ack_sync;

  -- write pointer
  if ack_sync then
    next_ptr := 0;
  elsif push then
    next_ptr := (wr_ptr + 1) % (2 * DEPTH);
  else
    next_ptr := wr_ptr;
  end;
  if next_ptr != wr_ptr then
    input_changed(code(next_ptr) ^ code(wr_ptr), wr_late);
  end;

  -- restart
  -- rd_meta is checked because it loads the rd_ptr_sync that the first
  -- write after the restart compares against.
  if next_run & !wr_run then
    assert next_ptr = 0 & rd_ptr = 0 & rd_meta = 0
           "host restarts before the pointers and rd_meta have cleared";
    cover "host restarts after a clear" true;
  end;

  -- synchronizers
  sample(!rst_in, rst_meta_n, wr_rst_n, rst_late, fresh_rst);
  sample(ack, ack_meta, ack_sync, ack_late, fresh_ack);
  sample_bus(code(rd_ptr), rd_meta, rd_ptr_sync, rd_late);
  if fresh_bus != 0 | fresh_rst | fresh_ack then
    edge := CK_WR;
  end;

  ack_seen := next_seen;
  wr_req := next_req;
  wr_run := next_run;
  wr_ptr := next_ptr;
end;

ruleset hw_vld : boolean do
  rule "ck_wr edge"
    edge = SETTLED
  ==>
  begin
    ck_wr_edge(hw_vld, wr_rst_n, wr_rst_n, wr_rst_n);
  end;
end;

-- --------------------------------------------------------------------------
-- ck_core edge
-- --------------------------------------------------------------------------

ruleset pop : boolean do
  rule "ck_core edge"
    edge = SETTLED
  ==>
  var
    step     : boolean;
    slot     : slot_t;
    next_ack : boolean;
    next_rd  : step_t;
  begin
    -- pop
    step := pop & head_vld();
    slot := rd_ptr % DEPTH;
    if step then
      assert entry[slot] != EMPTY "core pops an entry with no data written since the clear";
      cover "core pops data written before a host reset" entry[slot] = OLD;
      entry[slot] := EMPTY;
    end;

    -- read pointer
    if req_sync then
      for f : slot_t do
        assert entry[f] != LIVE "core discards data written after the last host reset";
        cover "core discards data written before a host reset" entry[f] = OLD;
        entry[f] := EMPTY;
      end;
      next_rd := 0;
    elsif step then
      next_rd := (rd_ptr + 1) % (2 * DEPTH);
    else
      next_rd := rd_ptr;
    end;
    if next_rd != rd_ptr then
      input_changed(code(next_rd) ^ code(rd_ptr), rd_late);
    end;

    -- acknowledge
    next_ack := req_sync;
    if next_ack != ack then
      ack_late := 0;
    end;

    -- synchronizers
    sample(wr_req, req_meta, req_sync, req_late, fresh_req);
    sample_bus(code(wr_ptr), wr_meta, wr_ptr_sync, wr_late);
    if fresh_bus != 0 | fresh_req then
      edge := CK_CORE;
    end;

    ack := next_ack;
    rd_ptr := next_rd;
  end;
end;

-- --------------------------------------------------------------------------
-- First flops resolving late
-- --------------------------------------------------------------------------

ruleset i : slot_t do
  rule "rd_meta bit resolves late"
    edge = CK_WR & (fresh_bus >> i) % 2 = 1
  ==>
  begin
    rd_meta := rd_meta ^ (1 << i);
    rd_late[i] := rd_late[i] + 1;
    fresh_bus := fresh_bus - (1 << i);
  end;
end;

ruleset i : slot_t do
  rule "wr_meta bit resolves late"
    edge = CK_CORE & (fresh_bus >> i) % 2 = 1
  ==>
  begin
    wr_meta := wr_meta ^ (1 << i);
    wr_late[i] := wr_late[i] + 1;
    fresh_bus := fresh_bus - (1 << i);
  end;
end;

rule "rst_meta_n resolves late"
  edge = CK_WR & fresh_rst
==>
begin
  rst_meta_n := !rst_meta_n;
  rst_late := rst_late + 1;
  fresh_rst := false;
end;

rule "ack_meta resolves late"
  edge = CK_WR & fresh_ack
==>
begin
  ack_meta := !ack_meta;
  ack_late := ack_late + 1;
  fresh_ack := false;
end;

rule "req_meta resolves late"
  edge = CK_CORE & fresh_req
==>
begin
  req_meta := !req_meta;
  req_late := req_late + 1;
  fresh_req := false;
end;

rule "first flops settle"
  edge != SETTLED
==>
begin
  settle();
end;

-- --------------------------------------------------------------------------
-- Host reset
-- --------------------------------------------------------------------------

-- A reset that finds wr_req or ack_sync up follows an earlier one whose
-- clear has not finished.
procedure reset_covers();
begin
  cover "host reset again before the core sees the request"
    wr_req & !req_sync & !ack & !ack_sync;
  cover "host reset again while the request and acknowledge are up" wr_req & ack_sync;
  cover "host reset again while the acknowledge is up and the request has fallen"
    !wr_req & ack_sync;
  cover "host reset with data in the FIFO" wr_run & wr_ptr != rd_ptr;
end;

procedure assert_reset();
begin
  rst_in := true;
  rst_meta_n := false;
  rst_late := 0;
  fresh_rst := false;
  wr_rst_n := false;
  host_reset();
end;

rule "rst_wr_n asserts"
  edge = SETTLED & !rst_in
==>
begin
  reset_covers();
  assert_reset();
end;

rule "rst_wr_n releases"
  edge = SETTLED & rst_in
==>
begin
  rst_in := false;
  rst_late := 0;
end;

-- Each register that wr_rst_n feeds may see it before or after the fall.

ruleset hw_vld : boolean; req_new : boolean; run_new : boolean; push_new : boolean do
  rule "rst_wr_n asserts inside a ck_wr edge"
    edge = SETTLED & !rst_in & wr_rst_n & !(req_new = run_new & run_new = push_new)
  ==>
  begin
    reset_covers();
    ck_wr_edge(hw_vld, !req_new, !run_new, !push_new);
    assert_reset();
    if fresh_bus = 0 & !fresh_ack then
      edge := SETTLED;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Power-up: host reset asserted, flops at 0
-- --------------------------------------------------------------------------

startstate "power-up"
begin
  rst_in := true;
  rst_meta_n := false;
  rst_late := 0;
  wr_rst_n := false;
  wr_req := false;
  ack_seen := false;
  wr_run := false;
  wr_ptr := 0;
  ack_meta := false;
  ack_late := 0;
  ack_sync := false;
  rd_meta := 0;
  rd_ptr_sync := 0;

  req_meta := false;
  req_late := 0;
  req_sync := false;
  ack := false;
  rd_ptr := 0;
  wr_meta := 0;
  wr_ptr_sync := 0;

  for i : slot_t do
    rd_late[i] := 0;
    wr_late[i] := 0;
    entry[i] := EMPTY;
  end;

  edge := SETTLED;
  fresh_rst := false;
  fresh_ack := false;
  fresh_req := false;
  fresh_bus := 0;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "head valid only over data written since the clear"
  head_vld() -> entry[rd_ptr % DEPTH] != EMPTY;

invariant "FIFO entries lie between the pointers"
  req_sync | ack | ack_sync | entries_match();

cover "write and pop after a clear"
  rd_ptr != 0;

cover "FIFO full"
  full() & fill() = DEPTH;

cover "request seen to fall before the cleared write pointer has crossed"
  !req_sync & ack & wr_ptr_sync != 0;

cover "write pointer copy that is no Johnson code"
  !is_code(wr_ptr_sync);

cover "read pointer copy that is no Johnson code"
  !is_code(rd_ptr_sync);
