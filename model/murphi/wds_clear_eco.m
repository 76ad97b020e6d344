-- ==========================================================================
-- wds_clear_eco.m : patched host FIFO clear, register by register
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  -- The RTL has 8 entries. The model has 5, because at 8 the run with
  -- LATE_EDGES at 2 takes over an hour.
  DEPTH         : 5;
  ONES          : (1 << DEPTH) - 1;

  -- Destination edges that a synchronizer's first flop may stay behind a
  -- changed input. Every crossing takes 2 to LATE_EDGES + 2 destination
  -- edges.
  LATE_EDGES    : 2;

  -- Power-up from an unknown state, with every reset asserted. Each reset
  -- input is held for at least RESET_EDGES edges of its own clock, and no
  -- pop that the core keeps may come before ck_core edge FIRST_POP. Until
  -- the first clear has ended, each clock keeps a period of 1 to PERIOD
  -- units and its phase, and a first flop stays behind its input for at
  -- most POWER_UP_LATE edges.
  -- REQUEST_PULSE admits starts with a request pulse in the core's request
  -- synchronizer, PULSE_ONLY keeps only those (the first stage 1, the
  -- second 0), and ONLY_RATIO below 7 keeps the starts of one clock ratio.
  -- START_ROW at 8 or 9 keeps only the starts that row E8 or E9 of the
  -- design review names, and 0 keeps every start.
  RESET_EDGES   : 8;
  FIRST_POP     : 15;
  PERIOD        : 3;
  POWER_UP_LATE : 2;
  REQUEST_PULSE : true;
  PULSE_ONLY    : false;
  ONLY_RATIO    : 7;
  START_ROW     : 0;

  -- start ruleset ranges, so that the narrowed starts are not enumerated
  -- many times over
  RATIO_STARTS  : (ONLY_RATIO < 7 ? 0 : 6);
  STEP_STARTS   : (START_ROW = 0 ? 2 * DEPTH - 1 : 0);

  -- Restart bounds in hundredths of a cycle of the slower clock, from the
  -- later release of both reset inputs at power-up, and from the release
  -- of a later host reset that found the handshake at rest or the last
  -- clear still under way. A host reset that a core reset overlaps is not
  -- timed, nor is any reset after the power-up unless KEEP_RATIO is set.
  READY_POWER_UP : 2100;
  READY_AT_REST  : 1400;
  READY_IN_CLEAR : 2010;
  READY_LIMIT    : 3 * (READY_POWER_UP + READY_AT_REST + READY_IN_CLEAR) / 100;

  -- The clock ratio and phase of the start hold for the whole run, as the
  -- interface requires. False lets the clocks interleave freely once the
  -- first clear after power-up has ended.
  KEEP_RATIO    : true;

  -- Release 1.2 lets the acknowledge rise only while the synchronized core
  -- reset is released, and release 1.3 adds the run flag's synchronizer in
  -- front of the head, drops the acknowledge's wait for the write pointer
  -- copy and adds the write side's cleared flag. Both false give release
  -- 1.1. RUN_SYNC needs ACK_WAITS_CORE_RESET.
  ACK_WAITS_CORE_RESET : true;
  RUN_SYNC             : true;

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
  period_t      : 1 .. PERIOD;
  offset_t      : -2 * PERIOD .. 2 * PERIOD;
  ratio_t       : 0 .. 6;
  phase_t       : 0 .. 2 * PERIOD - 1;
  lates_t       : array [slot_t] of late_t;

  -- the clock whose edge has just fired, while its first flops settle
  edge_t        : enum { SETTLED, CK_WR, CK_CORE };

  -- the reset from whose release the host's restart is timed
  timing_t      : enum { UNTIMED, POWER_UP_RESET, RESET_AT_REST, RESET_IN_CLEAR };
  ready_t       : 0 .. READY_LIMIT + 1;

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
  cleared       : boolean;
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
  run_meta      : boolean;
  run_late      : late_t;
  run_sync      : boolean;

  -- core reset path: rst_core_n, the top's u_rst_core, rst_pc_n, the
  -- partition's u_rst_sync (core_rst_n of the FIFO) and the scheduler's run
  rst_core_in   : boolean;
  top_meta_n    : boolean;
  top_late      : late_t;
  top_sync_n    : boolean;
  rst_pc_n      : boolean;
  pc_meta_n     : boolean;
  core_rst_n    : boolean;
  sched_run     : boolean;

  -- first flops that took a changed input at the last edge
  edge          : edge_t;
  fresh_rst     : boolean;
  fresh_ack     : boolean;
  fresh_req     : boolean;
  fresh_run     : boolean;
  fresh_top     : boolean;
  fresh_bus     : vec_t;

  -- scoreboard
  entry         : array [slot_t] of entry_t;

  -- The request synchronizer's stages hold a sample of the current request
  -- (wr_req at 1, taken since it last rose), and the core has used such a
  -- sample at an edge.
  req_real_meta : boolean;
  req_real_sync : boolean;
  core_saw_req  : boolean;

  -- Bits of a pointer copy stage that still hold their power-up value.
  -- Such a bit is kept at 0 in the value. The read pointer copy's are
  -- checked unused, and the write pointer copy's take a value when they
  -- are first read.
  rd_meta_x     : vec_t;
  rd_sync_x     : vec_t;
  wr_meta_x     : vec_t;
  wr_sync_x     : vec_t;

  -- power-up from an unknown state, until its first clear has ended
  -- A unit of period is 2 ticks. offset is the time to the next ck_wr edge
  -- less the time to the next ck_core edge, in ticks, and stays odd, so
  -- that no two edges are due together. The moved flags mark the bits that
  -- the last edge of their clock changed.
  power_up      : boolean;
  restarted     : boolean;
  reset_edges   : 0 .. RESET_EDGES;
  core_edges    : 0 .. FIRST_POP;
  wr_period     : period_t;
  core_period   : period_t;
  offset        : offset_t;
  req_moved     : boolean;
  ack_moved     : boolean;
  run_moved     : boolean;
  wr_moved      : vec_t;
  rd_moved      : vec_t;

  -- restart timing
  ready_timing  : timing_t;
  ready_edges   : ready_t;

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

