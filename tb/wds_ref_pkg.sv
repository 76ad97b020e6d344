// ==========================================================================
// wds_ref_pkg.sv : transaction-level reference model of the serializer
// ==========================================================================
`timescale 1ns/1ps

package wds_ref_pkg;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================
  localparam int PCS           = 4;
  localparam int GROUPS        = 2;
  localparam int SIDS          = 4;
  localparam int FIFO_DEPTH    = 8;
  localparam int BUF_DEPTH     = 64;
  localparam int LANES         = 140;
  localparam int TSVS          = 142;
  localparam int LANE_CHECK    = 128;
  localparam int LANE_VLD      = 137;
  localparam int LANE_SID      = 138;
  localparam int LANE_FIRST    = 139;
  localparam int LATENCY       = 4;
  localparam int LEAD          = 11;
  localparam int CMD_RDY_EDGE  = 6;
  localparam int ENTRIES       = 16;
  localparam int RING_LATENCY  = 7;
  localparam int PAR_ERR_LAG   = 64;
  localparam int UNUSED_FROM   = 142;

  // a burst accepted this many ck_core cycles before its grant cycle is in
  // its SID buffer: synchronizer, a full FIFO ahead of it popped at half
  // rate at worst, and the write cycle
  localparam int OVERDUE       = 24;

  // grants of one SID, one burst slot apart, not yet on the pins
  localparam int GRANTED       = (LATENCY + 2) / 2;

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int unsigned error_count = 0;
  int unsigned error_print = 40;

  function automatic void fail(string where, string text);
    error_count++;
    if (error_count <= error_print)
      $display("ERROR %0.3f ns %s: %s", $realtime, where, text);
    if (error_count == error_print + 1)
      $display("ERROR further errors are counted, not printed");
  endfunction

  // ==========================================================================
  // SEC-DED (137,128) Hsiao code
  // ==========================================================================
  bit [127:0] check_mask [9];
  bit [8:0]   code_column [128];

  function automatic void build_code();
    int column;
    column = 0;
    for (int j = 0; j < 9; j++)
      check_mask[j] = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 512; value++) begin
        if ($countones(value) == weight && column < 128) begin
          code_column[column] = value[8:0];
          for (int j = 0; j < 9; j++)
            if (value[j])
              check_mask[j][column] = 1'b1;
          column++;
        end
      end
    end

    // distinct odd columns, none equal to a check bit's own column
    for (int i = 0; i < 128; i++) begin
      if ($countones(code_column[i]) % 2 != 1)
        fail("code", $sformatf("column %0d has even weight", i));
      for (int k = 0; k < i; k++)
        if (code_column[k] == code_column[i])
          fail("code", $sformatf("columns %0d and %0d are equal", k, i));
    end
  endfunction

  function automatic bit [8:0] check_bits(bit [127:0] data);
    bit [8:0] check;
    for (int j = 0; j < 9; j++)
      check[j] = ^(data & check_mask[j]);
    return check;
  endfunction

  function automatic bit [8:0] syndrome(bit [127:0] data, bit [8:0] check);
    return check_bits(data) ^ check;
  endfunction

  // even parity per 32-bit word with its parity bit
  function automatic bit parity_error(bit [255:0] data, bit [7:0] par);
    bit error;
    error = 1'b0;
    for (int k = 0; k < 8; k++)
      if ((^data[32*k +: 32]) != par[k])
        error = 1'b1;
    return error;
  endfunction

  function automatic bit [7:0] good_parity(bit [255:0] data);
    bit [7:0] par;
    for (int k = 0; k < 8; k++)
      par[k] = ^data[32*k +: 32];
    return par;
  endfunction

  // logical lanes of one beat
  function automatic bit [LANES-1:0] beat_lanes(bit [127:0] data, bit poison, bit pair_sid, bit first);
    bit [8:0] check;
    check = check_bits(data) ^ {7'b0, poison, poison};
    return {first, pair_sid, 1'b1, check, data};
  endfunction

  // ==========================================================================
  // Spare-TSV repair
  // ==========================================================================
  function automatic int repair_tsv(int lane, int f1, int f2);
    int low;
    int high;
    int position;
    low  = (f1 < f2) ? f1 : f2;
    high = (f1 < f2) ? f2 : f1;
    position = lane;
    if (low < UNUSED_FROM && lane >= low)
      position = lane + 1;
    if (high < UNUSED_FROM && high != low && position >= high)
      position = position + 1;
    return position;
  endfunction

  class wds_map;
    int               f1;
    int               f2;
    int               tsv_of [LANES];
    bit [TSVS-1:0]    carried;

    function new(int first = 255, int second = 255);
      f1 = first;
      f2 = second;
      carried = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        tsv_of[lane] = repair_tsv(lane, f1, f2);
        carried[tsv_of[lane]] = 1'b1;
      end
    endfunction

    function bit [TSVS-1:0] place(bit [LANES-1:0] lanes);
      bit [TSVS-1:0] pins;
      pins = '0;
      for (int lane = 0; lane < LANES; lane++)
        pins[tsv_of[lane]] = lanes[lane];
      return pins;
    endfunction

    function bit [LANES-1:0] extract(bit [TSVS-1:0] pins);
      bit [LANES-1:0] lanes;
      for (int lane = 0; lane < LANES; lane++)
        lanes[lane] = pins[tsv_of[lane]];
      return lanes;
    endfunction

    function bit same(wds_map other);
      for (int lane = 0; lane < LANES; lane++)
        if (tsv_of[lane] != other.tsv_of[lane])
          return 1'b0;
      return 1'b1;
    endfunction

    function string name();
      return $sformatf("F1=%0d F2=%0d", f1, f2);
    endfunction
  endclass

  // ==========================================================================
  // Bursts and their fate after a reset
  // ==========================================================================
  typedef class wds_loss;

  class wds_burst;
    int          pc;
    int          seq;
    bit [1:0]    sid;
    bit [255:0]  data;
    bit [7:0]    par;
    bit          par_err;
    realtime     accepted_at;
    longint      accepted_edge;
    wds_loss     loss;
    bit          left;
    bit          lost;
    bit          doomed;
    longint      launch_edge;

    function new(int pc_index, int number, bit [1:0] stack, bit [255:0] word,
                 bit [7:0] parity, realtime now, longint at_edge);
      pc            = pc_index;
      seq           = number;
      sid           = stack;
      data          = word;
      par           = parity;
      par_err       = parity_error(word, parity);
      accepted_at   = now;
      accepted_edge = at_edge;
      loss          = null;
      left          = 1'b0;
      lost          = 1'b0;
      doomed        = 1'b0;
      launch_edge   = -1;
    endfunction

    function bit [127:0] beat(int index);
      return index ? data[255:128] : data[127:0];
    endfunction

    function string name();
      return $sformatf("PC%0d SID%0d burst #%0d", pc, sid, seq);
    endfunction
  endclass

  // A core reset keeps the FIFO contents, which are the newest bursts, so
  // the bursts that survive it are a suffix in acceptance order. A host
  // reset keeps what was already in the SID buffers, a prefix.
  class wds_loss;
    bit          core;
    int          pc;
    int          limit;
    wds_burst    members [$];
    int          cut;
    int          lost_bound;

    function new(bit core_reset, int pc_index);
      core       = core_reset;
      pc         = pc_index;
      limit      = FIFO_DEPTH;
      cut        = core_reset ? 32'h7fffffff : -1;
      lost_bound = core_reset ? -1 : 32'h7fffffff;
    endfunction

    function string kind();
      return core ? "core reset" : "host reset";
    endfunction

    function int survivors();
      int count;
      count = 0;
      foreach (members[i])
        if (core ? members[i].seq >= cut : members[i].seq <= cut)
          count++;
      return count;
    endfunction

    function void left_burst(wds_burst burst);
      if (core && burst.seq < cut) begin
        cut = burst.seq;
        if (lost_bound > cut)
          fail($sformatf("PC%0d %s", pc, kind()),
               $sformatf("%s left although an older one of the FIFO was lost", burst.name()));
        if (survivors() > limit)
          fail($sformatf("PC%0d %s", pc, kind()),
               $sformatf("%0d bursts survived, more than the FIFO holds", survivors()));
      end
      if (!core && burst.seq > cut) begin
        cut = burst.seq;
        if (lost_bound < cut)
          fail($sformatf("PC%0d %s", pc, kind()),
               $sformatf("%s left although an older one was lost with the FIFO", burst.name()));
      end
      foreach (members[i])
        if (core ? members[i].seq > cut : members[i].seq < cut)
          members[i].loss = null;
    endfunction

    function void lost_burst(wds_burst burst);
      if (core) begin
        if (burst.seq > lost_bound)
          lost_bound = burst.seq;
        if (burst.seq > cut)
          fail($sformatf("PC%0d %s", pc, kind()),
               $sformatf("%s was lost although an older FIFO entry survived", burst.name()));
      end else begin
        if (burst.seq < lost_bound)
          lost_bound = burst.seq;
        if (burst.seq < cut)
          fail($sformatf("PC%0d %s", pc, kind()),
               $sformatf("%s was lost although a newer one survived", burst.name()));
      end
    endfunction

    function void close();
      int lost_count;
      lost_count = 0;
      foreach (members[i]) begin
        if (!members[i].left && members[i].loss == this) begin
          members[i].lost = 1'b1;
          lost_burst(members[i]);
        end
        if (members[i].lost)
          lost_count++;
      end
      if (!core && lost_count > limit)
        fail($sformatf("PC%0d %s", pc, kind()),
             $sformatf("%0d bursts lost, more than the FIFO holds", lost_count));
    endfunction
  endclass

  // ==========================================================================
  // Pseudo-channel: FIFO and SID buffer contents in order
  // ==========================================================================
  class wds_pc_model;
    int          pc;
    wds_burst    history [$];
    wds_burst    pending [SIDS][$];
    wds_loss     losses [$];
    int          accepted;
    int          launched;
    int          lost;

    // parity errors since the last core reset
    realtime     error_launches [$];
    realtime     reset_at;
    int          upper_before_reset;

    function new(int pc_index);
      pc                 = pc_index;
      accepted           = 0;
      launched           = 0;
      lost               = 0;
      reset_at           = -1.0e9;
      upper_before_reset = 0;
    endfunction

    function wds_burst accept(bit [1:0] sid, bit [255:0] data, bit [7:0] par,
                              realtime now, longint at_edge);
      wds_burst burst;
      burst = new(pc, accepted, sid, data, par, now, at_edge);
      history.push_back(burst);
      pending[sid].push_back(burst);
      accepted++;
      if (held(sid) > BUF_DEPTH + FIFO_DEPTH + GRANTED)
        fail($sformatf("PC%0d host", pc),
             $sformatf("SID%0d holds %0d bursts, more than its buffer, the FIFO and the grants on their way",
                       sid, held(sid)));
      return burst;
    endfunction

    // bursts that no reset may have dropped
    function int held(int sid);
      int count;
      count = 0;
      for (int i = 0; i < pending[sid].size(); i++)
        if (pending[sid][i].loss == null)
          count++;
      return count;
    endfunction

    function int waiting(int sid);
      return pending[sid].size();
    endfunction

    function int most_waiting();
      int most;
      most = 0;
      for (int s = 0; s < SIDS; s++)
        if (pending[s].size() > most)
          most = pending[s].size();
      return most;
    endfunction

    // A reset opens a loss event over everything not yet launched. An
    // earlier host reset stays open through a later one and keeps its own
    // members, because what it left in the SID buffers is still kept.
    function void open_loss(bit core_reset);
      wds_loss event_record;
      wds_loss still_open [$];
      foreach (losses[i])
        if (core_reset || losses[i].core)
          losses[i].close();
        else
          still_open.push_back(losses[i]);
      for (int s = 0; s < SIDS; s++) begin
        wds_burst keep [$];
        for (int i = 0; i < pending[s].size(); i++)
          if (!pending[s][i].lost)
            keep.push_back(pending[s][i]);
        pending[s] = keep;
      end
      losses = still_open;
      event_record = new(core_reset, pc);
      foreach (history[i])
        if (!history[i].left && !history[i].lost && (core_reset || history[i].loss == null)) begin
          history[i].loss = event_record;
          event_record.members.push_back(history[i]);
        end
      losses.push_back(event_record);
    endfunction

    // bursts of a held SID beyond its full buffer wait in the FIFO, which
    // the next host reset must empty
    function int doom_fifo(int sid);
      int count;
      count = 0;
      for (int i = BUF_DEPTH; i < pending[sid].size(); i++)
        if (!pending[sid][i].lost && !pending[sid][i].doomed) begin
          pending[sid][i].doomed = 1'b1;
          count++;
        end
      return count;
    endfunction

    // removes the bursts skipped before index, which a reset must have lost
    function void skip(int sid, int index);
      for (int i = 0; i < index; i++) begin
        wds_burst burst;
        burst = pending[sid].pop_front();
        burst.lost = 1'b1;
        lost++;
        if (burst.loss != null)
          burst.loss.lost_burst(burst);
      end
    endfunction

    function void launch(wds_burst burst, longint at_edge, realtime now);
      for (int i = 0; i < pending[burst.sid].size(); i++)
        if (pending[burst.sid][i] == burst) begin
          skip(burst.sid, i);
          void'(pending[burst.sid].pop_front());
          break;
        end
      burst.left        = 1'b1;
      burst.launch_edge = at_edge;
      launched++;
      if (burst.doomed)
        fail($sformatf("PC%0d edge %0d", pc, at_edge),
             $sformatf("%s left although it was in the FIFO that a host reset emptied", burst.name()));
      if (burst.loss != null)
        burst.loss.left_burst(burst);
      if (burst.par_err)
        error_launches.push_back(now);
    endfunction

    function void core_reset(realtime now);
      upper_before_reset = error_upper(now);
      reset_at = now;
      error_launches.delete();
    endfunction

    // PAR_ERR bounds: launched bursts were certainly counted, waiting ones
    // may be. The ring copy may lag the count by 64 ck_ring cycles.
    function int error_lower(realtime moment);
      int count;
      count = 0;
      foreach (error_launches[i])
        if (error_launches[i] <= moment)
          count++;
      return (count > 255) ? 255 : count;
    endfunction

    function int error_upper(realtime now);
      int count;
      count = error_launches.size();
      for (int s = 0; s < SIDS; s++)
        for (int i = 0; i < pending[s].size(); i++)
          if (pending[s][i].par_err && !pending[s][i].lost)
            count++;
      return (count > 255) ? 255 : count;
    endfunction

    function void finish();
      foreach (losses[i])
        losses[i].close();
      for (int s = 0; s < SIDS; s++)
        for (int i = 0; i < pending[s].size(); i++)
          if (!pending[s][i].lost && pending[s][i].loss == null)
            fail($sformatf("PC%0d end", pc),
                 $sformatf("%s never left", pending[s][i].name()));
    endfunction

    function wds_burst find_beat(bit [127:0] beat0);
      foreach (history[i])
        if (history[i].data[127:0] == beat0)
          return history[i];
      return null;
    endfunction
  endclass

  // ==========================================================================
  // Slot phase
  // ==========================================================================
  // Group g starts its burst slots at edges n with (n - R - g) even. Entry
  // m of the die schedule covers the slots at R+2+2m (group 0) and R+3+2m.
  class wds_slot_clock;
    longint      first_edge;
    bit          running;

    function new();
      running = 1'b0;
      first_edge = 0;
    endfunction

    function void start(longint at_edge);
      first_edge = at_edge;
      running = 1'b1;
    endfunction

    function bit first_beat(int group, longint at_edge);
      return ((at_edge - first_edge - group) & 1) == 0;
    endfunction

    function longint slot_start(int group, longint at_edge);
      return first_beat(group, at_edge) ? at_edge : at_edge - 1;
    endfunction

    function longint pair(int group, longint start);
      return (start - first_edge - 2 - group) >>> 1;
    endfunction
  endclass

  // ==========================================================================
  // Holds and reservations
  // ==========================================================================
  typedef struct {
    longint   effective;
    bit       allow;
    longint   presented;
  } wds_hold_t;

  class wds_command_model;
    longint       reserved [GROUPS][64];
    wds_hold_t    holds [SIDS][$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < 64; i++)
          reserved[g][i] = -1;
      for (int s = 0; s < SIDS; s++)
        holds[s].delete();
    endfunction

    // presented at edge n, acting on the slot that holds the beat of n + 11
    function void reserve(wds_slot_clock clock, int group, longint at_edge);
      longint start;
      start = clock.slot_start(group, at_edge + LEAD);
      reserved[group][start % 64] = start;
    endfunction

    function bit is_reserved(int group, longint start);
      return reserved[group][start % 64] == start;
    endfunction

    function void command(wds_slot_clock clock, int sid, bit allow, longint at_edge);
      wds_hold_t entry;
      entry.effective = clock.slot_start(sid / 2, at_edge + LEAD);
      entry.allow   = allow;
      entry.presented = at_edge;
      holds[sid].push_back(entry);
    endfunction

    // 0 released, 1 held, 2 two commands act on this same slot
    function int held(int sid, longint start);
      int found;
      found = -1;
      for (int i = holds[sid].size() - 1; i >= 0; i--)
        if (holds[sid][i].effective <= start) begin
          found = i;
          break;
        end
      if (found < 0)
        return 0;
      if (found > 0 && holds[sid][found - 1].effective == holds[sid][found].effective &&
          holds[sid][found - 1].allow != holds[sid][found].allow)
        return 2;
      return holds[sid][found].allow ? 0 : 1;
    endfunction

    function void prune(longint at_edge);
      for (int s = 0; s < SIDS; s++)
        while (holds[s].size() > 1 && holds[s][1].effective < at_edge - 8)
          void'(holds[s].pop_front());
    endfunction
  endclass

  // ==========================================================================
  // Die schedule
  // ==========================================================================
  class wds_schedule;
    bit [3:0]    mask [ENTRIES];
    int          length;

    function new();
      length = ENTRIES;
      for (int i = 0; i < ENTRIES; i++)
        mask[i] = 4'hF;
    endfunction

    function bit allows(longint pair, int offset, int sid);
      longint entry;
      entry = (pair - offset) % length;
      if (entry < 0)
        entry += length;
      return mask[entry][sid];
    endfunction

    function string name();
      string text;
      text = $sformatf("length %0d:", length);
      for (int i = 0; i < length; i++)
        text = {text, $sformatf(" %b", mask[i])};
      return text;
    endfunction
  endclass

  // The pair at which a loaded schedule is adopted is not visible, so the
  // tracker keeps every alignment that the launches so far allow. An offset
  // o means that entry (m - o) mod length is in force at pair m. A new
  // schedule starts at a wrap of the old one, between the commit and the
  // first wrap after the image is seen taken. What is checked is that one
  // alignment explains every launch after adoption. The first image after
  // a core reset may start at any pair, since the schedule the core steps
  // before it is not visible, and it is in force at the latest at the first
  // launch.
  class wds_schedule_tracker;
    bit             active;
    wds_schedule    current;
    bit [15:0]      offsets;
    bit             moving;
    bit             from_none;
    wds_schedule    next;
    bit [15:0]      waiting;
    bit [15:0]      adopted;
    longint         earliest;
    longint         forced;
    bit             force_known;
    longint         launches;

    function new();
      reset();
      launches = 0;
    endfunction

    function void reset();
      active      = 1'b0;
      moving      = 1'b0;
      from_none   = 1'b0;
      offsets     = '0;
      waiting     = '0;
      adopted     = '0;
      force_known = 1'b0;
    endfunction

    function void start(wds_schedule schedule, longint pair);
      if (moving && !from_none)
        fail("bench", "a new schedule was committed before the previous one was adopted");
      next        = schedule;
      earliest    = pair;
      force_known = 1'b0;
      adopted     = '0;
      moving      = 1'b1;
      from_none   = !active;
      if (from_none)
        waiting = 16'h0001;
      else
        waiting = offsets;
    endfunction

    function void observed(longint pair);
      if (moving && !from_none) begin
        forced = pair + 2;
        force_known = 1'b1;
      end
    endfunction

    function void complete();
      active  = 1'b1;
      moving  = 1'b0;
      current = next;
      offsets = adopted;
    endfunction

    function void at_pair(longint pair);
      if (!moving || pair < earliest)
        return;
      if (from_none) begin
        if (waiting[0])
          adopted[pair % next.length] = 1'b1;
      end else begin
        for (int o = 0; o < current.length; o++) begin
          longint phase;
          phase = (pair - o) % current.length;
          if (phase < 0)
            phase += current.length;
          if (waiting[o] && phase == 0) begin
            adopted[pair % next.length] = 1'b1;
            if (force_known && pair >= forced)
              waiting[o] = 1'b0;
          end
        end
      end
      if (waiting == 0)
        complete();
    endfunction

    function bit launch(longint pair, int sid, output string why);
      bit [15:0] keep_waiting;
      bit [15:0] keep_adopted;
      launches++;
      why = "";
      if (!active && !moving) begin
        why = "no loaded schedule is on its way";
        return 1'b0;
      end
      if (!moving) begin
        keep_adopted = '0;
        for (int o = 0; o < current.length; o++)
          if (offsets[o] && current.allows(pair, o, sid))
            keep_adopted[o] = 1'b1;
        if (keep_adopted == 0) begin
          why = $sformatf("no alignment of %s allows SID%0d at entry pair %0d (alignments left %b)",
                          current.name(), sid, pair, offsets);
          return 1'b0;
        end
        offsets = keep_adopted;
        return 1'b1;
      end
      keep_waiting = '0;
      keep_adopted = '0;
      if (!from_none)
        for (int o = 0; o < current.length; o++)
          if (waiting[o] && current.allows(pair, o, sid))
            keep_waiting[o] = 1'b1;
      for (int o = 0; o < next.length; o++)
        if (adopted[o] && next.allows(pair, o, sid))
          keep_adopted[o] = 1'b1;
      if (keep_waiting == 0 && keep_adopted == 0) begin
        why = $sformatf("neither the old schedule nor %s allows SID%0d at entry pair %0d",
                        next.name(), sid, pair);
        return 1'b0;
      end
      waiting = keep_waiting;
      adopted = keep_adopted;
      if (waiting == 0)
        complete();
      return 1'b1;
    endfunction

    function bit settled();
      return active && !moving;
    endfunction

    function bit surely_allows(longint pair, int sid);
      if (!settled())
        return 1'b0;
      for (int o = 0; o < current.length; o++)
        if (offsets[o] && !current.allows(pair, o, sid))
          return 1'b0;
      return 1'b1;
    endfunction

    function int alignments();
      return $countones(offsets);
    endfunction
  endclass

  // ==========================================================================
  // Repair map in force on one group
  // ==========================================================================
  // A new map is taken at an idle burst slot of the group, which the bench
  // cannot time exactly, so the old map stays allowed until a burst shows
  // the new one or an idle slot passes after the image is seen taken.
  class wds_map_tracker;
    wds_map      old_maps [$];
    wds_map      new_maps [$];
    longint      commit_edge;
    longint      forced;
    bit          force_known;
    longint      last_old;
    longint      last_idle;
    string       where;

    function new(string name);
      where = name;
      reset();
    endfunction

    function void reset();
      old_maps.delete();
      new_maps.delete();
      force_known = 1'b0;
      last_old    = -1;
      last_idle   = -1;
      commit_edge = 0;
    endfunction

    function bit moving();
      return old_maps.size() > 0 || new_maps.size() > 1;
    endfunction

    function void start(wds_map first, wds_map second, longint at_edge);
      wds_map previous [$];
      foreach (old_maps[i])
        previous.push_back(old_maps[i]);
      foreach (new_maps[i])
        previous.push_back(new_maps[i]);
      new_maps.delete();
      new_maps.push_back(first);
      if (second != null)
        if (!second.same(first))
          new_maps.push_back(second);
      old_maps.delete();
      foreach (previous[i])
        if (!(new_maps.size() == 1 && previous[i].same(first)))
          old_maps.push_back(previous[i]);
      commit_edge = at_edge;
      force_known = 1'b0;
      last_old    = -1;
    endfunction

    // a write that lands while the image is on its way may or may not be in it
    function void alternative(wds_map other);
      foreach (new_maps[i])
        if (new_maps[i].same(other))
          return;
      new_maps.push_back(other);
    endfunction

    function void observed(longint at_edge);
      if (old_maps.size() > 0 || new_maps.size() > 1) begin
        forced = at_edge + 8;
        force_known = 1'b1;
      end
    endfunction

    function void candidates(output wds_map maps [$]);
      maps.delete();
      foreach (old_maps[i])
        maps.push_back(old_maps[i]);
      foreach (new_maps[i])
        maps.push_back(new_maps[i]);
    endfunction

    function void idle(longint start);
      last_idle = start;
      if (old_maps.size() > 0 && new_maps.size() > 0 && force_known && start >= forced)
        old_maps.delete();
    endfunction

    function wds_map settled_map();
      if (old_maps.size() == 0 && new_maps.size() == 1)
        return new_maps[0];
      return null;
    endfunction

    // hits follow the order of candidates()
    function void matched(bit hits [$], longint start);
      int      base;
      bit      old_hit;
      bit      new_hit;
      wds_map  keep [$];
      base    = old_maps.size();
      old_hit = 1'b0;
      new_hit = 1'b0;
      for (int i = 0; i < base; i++)
        if (hits[i])
          old_hit = 1'b1;
      foreach (new_maps[i])
        if (hits[base + i]) begin
          new_hit = 1'b1;
          keep.push_back(new_maps[i]);
        end
      if (old_hit && !new_hit)
        last_old = start;
      if (new_hit && !old_hit) begin
        if (base > 0 && (last_idle <= last_old || last_idle < commit_edge - 2))
          fail(where, $sformatf("new repair map %s used at edge %0d with no idle slot since the old map's last burst at edge %0d",
                                keep[0].name(), start, last_old));
        old_maps.delete();
        new_maps = keep;
      end
    endfunction
  endclass

  // ==========================================================================
  // Poison enable in force, as a timeline of possible values
  // ==========================================================================
  // The enable changes when the core takes an image, which the ports do not
  // time. Between the commit and the status read that shows the image taken
  // both values are possible, and a burst with a parity error written then
  // may leave either way. After a core reset the first launch bounds it.
  class wds_poison_tracker;
    realtime     since [$];
    bit [1:0]    possible [$];

    function new();
      since.push_back(0.0);
      possible.push_back(2'b11);
    endfunction

    function void set(realtime now, bit [1:0] values);
      since.push_back(now);
      possible.push_back(values);
    endfunction

    function bit [1:0] current();
      return possible[possible.size() - 1];
    endfunction

    function bit [1:0] during(realtime from, realtime upto);
      bit [1:0] values;
      values = 2'b00;
      for (int i = 0; i < since.size(); i++) begin
        realtime stop;
        stop = (i + 1 < since.size()) ? since[i + 1] : upto + 1.0;
        if (stop > from && since[i] <= upto)
          values |= possible[i];
      end
      return values;
    endfunction
  endclass

  // ==========================================================================
  // Register ring
  // ==========================================================================
  typedef enum int {RING_EXACT, RING_ANY, RING_STATUS, RING_PAR_ERR} wds_ring_kind_t;

  class wds_ring_txn;
    bit [7:0]    sent [3];
    bit [7:0]    got [3];
    int          received;
    bit          done;
    bit          aborted;

    function new(bit [7:0] header, bit [7:0] address, bit [7:0] data);
      sent[0]  = header;
      sent[1]  = address;
      sent[2]  = data;
      received = 0;
      done     = 1'b0;
      aborted  = 1'b0;
    endfunction
  endclass

  class wds_image;
    wds_schedule schedule;
    bit          poison_en;
    int          repair [PCS][4];

    function wds_map map(int pc, int group);
      wds_map result;
      result = new(repair[pc][2*group], repair[pc][2*group + 1]);
      return result;
    endfunction
  endclass

  class wds_ring_model;
    bit [7:0]    sched_len;
    bit [7:0]    poison_en;
    bit [7:0]    sched_mask [ENTRIES];
    bit [7:0]    repair [PCS][4];
    bit          stale_required;
    int          state;
    bit [7:0]    header;
    bit [7:0]    address;

    function new();
      reset();
    endfunction

    function void reset();
      sched_len = 8'h0F;
      poison_en = 8'h01;
      for (int i = 0; i < ENTRIES; i++)
        sched_mask[i] = 8'h0F;
      for (int p = 0; p < PCS; p++)
        for (int r = 0; r < 4; r++)
          repair[p][r] = 8'hFF;
      stale_required   = 1'b1;
      state = 0;
    endfunction

    function wds_image image();
      wds_image result;
      result = new();
      result.schedule = new();
      result.schedule.length = int'(sched_len[3:0]) + 1;
      for (int i = 0; i < ENTRIES; i++)
        result.schedule.mask[i] = sched_mask[i][3:0];
      result.poison_en = poison_en[0];
      for (int p = 0; p < PCS; p++)
        for (int r = 0; r < 4; r++)
          result.repair[p][r] = repair[p][r];
      return result;
    endfunction

    // carries out a complete frame; kind and value describe byte 2 on ring_o
    function void frame(bit [7:0] head, bit [7:0] addr, bit [7:0] data,
                        output bit [7:0] out_head, output bit [7:0] out_data,
                        output wds_ring_kind_t kind, output int pc, output bit commit);
      int  node;
      bit  write;
      out_head = head;
      out_data = data;
      kind     = RING_EXACT;
      pc       = -1;
      commit   = 1'b0;
      node     = head[5:3];
      write    = head[6];
      if (head[2] || node >= 5)
        return;
      out_head = head | 8'h04;
      if (node == 0) begin
        if (addr == 8'h00) begin
          if (write) begin
            sched_len = {4'h0, data[3:0]};
            stale_required = 1'b1;
          end else
            out_data = sched_len;
        end else if (addr == 8'h01) begin
          if (write) begin
            poison_en = {7'h0, data[0]};
            stale_required = 1'b1;
          end else
            out_data = poison_en;
        end else if (addr == 8'h02) begin
          if (write) begin
            commit = 1'b1;
            stale_required = 1'b0;
          end else
            kind = RING_ANY;
        end else if (addr == 8'h03) begin
          if (!write)
            kind = RING_STATUS;
        end else if (addr >= 8'h10 && addr <= 8'h1F) begin
          if (write) begin
            sched_mask[addr - 8'h10] = {4'h0, data[3:0]};
            stale_required = 1'b1;
          end else
            out_data = sched_mask[addr - 8'h10];
        end else if (!write)
          out_data = 8'h00;
      end else begin
        if (addr <= 8'h03) begin
          if (write) begin
            repair[node - 1][addr] = data;
            stale_required = 1'b1;
          end else
            out_data = repair[node - 1][addr];
        end else if (addr == 8'h08) begin
          if (!write) begin
            kind = RING_PAR_ERR;
            pc   = node - 1;
          end
        end else if (!write)
          out_data = 8'h00;
      end
    endfunction
  endclass

endpackage
