// ==========================================================================
// wds_pc_sched_tb.sv : partition scheduling, rates, reservations and holds
// ==========================================================================
`timescale 1ps/1ps
module wds_pc_sched_tb;
  import wds_pkg::*;
  import wds_tb_pkg::*;

  localparam int PERIOD    = 888;
  localparam int MAX_EDGES = 8000;

  // ------------------------------------------------------------------------
  // partition
  // ------------------------------------------------------------------------
  logic         ck_core       = 1'b0;
  logic         ck_wr         = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_wr_n      = 1'b0;
  logic         hw_vld        = 1'b0;
  logic         hw_rdy;
  logic [1:0]   hw_sid        = '0;
  logic [255:0] hw_data       = '0;
  logic [7:0]   hw_par        = '0;
  logic [141:0] tsv_g0;
  logic [141:0] tsv_g1;
  logic         mw_en;
  logic [1:0]   mw_sid;
  logic [255:0] mw_data;
  logic         mw_poison;
  logic         mr_en;
  logic [1:0]   mr_sid;
  logic [255:0] mr_data       = '0;
  logic         mr_poison     = 1'b0;
  logic         slot_phase    = 1'b0;
  logic [3:0]   slot_mask     = '0;
  logic         slot_ok       = 1'b0;
  logic         cmd_vld       = 1'b0;
  logic         cmd_op        = 1'b0;
  logic [1:0]   cmd_sid       = '0;
  logic [1:0]   rsv           = '0;
  logic         cmd_rdy;
  logic         cfg_load      = 1'b0;
  logic         cfg_poison_en = 1'b1;
  logic [7:0]   cfg_g0_f1     = 8'hFF;
  logic [7:0]   cfg_g0_f2     = 8'hFF;
  logic [7:0]   cfg_g1_f1     = 8'hFF;
  logic [7:0]   cfg_g1_f2     = 8'hFF;
  logic [7:0]   sts_par_err;
  logic         scan_en       = 1'b0;
  logic [4:0]   scan_in       = '0;
  logic [4:0]   scan_out;

  wds_pc dut (.*);

  // ------------------------------------------------------------------------
  // clocks and edge count
  // ------------------------------------------------------------------------
  int wr_offset = 317;
  int edge_n    = 0;

  always #(PERIOD/2) ck_core = ~ck_core;

  initial begin
    void'($value$plusargs("wr_offset=%d", wr_offset));
    #(wr_offset);
    forever #(PERIOD/2) ck_wr = ~ck_wr;
  end

  always @(posedge ck_core) begin
    edge_n++;
  end

  // ------------------------------------------------------------------------
  // reporting
  // ------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  function automatic void expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at edge %0d: %s", edge_n, what);
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // top-level stand-ins: slot timer, west-edge registers
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic       vld;
    logic       op;
    logic [1:0] sid;
  } command_t;

  int         reset_edge = -1000;
  logic [3:0] mask_all   = 4'hF;
  logic       ok_all     = 1'b0;
  logic [1:0] top_rsv [MAX_EDGES];
  command_t   top_cmd [MAX_EDGES];
  bit         reserved [2][MAX_EDGES];
  int         cmd_edges [$];
  command_t   cmd_list [$];

  function automatic int phase_of(int beat_edge);
    return ((beat_edge - reset_edge) % 2 + 2) % 2;
  endfunction

  // inputs presented at the next edge
  always @(negedge ck_core) begin
    slot_phase <= 1'(phase_of(edge_n + 2 + LATENCY));
    slot_mask  <= mask_all;
    slot_ok    <= ok_all;
    if (edge_n < MAX_EDGES) begin
      rsv                        <= top_rsv[edge_n];
      {cmd_vld, cmd_op, cmd_sid} <= top_cmd[edge_n];
    end
  end

  // reservation at the top port: the slot holding beat n + RSV_LEAD
  function automatic void reserve(int group, int top_edge);
    int beat;
    beat = top_edge + RSV_LEAD;
    top_rsv[top_edge][group] = 1'b1;
    reserved[group][(phase_of(beat) == group) ? beat : beat - 1] = 1'b1;
  endfunction

  function automatic void command(int sid, bit release_sid, int top_edge);
    top_cmd[top_edge] = '{vld: 1'b1, op: release_sid, sid: 2'(sid)};
    cmd_edges.push_back(top_edge);
    cmd_list.push_back(top_cmd[top_edge]);
  endfunction

  // held for the slot starting at start: last command with n + 11 <= start + 1
  function automatic bit blocked(int sid, int start);
    bit held;
    held = 1'b0;
    for (int i = 0; i < cmd_edges.size(); i++) begin
      if (cmd_edges[i] + RSV_LEAD <= start + 1 && cmd_list[i].sid == 2'(sid)) begin
        held = !cmd_list[i].op;
      end
    end
    return held;
  endfunction

  // ------------------------------------------------------------------------
  // top-level stand-in: SID buffers
  // ------------------------------------------------------------------------
  logic [256:0] buffer_mem [4][64];
  int           buffer_wr [4];
  int           buffer_rd [4];
  int           buffer_count [4];
  int           writes = 0;

  always @(posedge ck_core) begin
    if (mw_en === 1'b1 && mr_en === 1'b1) begin
      expect_true(mw_sid != mr_sid, $sformatf("write and read of SID %0d in one cycle", mw_sid));
    end
    if (mw_en === 1'b1) begin
      buffer_mem[mw_sid][buffer_wr[mw_sid]] = {mw_poison, mw_data};
      buffer_wr[mw_sid]    = (buffer_wr[mw_sid] + 1) % 64;
      buffer_count[mw_sid] = buffer_count[mw_sid] + 1;
      writes++;
      expect_true(buffer_count[mw_sid] <= 64, $sformatf("SID %0d buffer overflow", mw_sid));
    end
    if (mr_en === 1'b1) begin
      expect_true(buffer_count[mr_sid] > 0, $sformatf("SID %0d buffer read while empty", mr_sid));
      {mr_poison, mr_data} <= buffer_mem[mr_sid][buffer_rd[mr_sid]];
      buffer_rd[mr_sid]    = (buffer_rd[mr_sid] + 1) % 64;
      buffer_count[mr_sid] = buffer_count[mr_sid] - 1;
    end
  end

  // ------------------------------------------------------------------------
  // host
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic         poison;
    logic [7:0]   par;
    logic [255:0] data;
    logic [1:0]   sid;
  } burst_t;

  burst_t host_queue [$];
  burst_t expect_queue [4][$];
  int     accepted = 0;
  int     bad_sent = 0;

  function automatic burst_t make_burst(int sid, bit bad);
    burst_t burst;
    int     word;
    burst.sid  = 2'(sid);
    for (word = 0; word < 8; word++) begin
      burst.data[32*word +: 32] = $urandom();
      burst.par[word]           = ^burst.data[32*word +: 32];
    end
    if (bad) begin
      word            = $urandom_range(7);
      burst.par[word] = ~burst.par[word];
    end
    burst.poison = bad;
    return burst;
  endfunction

  function automatic void send(int sid, bit bad);
    host_queue.push_back(make_burst(sid, bad));
    bad_sent += int'(bad);
  endfunction

  always @(posedge ck_wr) begin
    if (hw_vld === 1'b1 && hw_rdy === 1'b1) begin
      expect_queue[hw_sid].push_back(host_queue.pop_front());
      accepted++;
    end
  end

  always @(negedge ck_wr) begin
    if (host_queue.size() > 0) begin
      hw_vld  <= 1'b1;
      hw_sid  <= host_queue[0].sid;
      hw_data <= host_queue[0].data;
      hw_par  <= host_queue[0].par;
    end else begin
      hw_vld  <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // TSV monitor
  // ------------------------------------------------------------------------
  typedef struct {
    bit           vld;
    int           start;
    int           sid;
    logic [136:0] word;
  } beat0_t;

  int     map_f1 [2]     = '{255, 255};
  int     map_f2 [2]     = '{255, 255};
  int     next_f1 [2];
  int     next_f2 [2];
  bit     next_vld [2];
  int     map_switches   = 0;
  beat0_t pending [2];
  int     launch_log [2][MAX_EDGES];
  int     bursts_out     = 0;
  int     poisoned_out   = 0;
  int     first_write    = -1;

  function automatic bit decode(logic [141:0] tsv, int f1, int f2, bit beat0, output logic [139:0] lanes);
    logic [141:0] covered;
    covered = '0;
    for (int lane = 0; lane < 140; lane++) begin
      lanes[lane]                  = tsv[place(lane, f1, f2)];
      covered[place(lane, f1, f2)] = 1'b1;
    end
    return !$isunknown(tsv) && (tsv & ~covered) == '0 && lanes[LANE_VLD] == 1'b1 && lanes[LANE_FIRST] == beat0;
  endfunction

  function automatic void observe(int group, logic [141:0] tsv);
    logic [139:0] lanes;
    bit           beat0;
    bit           valid;
    int           sid;
    burst_t       burst;
    logic [8:0]   poison_syndrome;

    beat0 = phase_of(edge_n) == group;
    if (beat0) begin
      launch_log[group][edge_n] = -1;
    end

    if (tsv === '0) begin
      expect_true(beat0 || !(pending[group].vld && pending[group].start == edge_n - 1),
                  $sformatf("group %0d beat 1 missing", group));
      pending[group].vld = 1'b0;
      return;
    end

    // the new map may only start on a beat 0
    valid = decode(tsv, map_f1[group], map_f2[group], beat0, lanes);
    if (!valid && beat0 && next_vld[group]) begin
      valid = decode(tsv, next_f1[group], next_f2[group], beat0, lanes);
      if (valid) begin
        map_f1[group]   = next_f1[group];
        map_f2[group]   = next_f2[group];
        next_vld[group] = 1'b0;
        map_switches++;
      end
    end
    expect_true(valid, $sformatf("group %0d beat does not decode: %h", group, tsv));
    if (!valid) begin
      return;
    end
    sid = 2 * group + int'(lanes[LANE_SID]);

    if (beat0) begin
      pending[group]            = '{vld: 1'b1, start: edge_n, sid: sid, word: lanes[136:0]};
      launch_log[group][edge_n] = sid;
      expect_true(!reserved[group][edge_n], $sformatf("SID %0d in reserved slot %0d", sid, edge_n));
      expect_true(!blocked(sid, edge_n), $sformatf("held SID %0d in slot %0d", sid, edge_n));
      return;
    end

    expect_true(pending[group].vld && pending[group].start == edge_n - 1 && pending[group].sid == sid,
                $sformatf("group %0d beat 1 without its beat 0", group));
    pending[group].vld = 1'b0;
    expect_true(expect_queue[sid].size() > 0, $sformatf("unexpected burst of SID %0d", sid));
    if (expect_queue[sid].size() == 0) begin
      return;
    end
    burst           = expect_queue[sid].pop_front();
    poison_syndrome = burst.poison ? 9'b000000011 : 9'b000000000;
    expect_true({lanes[127:0], pending[group].word[127:0]} == burst.data,
                $sformatf("SID %0d data out of order or damaged", sid));
    expect_true(syndrome(pending[group].word) == poison_syndrome && syndrome(lanes[136:0]) == poison_syndrome,
                $sformatf("SID %0d syndromes %b %b, poison %0d", sid, syndrome(pending[group].word),
                          syndrome(lanes[136:0]), burst.poison));
    bursts_out++;
    poisoned_out += int'(burst.poison);
  endfunction

  // outputs launched before the edge that takes the first image
  bit image_seen   = 1'b0;
  int early_edges  = 0;
  int early_grants = 0;
  int early_beats  = 0;

  always @(posedge ck_core) begin
    if (rst_core_n === 1'b1 && !image_seen) begin
      early_edges++;
      early_grants += int'(mr_en !== 1'b0);
      early_beats  += int'(tsv_g0 !== '0 || tsv_g1 !== '0);
    end
    if (cfg_load === 1'b1) begin
      image_seen = 1'b1;
    end
  end

  always @(negedge ck_core) begin
    if (rst_core_n && edge_n < MAX_EDGES) begin
      observe(0, tsv_g0);
      observe(1, tsv_g1);
    end
    if (mw_en === 1'b1 && first_write < 0) begin
      first_write = edge_n;
    end
  end

  // Release 1.2 holds the host FIFO's clear in a core reset, so a host
  // reset that falls inside one leaves hw_rdy at 0 until it ends.
  bit clear_held = 1'b0;

  always @(posedge ck_wr) begin
    if (clear_held) begin
      expect_true(hw_rdy === 1'b0, "hw_rdy up while a core reset holds the clear");
    end
  end

  // ------------------------------------------------------------------------
  // test steps
  // ------------------------------------------------------------------------
  task automatic wait_edges(int count);
    repeat (count) @(negedge ck_core);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0 || expect_queue[0].size() > 0 || expect_queue[1].size() > 0 ||
            expect_queue[2].size() > 0 || expect_queue[3].size() > 0) && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    expect_true(waited < limit, "traffic did not drain");
    wait_edges(12);
  endtask

  task automatic load_image(int g0_f1, int g0_f2, int g1_f1, int g1_f2);
    cfg_g0_f1  = 8'(g0_f1);
    cfg_g0_f2  = 8'(g0_f2);
    cfg_g1_f1  = 8'(g1_f1);
    cfg_g1_f2  = 8'(g1_f2);
    cfg_load   = 1'b1;
    next_f1    = '{g0_f1, g1_f1};
    next_f2    = '{g0_f2, g1_f2};
    next_vld   = '{1'b1, 1'b1};
    wait_edges(1);
    cfg_load   = 1'b0;
  endtask

  // beat 0 edges of the given group and SID (any SID when sid < 0)
  function automatic void starts(int group, int sid, int first, int last, ref int found [$]);
    found.delete();
    for (int start = first; start <= last; start++) begin
      if (phase_of(start) == group && launch_log[group][start] >= 0 &&
          (sid < 0 || launch_log[group][start] == sid)) begin
        found.push_back(start);
      end
    end
  endfunction

  // one-SID train: the first burst leaves as soon as its write allows
  // (beat 0 at most LATENCY + 2 edges after the write register), and every
  // later one a slot of its group after the last
  task automatic one_sid_train(int sid, int length);
    int found [$];
    int first;
    int spaced;
    first       = edge_n;
    first_write = -1;
    for (int i = 0; i < length; i++) begin
      send(sid, 1'b0);
    end
    wait_drained(20 * length + 100);
    starts(sid / 2, sid, first, edge_n, found);
    spaced = 0;
    for (int i = 1; i < found.size(); i++) begin
      spaced += int'(found[i] - found[i-1] == 2);
    end
    $display("train SID %0d x %0d: first beat 0 %0d edges after the first write, %0d bursts in %0d cycles (%0.3f a cycle)",
             sid, length, found[0] - first_write, found.size(), found[found.size()-1] + 2 - found[0],
             real'(found.size()) / real'(found[found.size()-1] + 2 - found[0]));
    expect_true(found.size() == length && spaced == length - 1 && found[0] - first_write <= LATENCY + 2,
                $sformatf("SID %0d train of %0d below 0.5 bursts a cycle", sid, length));
  endtask

  // fill the SID buffers while no slot may launch
  task automatic prefill(int per_sid, bit [3:0] sids);
    ok_all = 1'b0;
    wait_edges(8);
    for (int i = 0; i < per_sid; i++) begin
      for (int sid = 0; sid < 4; sid++) begin
        if (sids[sid]) begin
          send(sid, 1'b0);
        end
      end
    end
    while (host_queue.size() > 0) begin
      wait_edges(1);
    end
    wait_edges(30);
    ok_all = 1'b1;
  endtask

  // slots of a group in [first, last] are idle exactly when reserved or when
  // every pair SID with a backlog is held
  task automatic check_slots(int group, bit [1:0] backlog, int first, int last, string what);
    int mismatches;
    int slots;
    int idle;
    bit can_launch;
    mismatches = 0;
    slots      = 0;
    idle       = 0;
    for (int start = first; start <= last; start++) begin
      if (phase_of(start) == group) begin
        can_launch = 1'b0;
        for (int pair = 0; pair < 2; pair++) begin
          can_launch |= backlog[pair] && !blocked(2 * group + pair, start);
        end
        mismatches += int'((launch_log[group][start] < 0) != (reserved[group][start] || !can_launch));
        slots++;
        idle += int'(launch_log[group][start] < 0);
      end
    end
    $display("%s, group %0d: %0d slots, %0d idle", what, group, slots, idle);
    expect_true(mismatches == 0, $sformatf("%s: %0d slots of group %0d misplaced", what, mismatches, group));
  endtask

  // ------------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------------
  int found [$];
  int first_edge;
  int window;
  int launched;
  int base;
  int writes_before;

  initial begin
    build_columns();
    for (int i = 0; i < MAX_EDGES; i++) begin
      top_rsv[i]       = '0;
      top_cmd[i]       = '0;
      reserved[0][i]   = 1'b0;
      reserved[1][i]   = 1'b0;
      launch_log[0][i] = -2;
      launch_log[1][i] = -2;
    end

    // reset: partition reset port rises so that its synchronizer sees it at edge X = R + 3
    wait_edges(10);
    rst_wr_n = 1'b1;
    wait_edges(4);
    rst_core_n = 1'b1;
    reset_edge = edge_n + 1 - 3;
    wait_edges(1);
    expect_true(cmd_rdy === 1'b0, "cmd_rdy at R + 3");
    wait_edges(1);
    expect_true(cmd_rdy === 1'b0, "cmd_rdy at R + 4");
    wait_edges(1);
    expect_true(cmd_rdy === 1'b1 && edge_n == reset_edge + 5, "cmd_rdy at R + 5");

    // bursts written and slot_ok up before the first image: nothing is granted
    ok_all = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send(i % 4, 1'b0);
    end
    wait_edges(60);
    writes_before = writes;
    $display("before the first image: %0d edges, %0d bursts written, %0d grants, %0d beats",
             early_edges, writes_before, early_grants, early_beats);
    expect_true(writes_before == 12, $sformatf("%0d of 12 bursts written before the first image", writes_before));
    expect_true(early_grants == 0, $sformatf("mr_en set at %0d edges before the first image", early_grants));
    expect_true(early_beats == 0, $sformatf("TSV groups not 0 at %0d edges before the first image", early_beats));

    // image with repeated and reversed repair positions, then traffic
    load_image(5, 5, 100, 30);
    wait_drained(400);

    // R1: one-SID trains at half rate
    one_sid_train(1, 8);
    one_sid_train(1, 32);
    one_sid_train(1, 100);
    one_sid_train(2, 32);

    // alternating halves at full rate, some bursts poisoned
    first_edge    = edge_n;
    writes_before = writes;
    for (int i = 0; i < 400; i++) begin
      send((i % 4 == 0) ? 0 : (i % 4 == 1) ? 2 : (i % 4 == 2) ? 1 : 3, i % 37 == 5);
    end
    wait_drained(2000);
    starts(0, -1, first_edge, edge_n, found);
    first_edge = found[0];
    window     = 300;
    launched   = 0;
    for (int start = first_edge + 20; start < first_edge + 20 + window; start++) begin
      launched += int'(launch_log[phase_of(start)][start] >= 0);
    end
    $display("alternating halves: %0d bursts in %0d cycles, %0d writes", launched, window, writes - writes_before);
    expect_true(launched == window, "alternating halves below 1 burst a cycle");

    // reservations on a busy partition, both groups and both beat positions;
    // new repair maps arrive meanwhile and wait for a reserved slot
    prefill(12, 4'b1111);
    for (int i = 0; i < 400; i++) begin
      send((i % 4 == 0) ? 0 : (i % 4 == 1) ? 2 : (i % 4 == 2) ? 1 : 3, 1'b0);
    end
    wait_edges(6);
    load_image(12, 11, 255, 141);
    base = edge_n + 20;
    for (int k = 0; k < 20; k++) begin
      reserve((k / 2) % 2, base + 7 * k);
      if (k == 19) begin
        reserve(1 - (k / 2) % 2, base + 7 * k);
      end
    end
    wait_drained(3000);
    check_slots(0, 2'b11, base, base + 7 * 19 + 20, "reservation");
    check_slots(1, 2'b11, base, base + 7 * 19 + 20, "reservation");

    // holds: exact first and last slot on one-SID streams of each group
    for (int sid = 1; sid <= 2; sid++) begin
      prefill(20, 4'(1 << sid));
      for (int i = 0; i < 150; i++) begin
        send(sid, 1'b0);
      end
      base = edge_n + 10;
      command(sid, 1'b0, base);
      command(sid, 1'b1, base + 25);
      command(sid, 1'b0, base + 54);
      command(sid, 1'b1, base + 76);
      wait_drained(3000);
      check_slots(sid / 2, 2'(1 << (sid % 2)), base, base + 100, "hold");
    end

    // round-robin: both pair SIDs of each group waiting, no FIFO head
    prefill(16, 4'b1111);
    base = edge_n;
    wait_drained(400);
    for (int group = 0; group < 2; group++) begin
      int alternations;
      starts(group, -1, base, edge_n, found);
      alternations = 0;
      for (int i = 1; i < found.size(); i++) begin
        alternations += int'(launch_log[group][found[i]] != launch_log[group][found[i-1]]);
      end
      $display("round-robin, group %0d: %0d bursts, %0d alternations", group, found.size(), alternations);
      expect_true(found.size() == 32 && alternations == 31, $sformatf("group %0d round-robin", group));
    end

    // head avoidance: SID 0 full and at the FIFO head, so SID 1 goes first
    ok_all = 1'b0;
    wait_edges(8);
    for (int i = 0; i < 64; i++) begin
      send(0, 1'b0);
    end
    for (int i = 0; i < 20; i++) begin
      send(1, 1'b0);
    end
    for (int i = 0; i < 6; i++) begin
      send(0, 1'b0);
    end
    while (host_queue.size() > 0) begin
      wait_edges(1);
    end
    wait_edges(30);
    base   = edge_n;
    ok_all = 1'b1;
    wait_drained(1000);
    starts(0, -1, base, edge_n, found);
    launched = 0;
    for (int i = 0; i < 20; i++) begin
      launched += int'(launch_log[0][found[i]] == 1);
    end
    $display("head avoidance: %0d of the first 20 bursts from SID 1", launched);
    expect_true(launched == 20, "head SID not avoided");

    // end of run
    wait_edges(20);
    expect_true(accepted == bursts_out, $sformatf("%0d bursts accepted, %0d left", accepted, bursts_out));
    expect_true(poisoned_out == bad_sent && sts_par_err == 8'(bad_sent),
                $sformatf("%0d poisoned sent, %0d left, count %0d", bad_sent, poisoned_out, sts_par_err));
    expect_true(map_switches == 4, $sformatf("%0d repair map switches", map_switches));

`ifdef WDS_FIFO_CORE_RESET
    // host reset inside a core reset, with no traffic left; the partition's
    // synchronizer releases the FIFO two edges after rst_core_n rises
    rst_core_n = 1'b0;
    wait_edges(4);
    clear_held = 1'b1;
    @(negedge ck_wr);
    rst_wr_n = 1'b0;
    repeat (8) @(negedge ck_wr);
    rst_wr_n = 1'b1;
    wait_edges(20);
    rst_core_n = 1'b1;
    wait_edges(2);
    clear_held = 1'b0;
    base = edge_n;
    while (hw_rdy !== 1'b1 && edge_n < base + 20) begin
      wait_edges(1);
    end
    $display("host reset inside a core reset: hw_rdy up %0d edges after the partition's release",
             edge_n - base);
    expect_true(hw_rdy === 1'b1, "hw_rdy not up 20 edges after a core reset that held the clear");
`endif
    $display("wds_pc_sched_tb: %0d bursts over %0d edges", bursts_out, edge_n);
    $display("wds_pc_sched_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "wds_pc_sched_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(PERIOD * MAX_EDGES);
    $display("wds_pc_sched_tb: timed out at edge %0d", edge_n);
    $display("BENCH FAIL");
    $fatal(1, "wds_pc_sched_tb timed out");
  end

endmodule