-- The sum on the left makes rumur read & as a bitwise AND.
function band(a : vec_t; b : vec_t) : vec_t;
begin
  return (a + 0) & b;
end;

function full() : boolean;
begin
  return code(wr_ptr) = (ONES ^ rd_ptr_sync);
end;

function head_vld() : boolean;
begin
  return (!RUN_SYNC | run_sync) & !req_sync & !ack & code(rd_ptr) != wr_ptr_sync;
end;

-- --------------------------------------------------------------------------
-- Core reset path
-- --------------------------------------------------------------------------

-- A pop at the next edge is kept only if the ingress takes it, with the
-- partition's reset released, and the top's SID buffer writes it one edge
-- later, with the top's synchronized reset released after this edge. A
-- pop that either misses is discarded with the SID buffers.
function core_ready() : boolean;
begin
  return sched_run & core_rst_n & top_meta_n;
end;

function core_idle() : boolean;
begin
  return !rst_core_in & top_meta_n & !fresh_top & top_sync_n & rst_pc_n & pc_meta_n
         & core_rst_n & sched_run;
end;

-- --------------------------------------------------------------------------
-- Power-up
-- --------------------------------------------------------------------------

-- The host has restarted since power-up, or the model started at 0. Covers
-- that a start state could reach by itself count only from then on.
function timed() : boolean;
begin
  return power_up | KEEP_RATIO;
end;

function after_restart() : boolean;
begin
  return !power_up | restarted;
end;

function handshake_idle() : boolean;
begin
  return wr_run & !wr_req & !ack_seen & !ack_meta & !ack_sync & !req_meta & !req_sync
         & !ack & (!RUN_SYNC | (run_meta & run_sync));
end;

-- Restart timing
-- The ck_wr edges after the release are counted up to the restart. A
-- restart at the nth of them comes less than n ck_wr cycles after the
-- release, and as close to n as the phase of the release allows, so it
-- counts as n * wr_period / max(wr_period, core_period) cycles of the
-- slower clock. The check fails at the first edge beyond the bound that
-- the host reaches without a restart.

function ready_bound() : ready_t;
var
  hundredths : 0 .. READY_POWER_UP + READY_AT_REST + READY_IN_CLEAR;
  slower     : period_t;
