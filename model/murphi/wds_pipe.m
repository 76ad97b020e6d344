-- ==========================================================================
-- wds_pipe.m : cycle model of the write-issue and grant pipeline
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  FIFO_DEPTH    : 1;
  BUF_DEPTH     : 2;
  SIDS          : 2;

  -- partition delay lines, counted from the partition's input register
  RSV_TAP       : 4;
  RSV_STAGES    : 6;
  CMD_STAGES    : 4;

  -- port edge n to the first grant edge whose burst slot ends at beat n + 11
  SPEC_LEAD     : 6;

-- --------------------------------------------------------------------------
-- Types
-- --------------------------------------------------------------------------

type
  sid_t         : 0 .. SIDS - 1;
  group_t       : 0 .. 1;
  pair_t        : 0 .. 1;
  index_t       : 0 .. BUF_DEPTH - 1;
  count_t       : 0 .. BUF_DEPTH;
  fill_t        : 0 .. FIFO_DEPTH;
  age_t         : 0 .. 7;
  arrival_t     : 0 .. 3 * SIDS + 1;
  port_t        : enum { PORT_NONE, PORT_RSV, PORT_HOLD, PORT_RELEASE };
  copies_t      : 0 .. 15;
  passed_t      : 0 .. 2 * BUF_DEPTH + 1;

  mark_t        : enum { PLAIN, FIRST, SECOND };
  watch_t       : enum { UNUSED, LIVE, GONE };

  burst_t : record
    sid         : sid_t;
    mark        : mark_t;
    par_err     : boolean;
  end;

  -- the sid field is the SID that the host gave the burst
  word_t : record
    sid         : sid_t;
    mark        : mark_t;
  end;

  write_t : record
    vld         : boolean;
    sid         : sid_t;
    word        : word_t;
    poison      : boolean;
  end;

  grant_t : record
    vld         : boolean;
    sid         : sid_t;
  end;

  read_t : record
    vld         : boolean;
    sid         : sid_t;
    word        : word_t;
    poison      : boolean;
    launch      : group_t;
  end;

  command_t : record
    vld         : boolean;
    sid         : sid_t;
    release     : boolean;
  end;

  tracked_t : record
    vld         : boolean;
    group       : group_t;
    sid         : sid_t;
    release     : boolean;
    age         : age_t;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- FIFO as seen from ck_core
  fifo          : array [0 .. FIFO_DEPTH - 1] of burst_t;
  fifo_fill     : fill_t;

  -- block slot timer: phase of the last edge
  phase         : group_t;

  -- partition
  slot_phase    : group_t;
  count         : array [sid_t] of count_t;
  hold          : array [sid_t] of boolean;
  last_pair     : array [group_t] of pair_t;
  rsv_top       : array [group_t] of boolean;
  rsv_line      : array [0 .. RSV_STAGES - 1] of array [group_t] of boolean;
  cmd_top       : command_t;
  cmd_line      : array [0 .. CMD_STAGES - 1] of command_t;
  mw            : write_t;
  mr            : grant_t;
  mr_group      : group_t;

  -- top: SID buffers
  sram          : array [sid_t] of array [index_t] of word_t;
  poison        : array [sid_t] of array [index_t] of boolean;
  wr_ptr        : array [sid_t] of index_t;
  rd_ptr        : array [sid_t] of index_t;
  read          : read_t;

  -- reference: rules as the interface states them
  spec_hold     : array [sid_t] of boolean;
  spec_rsv      : tracked_t;
  spec_cmd      : tracked_t;
  watch         : array [mark_t] of watch_t;
  watch_sid     : sid_t;
  watch_poison  : array [mark_t] of boolean;
  passed        : array [sid_t] of passed_t;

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

-- Arrival code: 0 none, 1 to SIDS a burst of SID code - 1, then two codes
-- for each SID for the first followed burst (clean, with a parity error),
-- and last the second followed burst, which is clean.
function may_arrive(a : arrival_t) : boolean;
begin
  if a <= SIDS then
    return true;
  elsif a <= 3 * SIDS then
    return watch[FIRST] = UNUSED & watch[SECOND] = UNUSED;
  else
    return watch[FIRST] != UNUSED & watch[SECOND] = UNUSED;
  end;
end;