begin
  if ready_timing = POWER_UP_RESET then
    hundredths := READY_POWER_UP;
  elsif ready_timing = RESET_AT_REST then
    hundredths := READY_AT_REST;
  else
    hundredths := READY_IN_CLEAR;
  end;
  slower := (wr_period > core_period ? wr_period : core_period);
  return hundredths * slower / (100 * wr_period);
end;

procedure count_ready(restart : boolean);
begin
  if ready_timing != UNTIMED & !rst_in & !rst_core_in then
    ready_edges := ready_edges + 1;
    assert ready_edges <= ready_bound() "host restarts within the bound after the reset";
  end;
  if restart then
    cover "restart timed from the power-up release"
      ready_timing = POWER_UP_RESET & ready_edges > 0;
    cover "restart timed from a host reset at rest" ready_timing = RESET_AT_REST;
    cover "restart timed from a host reset in the last clear" ready_timing = RESET_IN_CLEAR;
    ready_timing := UNTIMED;
    ready_edges := 0;
  end;
end;

-- A host reset is timed only with the ratio kept and no core reset in its
-- clear.
function reset_timing() : timing_t;
begin
  if !KEEP_RATIO | !core_idle() then
    return UNTIMED;
  elsif handshake_idle() then
    return RESET_AT_REST;
  else
    return RESET_IN_CLEAR;
  end;
end;

procedure end_power_up();
begin
  assert rd_meta_x = 0 & rd_sync_x = 0 & wr_meta_x = 0 & wr_sync_x = 0
         "pointer copy keeps a power-up bit past the power-up";
  power_up := false;
  restarted := false;
  reset_edges := 0;
  ready_timing := UNTIMED;
  ready_edges := 0;
  core_edges := 0;
  if !KEEP_RATIO then
    wr_period := 1;
    core_period := 1;
    offset := 1;
  end;
  req_moved := false;
  ack_moved := false;
  run_moved := false;
  wr_moved := 0;
  rd_moved := 0;
end;

-- The power-up ends as soon as the host has restarted, the core reset path
-- and every flop of the handshake are at rest. Its counts are then
-- dropped, so that the states from then on are those of a start at 0. The
-- clocks keep their periods unless KEEP_RATIO is false.
procedure check_power_up();
begin
  if power_up & edge = SETTLED & restarted & core_idle() & handshake_idle() then
    cover "first clear after power-up ends" true;
    end_power_up();
  end;
end;

-- --------------------------------------------------------------------------
-- Synchronizers
-- --------------------------------------------------------------------------

-- A first flop takes a changed input at the edge and is marked fresh. A
-- fresh flop may then fall back to its old value before any other edge,
-- which stands for an input inside the sampling window. A flop falls back
-- at most LATE_EDGES edges in a row, and a change of its input restarts
-- the count, because the new value may again arrive inside the window.
-- During the power-up only an input bit that changed at the last edge of
-- its own clock can be inside the window, so near masks the others. A
-- first flop bit that still holds its power-up value may differ from its
-- input, so it may fall back to that value as well.

function late_limit() : late_t;
begin
  return (power_up ? POWER_UP_LATE : LATE_EDGES);
end;

procedure sample(d : boolean; near : boolean; var meta : boolean; var q : boolean;
                 var late : late_t; var fresh : boolean);
begin
  q := meta;
  fresh := d != meta & near & late < late_limit();
  if !fresh then
    late := 0;
  end;
  meta := d;
end;

procedure sample_bus(d : vec_t; near : vec_t; var meta : vec_t; var q : vec_t;
                     var late : lates_t; var meta_x : vec_t; var q_x : vec_t);
var
  differ : vec_t;
begin
  differ := d ^ meta;
  q := meta;
  q_x := meta_x;
  meta := d;
  fresh_bus := 0;
  for i : slot_t do
    if ((differ >> i) % 2 = 1 | (meta_x >> i) % 2 = 1) & (near >> i) % 2 = 1
       & late[i] < late_limit() then
      fresh_bus := fresh_bus + (1 << i);
    else
      late[i] := 0;
    end;
  end;
  meta_x := 0;
end;

-- A late bit takes the old value of its first flop, which the second flop
-- took at the same edge.
procedure fall_back(i : slot_t; var meta : vec_t; var meta_x : vec_t; q : vec_t;
                    q_x : vec_t);
begin
  if (meta >> i) % 2 = 1 then
    meta := meta - (1 << i);
  end;
  if (q_x >> i) % 2 = 1 then
    meta_x := meta_x + (1 << i);
  elsif (q >> i) % 2 = 1 then
    meta := meta + (1 << i);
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
  if fresh_run then
    run_late := 0;
  end;
  if fresh_top then
    top_late := 0;
  end;
  fresh_rst := false;
  fresh_ack := false;
  fresh_req := false;
  fresh_run := false;
  fresh_top := false;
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
                     push_rst_n : boolean; clr_rst_n : boolean);
var
  write     : boolean;
  push      : boolean;
  slot      : slot_t;
  next_req  : boolean;
  next_seen : boolean;
  next_run  : boolean;
  next_clr  : boolean;
  next_ptr  : step_t;
begin
  -- write and push
  -- Under the reset the power-up bits of rd_ptr_sync reach only an entry
  -- write without a push, which the scoreboard does not see.
  assert rd_sync_x = 0 | (!req_rst_n & !run_rst_n & !push_rst_n)
         "read pointer copy used before its power-up value is overwritten";
  write := hw_vld & !full() & wr_run;
  push := write & push_rst_n;
  slot := wr_ptr % DEPTH;
  if write then
    assert entry[slot] = EMPTY "host writes an entry that holds unread data";
    cover "entry written at an edge whose push sees the reset"
      after_restart() & !push_rst_n;
  end;
  if push then
    entry[slot] := LIVE;
  end;

  -- clear request
  if !req_rst_n then
    next_req := !(ack_sync & !wr_req);
  elsif ack_sync & ack_seen then
    if wr_req then
      assert core_saw_req | req_real_sync | req_real_meta
             "write side takes an acknowledge before the core has sampled its request";
    end;
    next_req := false;
  elsif !wr_run & !ack_sync & ((RUN_SYNC & !cleared) | rd_ptr_sync != 0) then
    cover "stopped write side asks for a clear" !wr_req;
    cover "request raised after an acknowledge that outlasted the host reset"
      RUN_SYNC & !wr_req & rd_ptr_sync = 0;
    next_req := true;
  else
    next_req := wr_req;
  end;
  if next_req != wr_req then
    req_late := 0;
  end;
  if next_req & !wr_req then
    core_saw_req := false;
  end;
  next_seen := ack_sync;

  -- own request acknowledged since the host reset
  if !RUN_SYNC | !clr_rst_n then
    next_clr := false;
  elsif wr_req & ack_sync & ack_seen then
    next_clr := true;
  else
    next_clr := cleared;
  end;

  -- run flag
  next_run := run_rst_n & !wr_req & !ack_sync
              & (wr_run | ((!RUN_SYNC | cleared) & rd_ptr_sync = 0));
  -- No cover of a host that waits here for rd_ptr_sync, as no run of
  -- release 1.3 at the ratios 1/3, 1 and 3 reaches one. The core clears
  -- rd_ptr at or before the edge that raises ack, or while a stale ack
  -- holds, and the clear crosses within 4 ck_wr edges, before the fall of
  -- ack can return. Releases 1.1 and 1.2 wait here only after power-up
  -- starts without a request pulse, which make no longer runs for them.
  if next_run != wr_run then
    run_late := 0;
  end;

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
    assert next_ptr = 0 & rd_ptr = 0 & rd_meta = 0 & rd_meta_x = 0
           "host restarts before the pointers and rd_meta have cleared";
    cover "host restarts after a clear" true;
  end;

  -- clock timing and power-up counts
  if timed() then
    offset := offset + 2 * wr_period;
  end;
  if rst_in & reset_edges < RESET_EDGES then
    reset_edges := reset_edges + 1;
  end;
  if power_up then
    if POWER_UP_LATE > 0 then
      req_moved := next_req != wr_req;
      run_moved := next_run != wr_run;
      wr_moved := code(next_ptr) ^ code(wr_ptr);
    end;
    if next_run & !wr_run then
      restarted := true;
    end;
  end;
  count_ready(next_run & !wr_run);

  -- synchronizers
  sample(!rst_in, true, rst_meta_n, wr_rst_n, rst_late, fresh_rst);
  sample(ack, !power_up | ack_moved, ack_meta, ack_sync, ack_late, fresh_ack);
  sample_bus(code(rd_ptr), (power_up ? rd_moved : ONES), rd_meta, rd_ptr_sync, rd_late,
             rd_meta_x, rd_sync_x);
  if fresh_bus != 0 | fresh_rst | fresh_ack then
    edge := CK_WR;
  end;

  ack_seen := next_seen;
  wr_req := next_req;
  wr_run := next_run;
  cleared := next_clr;
  wr_ptr := next_ptr;