function stored(s : sid_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : index_t do
    if !isundefined(sram[s][i].mark) then
      n := n + 1;
    end;
  end;
  return n;
end;

function copies(m : mark_t) : copies_t;
var
  n : copies_t;
begin
  n := 0;
  for i : 0 .. FIFO_DEPTH - 1 do
    if i < fifo_fill then
      if fifo[i].mark = m then
        n := n + 1;
      end;
    end;
  end;
  for s : sid_t do
    for i : index_t do
      if !isundefined(sram[s][i].mark) then
        if sram[s][i].mark = m then
          n := n + 1;
        end;
      end;
    end;
  end;
  if mw.vld then
    if mw.word.mark = m then
      n := n + 1;
    end;
  end;
  if read.vld then
    if read.word.mark = m then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet() : boolean;
var
  idle : boolean;
begin
  idle := fifo_fill = 0 & !mw.vld & !mr.vld & !read.vld & !spec_rsv.vld & !spec_cmd.vld;
  for s : sid_t do
    idle := idle & count[s] = 0 & !hold[s];
  end;
  return idle;
end;

-- grant rule: other than the head's SID first, else round robin
function choose(g : group_t; want0 : boolean; want1 : boolean; head_sid : sid_t; head_vld : boolean) : pair_t;
begin
  if want0 & want1 then
    if head_vld then
      if group_of(head_sid) = g then
        return 1 - pair_of(head_sid);
      end;
    end;
    return 1 - last_pair[g];
  elsif want1 then
    return 1;
  else
    return 0;
  end;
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
    undefine watch_poison;
  end;
end;

procedure capture(r : read_t);
begin
  assert r.word.sid = r.sid "burst read from another SID's buffer";
  assert group_of(r.sid) = r.launch "burst launched on the wrong group";
  if r.word.mark = PLAIN then
    assert !r.poison "poison bit on another burst";
  else
    assert watch[r.word.mark] = LIVE "burst leaves twice";
    assert r.poison = watch_poison[r.word.mark] "poison bit lost or moved";
    if r.word.mark = SECOND then
      assert watch[FIRST] != LIVE "bursts of one SID leave out of order";
    end;
    watch[r.word.mark] := GONE;
  end;
end;

-- --------------------------------------------------------------------------
-- Start: core reset just released
-- --------------------------------------------------------------------------

startstate "core reset released"
begin
  undefine fifo;
  fifo_fill := 0;
  phase := 1;
  slot_phase := 0;
  for s : sid_t do
    count[s] := 0;
    passed[s] := 0;
    hold[s] := false;
    spec_hold[s] := false;
    wr_ptr[s] := 0;
    rd_ptr[s] := 0;
    undefine sram[s];
    for i : index_t do
      poison[s][i] := false;
    end;
  end;
  for g : group_t do
    last_pair[g] := 0;
    rsv_top[g] := false;
    for k : 0 .. RSV_STAGES - 1 do
      rsv_line[k][g] := false;
    end;
  end;
  undefine cmd_top;
  cmd_top.vld := false;
  for k : 0 .. CMD_STAGES - 1 do
    undefine cmd_line[k];
    cmd_line[k].vld := false;
  end;
  undefine mw;
  mw.vld := false;
  undefine mr;
  mr.vld := false;
  undefine mr_group;
  undefine read;
  read.vld := false;
  undefine spec_rsv;
  spec_rsv.vld := false;
  undefine spec_cmd;
  spec_cmd.vld := false;
  for m : mark_t do
    watch[m] := UNUSED;
  end;
  undefine watch_sid;
  undefine watch_poison;
end;

-- --------------------------------------------------------------------------
-- ck_core edge
-- --------------------------------------------------------------------------

-- Inputs of one edge: a burst reaching the FIFO head side, and at the top's
-- ports a reservation of group 0 or a hold or release of SID 0. Only one
-- reservation or command is in flight at a time.

ruleset arrival : arrival_t; port : port_t do
  rule "ck_core edge"
    may_arrive(arrival)
    & (port = PORT_NONE | (!spec_rsv.vld & !spec_cmd.vld))
  ==>
  var
    arrive     : boolean;
    s          : sid_t;
    m          : mark_t;
    p          : boolean;
    rsv_in     : boolean;
    cmd_in     : boolean;
    cmd_release : boolean;
    edge_phase : group_t;
    g          : group_t;
    head_vld   : boolean;
    head_sid   : sid_t;
    want       : array [pair_t] of boolean;
    spec_want  : array [pair_t] of boolean;
    grant      : boolean;
    spec_grant : boolean;
    take       : pair_t;
    spec_take  : pair_t;
    grant_sid  : sid_t;
    pop        : boolean;
    next_mw    : write_t;
    next_read  : read_t;
    reserved   : boolean;
    spec_reserved : boolean;
  begin
    arrive := arrival != 0;
    s := 0;
    m := PLAIN;
    p := false;
    if arrival >= 1 & arrival <= SIDS then
      s := arrival - 1;
    elsif arrival > SIDS & arrival <= 3 * SIDS then
      s := (arrival - SIDS - 1) / 2;
      m := FIRST;
      p := (arrival - SIDS - 1) % 2 = 1;
    elsif arrival = 3 * SIDS + 1 then
      s := watch_sid;
      m := SECOND;
    end;
    rsv_in := port = PORT_RSV;
    cmd_in := port = PORT_HOLD | port = PORT_RELEASE;
    cmd_release := port = PORT_RELEASE;
    edge_phase := 1 - phase;
    undefine next_mw;
    next_mw.vld := false;
    undefine next_read;
    next_read.vld := false;

    -- partition capture, grant edge + 2
    if read.vld then
      capture(read);
    end;

    -- SID buffers, grant edge + 1 and write-issue edge + 1
    if mw.vld & mr.vld then
      assert mw.sid != mr.sid "write and read of one SID buffer on one edge";
    end;
    if mr.vld then
      assert !isundefined(sram[mr.sid][rd_ptr[mr.sid]].mark) "read of an empty SID buffer entry";
      next_read.vld := true;
      next_read.sid := mr.sid;
      next_read.word := sram[mr.sid][rd_ptr[mr.sid]];
      next_read.poison := poison[mr.sid][rd_ptr[mr.sid]];
      next_read.launch := mr_group;
      undefine sram[mr.sid][rd_ptr[mr.sid]];
      poison[mr.sid][rd_ptr[mr.sid]] := false;
      rd_ptr[mr.sid] := (rd_ptr[mr.sid] + 1) % BUF_DEPTH;
    end;
    if mw.vld then
      assert isundefined(sram[mw.sid][wr_ptr[mw.sid]].mark) "write into a full SID buffer";
      sram[mw.sid][wr_ptr[mw.sid]] := mw.word;
      poison[mw.sid][wr_ptr[mw.sid]] := mw.poison;
      wr_ptr[mw.sid] := (wr_ptr[mw.sid] + 1) % BUF_DEPTH;
    end;

    -- reference hold table, commands presented SPEC_LEAD edges ago
    if spec_cmd.vld then
      if spec_cmd.age = SPEC_LEAD - 1 then
        spec_hold[spec_cmd.sid] := !spec_cmd.release;
        undefine spec_cmd;
        spec_cmd.vld := false;
      end;
    end;

    -- grant decision, from the registers of the last edge
    g := slot_phase;
    head_vld := fifo_fill > 0;
    head_sid := 0;
    if head_vld then
      head_sid := fifo[0].sid;
    end;
    reserved := rsv_line[RSV_TAP][g] | rsv_line[RSV_TAP + 1][g];
    spec_reserved := false;
    if spec_rsv.vld then
      spec_reserved := spec_rsv.group = g
                       & (spec_rsv.age = SPEC_LEAD - 1 | spec_rsv.age = SPEC_LEAD);
    end;
    for q : pair_t do
      want[q] := false;
      spec_want[q] := false;
      if present(g, q) then
        want[q] := count[sid_of(g, q)] > 0 & !hold[sid_of(g, q)] & !reserved;
        spec_want[q] := count[sid_of(g, q)] > 0 & !spec_hold[sid_of(g, q)] & !spec_reserved;
      end;
    end;
    grant := want[0] | want[1];
    spec_grant := spec_want[0] | spec_want[1];
    take := choose(g, want[0], want[1], head_sid, head_vld);
    spec_take := choose(g, spec_want[0], spec_want[1], head_sid, head_vld);
    grant_sid := 0;
    if grant then
      grant_sid := sid_of(g, take);
    end;

    -- grant against the interface's rule
    if grant then
      assert !(spec_reserved | spec_hold[grant_sid]) "burst granted into a reserved or held burst slot";
      assert edge_phase = g "beat 0 misses its group's burst slot";
    end;
    if spec_grant then
      assert grant "burst slot left idle while a SID qualifies";
      assert take = spec_take "grant goes to the wrong SID of the group";
    end;

    -- qualifying SIDs passed over in a row
    for q : pair_t do
      if present(g, q) then
        if spec_want[q] & spec_take != q then
          passed[sid_of(g, q)] := passed[sid_of(g, q)] + 1;
        else
          passed[sid_of(g, q)] := 0;
        end;
      end;
    end;

    -- pop
    pop := false;
    if head_vld then
      pop := count[head_sid] < BUF_DEPTH & !(grant & grant_sid = head_sid);
    end;

    -- counts, write issue and grant registers
    if grant then
      count[grant_sid] := count[grant_sid] - 1;
      last_pair[g] := take;
    end;
    if pop then
      count[head_sid] := count[head_sid] + 1;
      next_mw.vld := true;
      next_mw.sid := head_sid;
      next_mw.word.sid := fifo[0].sid;
      next_mw.word.mark := fifo[0].mark;
      next_mw.poison := fifo[0].par_err;
      undefine fifo[0];
      fifo_fill := 0;
    end;
    mw := next_mw;
    read := next_read;
    undefine mr;
    mr.vld := grant;
    undefine mr_group;
    if grant then
      mr.sid := grant_sid;
      mr_group := g;
    end;

    -- host burst reaches the FIFO, when the FIFO has room after the pop
    if arrive & fifo_fill < FIFO_DEPTH then
      fifo[fifo_fill].sid := s;
      fifo[fifo_fill].mark := m;
      fifo[fifo_fill].par_err := p;
      fifo_fill := fifo_fill + 1;
      if m != PLAIN then
        watch[m] := LIVE;
        watch_sid := s;
        watch_poison[m] := p;
      end;
    end;

    -- hold table and command delay line
    if cmd_line[CMD_STAGES - 1].vld then
      hold[cmd_line[CMD_STAGES - 1].sid] := !cmd_line[CMD_STAGES - 1].release;
    end;
    for k := CMD_STAGES - 1 to 1 by -1 do
      cmd_line[k] := cmd_line[k - 1];
    end;
    cmd_line[0] := cmd_top;
    undefine cmd_top;
    cmd_top.vld := cmd_in;
    if cmd_in then
      cmd_top.sid := 0;
      cmd_top.release := cmd_release;
    end;

    -- reservation delay line
    for k := RSV_STAGES - 1 to 1 by -1 do
      rsv_line[k] := rsv_line[k - 1];
    end;
    rsv_line[0] := rsv_top;
    rsv_top[0] := rsv_in;
    rsv_top[1] := false;

    -- slot timer: phase of the beat five edges ahead
    slot_phase := 1 - edge_phase;
    phase := edge_phase;

    -- reference: ages of the reservation and command in flight
    if spec_rsv.vld then
      if spec_rsv.age = SPEC_LEAD then
        undefine spec_rsv;
        spec_rsv.vld := false;
      else
        spec_rsv.age := spec_rsv.age + 1;
      end;
    end;
    if rsv_in then
      spec_rsv.vld := true;
      spec_rsv.group := 0;
      spec_rsv.age := 0;
    end;
    if spec_cmd.vld then
      spec_cmd.age := spec_cmd.age + 1;
    end;
    if cmd_in then
      spec_cmd.vld := true;
      spec_cmd.sid := 0;
      spec_cmd.release := cmd_release;
      spec_cmd.age := 0;
    end;

    tidy_watch();
  end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "counts equal the pointer difference and the buffer contents"
  forall s : sid_t do
    count[s] = stored(s)
               + (mw.vld & mw.sid = s ? 1 : 0)
               - (mr.vld & mr.sid = s ? 1 : 0)
    & (wr_ptr[s] + BUF_DEPTH - rd_ptr[s]) % BUF_DEPTH = stored(s) % BUF_DEPTH
  end;

invariant "every followed burst is held in exactly one place"
  forall m : mark_t do
    m = PLAIN | copies(m) = (watch[m] = LIVE ? 1 : 0)
  end;

-- The head's SID fills its buffer while the other SID is preferred, then
-- the other SID drains, so a qualifying SID can be passed over twice the
-- buffer depth in a row.
invariant "a qualifying SID is granted within 2 * BUF_DEPTH + 1 slots of its group"
  forall s : sid_t do passed[s] <= 2 * BUF_DEPTH end;

invariant "hold table matches the interface once commands have settled"
  spec_cmd.vld | forall s : sid_t do hold[s] = spec_hold[s] end;

liveness "pipeline can drain"
  quiet();

cover "poisoned burst followed by a clean one in one SID buffer"
  exists s : sid_t do
    !isundefined(sram[s][rd_ptr[s]].mark) & !isundefined(sram[s][1 - rd_ptr[s]].mark)
    & poison[s][rd_ptr[s]] & !poison[s][1 - rd_ptr[s]]
  end;

cover "grant to the head's SID while its buffer has room"
  mr.vld & fifo_fill > 0 & fifo[0].sid = mr.sid & count[mr.sid] < BUF_DEPTH;

cover "both SIDs of group 0 buffered while the head is one of them"
  count[0] > 0 & count[1] > 0 & fifo_fill > 0 & group_of(fifo[0].sid) = 0;

cover "reserved burst slot reaches its decision"
  spec_rsv.vld & spec_rsv.age = SPEC_LEAD;

cover "qualifying SID passed over at 2 * BUF_DEPTH slots in a row"
  exists s : sid_t do passed[s] = 2 * BUF_DEPTH end;

cover "held SID with a full buffer at the FIFO head"
  hold[0] & count[0] = BUF_DEPTH & fifo_fill > 0 & fifo[0].sid = 0;