end;

ruleset hw_vld : boolean do
  rule "ck_wr edge"
    edge = SETTLED & (!timed() | offset < 0)
  ==>
  begin
    ck_wr_edge(hw_vld, wr_rst_n, wr_rst_n, wr_rst_n, wr_rst_n);
    check_power_up();
  end;
end;

-- --------------------------------------------------------------------------
-- ck_core edge
-- --------------------------------------------------------------------------

-- The edge reads wr_ptr_sync for the head when the core may pop, and for
-- the acknowledge of releases 1.1 and 1.2 while it holds.
function wr_copy_read(pop : boolean) : boolean;
begin
  return (pop & sched_run & (!RUN_SYNC | run_sync) & !req_sync & !ack)
         | (!RUN_SYNC & ack & !req_sync);
end;

-- The power-up bits of wr_ptr_sync take the value guess when the edge
-- first reads them. After the first edge they are bits of wr_meta's
-- power-up value, of which wr_meta itself may still hold some after a
-- late edge, and those take the same value.
ruleset pop : boolean; guess : 0 .. ONES do
  rule "ck_core edge"
    edge = SETTLED & (!timed() | offset > 0)
    & (guess = 0 | (wr_copy_read(pop) & band(guess, ONES - wr_sync_x) = 0))
  ==>
  var
    step      : boolean;
    keep      : boolean;
    slot      : slot_t;
    next_ack  : boolean;
    next_rd   : step_t;
    next_pc_n : boolean;
  begin
    -- power-up value of the write pointer copy
    if wr_copy_read(pop) & wr_sync_x != 0 then
      if core_edges > 0 then
        assert band(wr_meta_x, ONES - wr_sync_x) = 0
               "wr_meta holds a power-up bit that wr_ptr_sync does not";
        wr_meta := wr_meta + band(guess, wr_meta_x);
        wr_meta_x := 0;
      end;
      wr_ptr_sync := wr_ptr_sync + guess;
      wr_sync_x := 0;
    end;
    assert wr_sync_x = 0 | !core_ready()
           "write pointer copy holds a power-up bit when the core may keep a pop";

    -- pop
    step := pop & sched_run & head_vld();
    keep := core_ready();
    if req_sync & req_real_sync then
      core_saw_req := true;
    end;
    slot := rd_ptr % DEPTH;
    if power_up then
      assert !core_ready() | core_edges + 1 >= FIRST_POP
             "core may keep a pop before the first edge allowed";
      cover "core may keep a pop from the first edge allowed"
        core_ready() & core_edges + 1 = FIRST_POP;
    end;
    if step then
      if keep then
        assert entry[slot] != EMPTY "core pops an entry with no data written since the clear";
        cover "core pops data written before a host reset" entry[slot] = OLD;
      else
        cover "core pops at power-up under the core reset" power_up;
        cover "burst taken by the core is discarded with the SID buffers"
          after_restart() & entry[slot] = LIVE;
      end;
      entry[slot] := EMPTY;
    end;

    -- read pointer
    -- A request seen again with the read pointer already at 0 and the head
    -- closed changes nothing, so the bursts written since stay in the FIFO.
    -- Data written before a host reset counts as discarded all the same, so
    -- that a later pop of it fails.
    if req_sync then
      for f : slot_t do
        if rd_ptr != 0 then
          assert entry[f] != LIVE "core discards data written after the last host reset";
        end;
        cover "core discards data written before a host reset" entry[f] = OLD;
        cover "request seen again over data written since the clear"
          rd_ptr = 0 & entry[f] = LIVE;
        if rd_ptr != 0 | entry[f] = OLD then
          entry[f] := EMPTY;
        end;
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
    if RUN_SYNC then
      next_ack := req_sync & (core_rst_n | ack);
    elsif ACK_WAITS_CORE_RESET then
      next_ack := (core_rst_n & req_sync) | (ack & (req_sync | wr_ptr_sync != 0));
    else
      next_ack := req_sync | (ack & wr_ptr_sync != 0);
    end;
    cover "head held closed after the request has fallen"
      after_restart() & !req_sync
      & (RUN_SYNC ? !ack & !run_sync & code(rd_ptr) != wr_ptr_sync : next_ack);
    cover "request waits for the release of the core reset"
      after_restart() & !core_rst_n & req_sync & !ack;
    cover "core reset while the acknowledge is up"
      after_restart() & !core_rst_n & ack;
    cover "request pulse from power-up meets the core reset"
      power_up & !core_rst_n & req_sync & !req_real_sync;
    if next_ack != ack then
      ack_late := 0;
    end;

    -- clock timing and power-up counts
    if timed() then
      offset := offset - 2 * core_period;
    end;
    if power_up then
      if POWER_UP_LATE > 0 then
        ack_moved := next_ack != ack;
        rd_moved := code(next_rd) ^ code(rd_ptr);
      end;
      if core_edges < FIRST_POP then
        core_edges := core_edges + 1;
      end;
    end;

    -- core reset path
    -- The partition's synchronizer is cleared at once when rst_pc_n falls.
    sched_run := core_rst_n;
    next_pc_n := top_sync_n;
    if rst_pc_n then
      core_rst_n := pc_meta_n;
      pc_meta_n := true;
    end;
    if !next_pc_n then
      core_rst_n := false;
      pc_meta_n := false;
    end;
    rst_pc_n := next_pc_n;
    if rst_core_in then
      top_sync_n := false;
      top_meta_n := false;
    else
      sample(true, true, top_meta_n, top_sync_n, top_late, fresh_top);
    end;

    -- synchronizers
    sample(wr_req, !power_up | req_moved, req_meta, req_sync, req_late, fresh_req);
    req_real_sync := req_real_meta;
    req_real_meta := wr_req;
    if RUN_SYNC then
      sample(wr_run, !power_up | run_moved, run_meta, run_sync, run_late, fresh_run);
    end;
    sample_bus(code(wr_ptr), (power_up ? wr_moved : ONES), wr_meta, wr_ptr_sync, wr_late,
               wr_meta_x, wr_sync_x);
    if fresh_bus != 0 | fresh_req | fresh_run | fresh_top then
      edge := CK_CORE;
    end;

    ack := next_ack;
    rd_ptr := next_rd;
    check_power_up();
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
    fall_back(i, rd_meta, rd_meta_x, rd_ptr_sync, rd_sync_x);
    rd_late[i] := rd_late[i] + 1;
    fresh_bus := fresh_bus - (1 << i);
  end;
end;

ruleset i : slot_t do
  rule "wr_meta bit resolves late"
    edge = CK_CORE & (fresh_bus >> i) % 2 = 1
  ==>
  begin
    fall_back(i, wr_meta, wr_meta_x, wr_ptr_sync, wr_sync_x);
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
  req_real_meta := req_real_sync;
  req_late := req_late + 1;
  fresh_req := false;
end;

rule "run_meta resolves late"
  edge = CK_CORE & fresh_run
==>
begin
  run_meta := !run_meta;
  run_late := run_late + 1;
  fresh_run := false;
end;

rule "top_meta_n resolves late"
  edge = CK_CORE & fresh_top
==>
begin
  top_meta_n := !top_meta_n;
  top_late := top_late + 1;
  fresh_top := false;
end;

rule "first flops settle"
  edge != SETTLED
==>
begin
  settle();
  check_power_up();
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

procedure assert_reset(timing : timing_t);
begin
  ready_timing := timing;
  ready_edges := 0;
  rst_in := true;
  rst_meta_n := false;
  rst_late := 0;
  fresh_rst := false;
  wr_rst_n := false;
  reset_edges := 0;
  host_reset();
end;

rule "rst_wr_n asserts"
  edge = SETTLED & !rst_in & !power_up
==>
begin
  reset_covers();
  assert_reset(reset_timing());
end;

rule "rst_wr_n releases"
  edge = SETTLED & rst_in & reset_edges = RESET_EDGES
==>
begin
  rst_in := false;
  rst_late := 0;
  if !power_up then
    reset_edges := 0;
  end;
end;

-- Each register that wr_rst_n feeds may see it before or after the fall.

ruleset hw_vld : boolean; req_new : boolean; run_new : boolean; push_new : boolean;
        clr_new : boolean do
  rule "rst_wr_n asserts inside a ck_wr edge"
    edge = SETTLED & !rst_in & !power_up & wr_rst_n & (!timed() | offset < 0)
    & !(req_new = run_new & run_new = push_new & push_new = clr_new)
    & (RUN_SYNC | !clr_new)
  ==>
  var
    timing : timing_t;
  begin
    reset_covers();
    timing := reset_timing();
    ck_wr_edge(hw_vld, !req_new, !run_new, !push_new, !clr_new);
    assert_reset(timing);
    if fresh_bus = 0 & !fresh_ack then
      edge := SETTLED;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Core reset
-- --------------------------------------------------------------------------

-- rst_core_n clears the top's synchronizer at once. An assertion inside a
-- ck_core edge stands for one just before or just after it, because
-- rst_pc_n resolves to one of the two. After the power-up the reset may be
-- of any length.

rule "rst_core_n asserts"
  edge = SETTLED & !rst_core_in & !power_up
==>
begin
  if ready_timing != UNTIMED then
    ready_timing := UNTIMED;
    ready_edges := 0;
  end;
  rst_core_in := true;
  top_meta_n := false;
  top_sync_n := false;
  top_late := 0;
end;

rule "rst_core_n releases"
  edge = SETTLED & rst_core_in & (!power_up | core_edges >= RESET_EDGES)
==>
begin
  rst_core_in := false;
  top_late := 0;
end;

-- --------------------------------------------------------------------------
-- Start states
-- --------------------------------------------------------------------------

-- Both reset inputs are asserted, which clears the host's and the top's
-- reset synchronizers at once.
procedure start(handshake : 0 .. 255; wr_step : step_t; rd_step : step_t);
begin
  rst_in := true;
  rst_meta_n := false;
  rst_late := 0;
  wr_rst_n := false;
  wr_req := handshake % 2 = 1;
  ack_seen := false;
  wr_run := (handshake >> 2) % 2 = 1;
  cleared := false;
  wr_ptr := wr_step;
  ack_meta := (handshake >> 3) % 2 = 1;
  ack_late := 0;
  ack_sync := (handshake >> 4) % 2 = 1;
  rd_meta := 0;
  rd_ptr_sync := 0;

  req_meta := (handshake >> 5) % 2 = 1;
  req_late := 0;
  req_sync := (handshake >> 6) % 2 = 1;
  ack := (handshake >> 7) % 2 = 1;
  rd_ptr := rd_step;
  wr_meta := 0;
  wr_ptr_sync := 0;
  run_meta := false;
  run_late := 0;
  run_sync := false;

  rst_core_in := false;
  top_meta_n := true;
  top_late := 0;
  top_sync_n := true;
  rst_pc_n := true;
  pc_meta_n := true;
  core_rst_n := true;
  sched_run := true;

  for i : slot_t do
    rd_late[i] := 0;
    wr_late[i] := 0;
    entry[i] := EMPTY;
  end;

  req_real_meta := false;
  req_real_sync := false;
  core_saw_req := false;
  rd_meta_x := 0;
  rd_sync_x := 0;
  wr_meta_x := 0;
  wr_sync_x := 0;

  edge := SETTLED;
  fresh_rst := false;
  fresh_ack := false;
  fresh_req := false;
  fresh_run := false;
  fresh_top := false;
  fresh_bus := 0;
  end_power_up();
end;

-- Ratio r picks the periods, with ck_wr at 1/3 to 3 times the frequency
-- of ck_core. Phase p runs the offset over the odd values at which the
-- first edge of each clock is due within its own period, and a phase
-- beyond the last repeats the last.
procedure set_timing(r : ratio_t; p : phase_t);
begin
  switch r
    case 0: wr_period := 1; core_period := 1;
    case 1: wr_period := 1; core_period := 2;
    case 2: wr_period := 2; core_period := 1;
    case 3: wr_period := 1; core_period := 3;
    case 4: wr_period := 3; core_period := 1;
    case 5: wr_period := 2; core_period := 3;
    case 6: wr_period := 3; core_period := 2;
  end;
  if p < wr_period + core_period then
    offset := 2 * p + 1 - 2 * core_period;
  else
    offset := 2 * wr_period - 1;
  end;
end;

-- The host's clear starts with the core reset path at rest.
ruleset ratio : 0 .. RATIO_STARTS; phase : phase_t do
  startstate "power-up with every flop at 0"
  begin
    start(0, 0, 0);
    if KEEP_RATIO then
      set_timing((ONLY_RATIO < 7 ? ONLY_RATIO : ratio), phase);
    end;
  end;
end;

-- The entries count as empty, so that the checks apply to data written
-- after power-up. ack_seen starts at 0, because it takes ack_sync at every
-- ck_wr edge and is read only once wr_rst_n has risen. cleared starts at
-- both values, although the first ck_wr edge clears it before it is read.
-- Every stage of both pointer copies holds its power-up value. The core bits pick run_meta, run_sync, the scheduler's run flag
-- and the partition's reset synchronizer, which rst_pc_n clears at once if
-- it starts at 0. Its output is read at the first edge only, and its first
-- flop is not read before rst_pc_n clears it after that edge, so both
-- start with rst_pc_n at 1 or all three at 0. A start with 1 in the first
-- flop of the request synchronizer and 0 in the second takes 0 in both
-- unless REQUEST_PULSE is set, and PULSE_ONLY keeps only such starts.
ruleset handshake : 0 .. 127; wr_step : 0 .. STEP_STARTS; rd_step : 0 .. STEP_STARTS;
        core_bits : 0 .. 15; ratio : 0 .. RATIO_STARTS; phase : phase_t; cleared_start : boolean do
  startstate "power-up from an unknown state"
  begin
    start((handshake >> 1) * 4 + handshake % 2, wr_step, rd_step);
    cleared := RUN_SYNC & cleared_start;
    if !REQUEST_PULSE & req_meta & !req_sync then
      req_meta := false;
    end;
    if PULSE_ONLY & !(req_meta & !req_sync) then
      req_meta := true;
      req_sync := false;
    end;
    if RUN_SYNC then
      run_meta := core_bits % 2 = 1;
      run_sync := (core_bits >> 1) % 2 = 1;
    end;
    sched_run := (core_bits >> 2) % 2 = 1;
    rst_pc_n := (core_bits >> 3) % 2 = 1;
    pc_meta_n := rst_pc_n;
    core_rst_n := rst_pc_n;
    rst_core_in := true;
    top_meta_n := false;
    top_sync_n := false;
    rd_meta_x := ONES;
    rd_sync_x := ONES;
    wr_meta_x := ONES;
    wr_sync_x := ONES;
    power_up := true;
    ready_timing := POWER_UP_RESET;
    if ONLY_RATIO < 7 then
      set_timing(ONLY_RATIO, phase);
    else
      set_timing(ratio, phase);
    end;

    -- starts of the design review's rows, both with a stale acknowledge
    if START_ROW != 0 then
      wr_req := false;
      ack_meta := true;
      ack_sync := true;
      ack := true;
    end;
    if START_ROW = 8 then
      req_meta := true;
      req_sync := false;
      wr_ptr := 0;
      rd_ptr := 0;
      wr_meta_x := 0;
      wr_sync_x := 0;
    elsif START_ROW = 9 then
      wr_ptr := 1;
      rd_ptr := 1;
    end;
  end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "head valid only over data written since the clear"
  core_ready() & wr_sync_x = 0 & head_vld() -> entry[rd_ptr % DEPTH] != EMPTY;

invariant "FIFO entries lie between the pointers"
  !after_restart() | req_sync | ack | ack_sync | entries_match();

cover "write and pop after a clear"
  after_restart() & rd_ptr != 0;

cover "FIFO full"
  after_restart() & full() & fill() = DEPTH;

cover "request seen to fall before the cleared write pointer has crossed"
  after_restart() & !req_sync & ack & wr_ptr_sync != 0;

cover "write pointer copy that is no Johnson code"
  after_restart() & !is_code(wr_ptr_sync);

cover "read pointer copy that is no Johnson code"
  after_restart() & !is_code(rd_ptr_sync);
