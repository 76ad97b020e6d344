// ==========================================================================
// wds_tb.sv : self-checking top-level testbench of wds_top
// ==========================================================================
`timescale 1ns/1ps

module wds_tb;
  import wds_ref_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic               ck_core    = 1'b0;
  logic               rst_core_n = 1'b1;
  logic [PCS-1:0]     ck_wr      = '0;
  logic [PCS-1:0]     rst_wr_n   = '1;
  logic [PCS-1:0]     hw_vld     = '0;
  wire  [PCS-1:0]     hw_rdy;
  logic [1:0]         hw_sid  [PCS];
  logic [255:0]       hw_data [PCS];
  logic [7:0]         hw_par  [PCS];
  wire  [TSVS-1:0]    tsv     [PCS][GROUPS];
  logic [PCS-1:0]     cmd_vld    = '0;
  logic [PCS-1:0]     cmd_op     = '0;
  logic [1:0]         cmd_sid [PCS];
  logic [1:0]         rsv     [PCS];
  wire                cmd_rdy;
  logic               ck_ring    = 1'b0;
  logic               rst_ring_n = 1'b1;
  logic [7:0]         ring_i     = '0;
  wire  [7:0]         ring_o;
  logic               scan_en    = 1'b0;
  logic [22:0]        scan_in    = '0;
  wire  [22:0]        scan_out;

  initial begin
    for (int p = 0; p < PCS; p++) begin
      hw_sid[p]  = '0;
      hw_data[p] = '0;
      hw_par[p]  = '0;
      cmd_sid[p] = '0;
      rsv[p]     = '0;
    end
  end

  wds_top dut (
    .ck_core    (ck_core),
    .rst_core_n (rst_core_n),
    .ck_wr0     (ck_wr[0]),
    .rst_wr0_n  (rst_wr_n[0]),
    .hw0_vld    (hw_vld[0]),
    .hw0_rdy    (hw_rdy[0]),
    .hw0_sid    (hw_sid[0]),
    .hw0_data   (hw_data[0]),
    .hw0_par    (hw_par[0]),
    .ck_wr1     (ck_wr[1]),
    .rst_wr1_n  (rst_wr_n[1]),
    .hw1_vld    (hw_vld[1]),
    .hw1_rdy    (hw_rdy[1]),
    .hw1_sid    (hw_sid[1]),
    .hw1_data   (hw_data[1]),
    .hw1_par    (hw_par[1]),
    .ck_wr2     (ck_wr[2]),
    .rst_wr2_n  (rst_wr_n[2]),
    .hw2_vld    (hw_vld[2]),
    .hw2_rdy    (hw_rdy[2]),
    .hw2_sid    (hw_sid[2]),
    .hw2_data   (hw_data[2]),
    .hw2_par    (hw_par[2]),
    .ck_wr3     (ck_wr[3]),
    .rst_wr3_n  (rst_wr_n[3]),
    .hw3_vld    (hw_vld[3]),
    .hw3_rdy    (hw_rdy[3]),
    .hw3_sid    (hw_sid[3]),
    .hw3_data   (hw_data[3]),
    .hw3_par    (hw_par[3]),
    .tsv0_g0    (tsv[0][0]),
    .tsv0_g1    (tsv[0][1]),
    .tsv1_g0    (tsv[1][0]),
    .tsv1_g1    (tsv[1][1]),
    .tsv2_g0    (tsv[2][0]),
    .tsv2_g1    (tsv[2][1]),
    .tsv3_g0    (tsv[3][0]),
    .tsv3_g1    (tsv[3][1]),
    .cmd0_vld   (cmd_vld[0]),
    .cmd0_op    (cmd_op[0]),
    .cmd0_sid   (cmd_sid[0]),
    .rsv0       (rsv[0]),
    .cmd1_vld   (cmd_vld[1]),
    .cmd1_op    (cmd_op[1]),
    .cmd1_sid   (cmd_sid[1]),
    .rsv1       (rsv[1]),
    .cmd2_vld   (cmd_vld[2]),
    .cmd2_op    (cmd_op[2]),
    .cmd2_sid   (cmd_sid[2]),
    .rsv2       (rsv[2]),
    .cmd3_vld   (cmd_vld[3]),
    .cmd3_op    (cmd_op[3]),
    .cmd3_sid   (cmd_sid[3]),
    .rsv3       (rsv[3]),
    .cmd_rdy    (cmd_rdy),
    .ck_ring    (ck_ring),
    .rst_ring_n (rst_ring_n),
    .ring_i     (ring_i),
    .ring_o     (ring_o),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string   test_name = "workload";
  real     period = 0.889;
  real     core_high = 0.444;
  real     core_low = 0.445;
  real     wr_period [PCS];
  real     wr_high [PCS];
  real     wr_low [PCS];
  real     wr_phase [PCS];
  real     wr_stretch [PCS];
  real     ring_period = 5.0;
  real     limit_ns = 40000.0;

  localparam int STARVE_LIMIT    = 80;
  localparam int STALL_LIMIT     = 4000;
  localparam int POLL_LIMIT      = 120;

  // ==========================================================================
  // Model state
  // ==========================================================================
  wds_pc_model          pcm   [PCS];
  wds_command_model     cmds  [PCS];
  wds_map_tracker       maps  [PCS][GROUPS];
  wds_schedule_tracker  sched;
  wds_poison_tracker    poison;
  wds_ring_model        ring;
  wds_slot_clock        slots;
  wds_image             last_image;

  // ==========================================================================
  // Clock edges
  // ==========================================================================
  longint  core_edge = 0;
  realtime core_edge_time = 0.0;
  longint  wr_edge [PCS];
  realtime wr_edge_time [PCS];
  longint  ring_edge = 0;
  realtime ring_edge_time = 0.0;
  realtime core_fall_time = 0.0;
  realtime wr_fall_time [PCS];
  realtime ring_fall_time = 0.0;

  // ==========================================================================
  // Reset guard
  // ==========================================================================
  // clocks 0 ck_core, 1 to 4 ck_wr0 to ck_wr3, 5 ck_ring; resets 0 rst_core_n,
  // 1 rst_ring_n, 2 to 5 rst_wr0_n to rst_wr3_n
  localparam int  RESET_GUARD_PS = 4;
  localparam int  CLOCK_CORE     = 0;
  localparam int  CLOCK_RING     = 5;
  localparam int  EVENT_STROBE   = 0;
  localparam int  EVENT_RISE     = 1;
  localparam int  EVENT_FALL     = 2;
  localparam int  EVENT_CHECK    = 3;
  localparam int  RESET_CORE     = 0;
  localparam int  RESET_RING     = 1;
  localparam int  RESET_HOST     = 2;

  realtime clock_event_time  = -1.0;
  int      clock_event_clock = 0;
  int      clock_event_kind  = 0;
  realtime reset_edge_time   = -1.0;
  int      reset_edge_code   = 0;

  // ==========================================================================
  // Reset state seen by the bench
  // ==========================================================================
  bit      core_reset_seen = 1'b0;
  realtime reset_moved = -1.0;
  bit      core_in_reset = 1'b0;
  longint  core_assert_edge = 0;
  realtime core_assert_time = 0.0;
  int      core_resets = 0;
  bit      first_launch_due = 1'b0;
  bit      cmd_rdy_up = 1'b0;
  bit      cmd_rdy_wrong = 1'b0;
  bit      cmd_rdy_seen = 1'b0;
  bit      image_withheld = 1'b0;
  bit      withheld_reported = 1'b0;

  bit [PCS-1:0] host_in_reset = '0;
  bit [PCS-1:0] rdy_wait = '0;
  realtime rdy_deadline [PCS];
  longint  quiet_until [PCS];

  bit      ring_reset_seen = 1'b0;
  bit      ring_in_reset = 1'b0;
  longint  ring_assert_edge = 0;
  longint  ring_release_edge = 0;
  int      ring_resets = 0;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  wds_burst   flight       [PCS][GROUPS];
  bit         flight_bad   [PCS][GROUPS];
  wds_map     flight_maps  [PCS][GROUPS][$];
  bit [1:0]   flight_poison [PCS][GROUPS];
  int         starve       [PCS][SIDS];
  longint     last_launch_edge [PCS];
  bit         stall_reported [PCS];
  bit         x_reported = 1'b0;

  longint     window_from = -1;
  longint     window_to = -1;
  int         window_count [PCS];
  bit         train_active [PCS];
  longint     train_first  [PCS];
  longint     train_last   [PCS];
  int         train_count  [PCS];
  int         phase_launches [PCS][SIDS];
  longint     phase_first [PCS][SIDS];
  longint     phase_last  [PCS][SIDS];
  bit         rr_strict [PCS];
  int         last_sid [PCS][GROUPS];
  int         rr_checked = 0;

  // statistics
  int         beats_checked = 0;
  int         idle_checked = 0;
  int         poison_checked = 0;
  int         liveness_checked = 0;
  int         held_slots = 0;
  int         reserved_slots = 0;
  int         commands_taken = 0;
  int         reservations_taken = 0;
  int         ring_bytes_checked = 0;
  int         par_err_reads = 0;

  // ==========================================================================
  // Host sources
  // ==========================================================================
  localparam int SRC_OFF   = 0;
  localparam int SRC_ALT   = 1;
  localparam int SRC_GROUP = 2;
  localparam int SRC_PAIR  = 3;
  localparam int SRC_SID   = 4;
  localparam int SRC_ANY   = 5;

  typedef struct {
    bit [1:0]    sid;
    bit [255:0]  data;
    bit [7:0]    par;
    bit          mutable;
    int          flaw;
  } request_t;

  int          src_mode  [PCS];
  int          src_arg   [PCS];
  int          src_rate  [PCS];
  int          src_error [PCS];
  bit          src_toggle [PCS];
  request_t    src_queue [PCS][$];
  bit          offer_valid [PCS];
  bit          offer_taken [PCS];
  request_t    offer [PCS];
  int          host_accepts [PCS];
  int          host_stalls [PCS];
  int          core_reset_accepts [PCS];

  // ==========================================================================
  // Commands and reservations
  // ==========================================================================
  localparam int RSV_NONE   = 0;
  localparam int RSV_THIRD  = 1;
  localparam int RSV_BEATS  = 2;
  localparam int RSV_RANDOM = 3;

  typedef struct {
    bit          allow;
    bit [1:0]    sid;
  } command_t;

  command_t    cmd_queue [PCS][$];
  int          rsv_mode [PCS];
  int          rsv_percent [PCS];
  int          first_hold_sid [PCS];
  longint      first_hold_edge [PCS];
  int          ignored_sid [PCS];
  longint      last_cmd_edge [PCS][SIDS];

  // ==========================================================================
  // Register ring
  // ==========================================================================
  typedef struct {
    wds_ring_kind_t kind;
    bit [7:0]    value;
    wds_ring_txn txn;
    int          index;
    int          pc;
    int          lower;
    int          upper;
    bit          stale_one;
    bit          stale_zero;
    bit          loaded_zero;
    bit          loaded_one;
    int          config_writes;
    int          core_resets;
    int          ring_resets;
  } ring_slot_t;

  ring_slot_t  ring_expect [32];
  bit [7:0]    ring_tx [$];
  wds_ring_txn ring_tx_txn [$];
  int          ring_tx_index [$];
  wds_ring_txn ring_cur_txn = null;
  int          ring_cur_index = 0;
  int          ring_state = 0;
  bit [7:0]    ring_header;
  bit [7:0]    ring_address;
  int          config_writes = 0;
  longint      last_config_edge = 0;
  bit          stale_zero_required = 1'b0;
  bit          loaded_seen = 1'b0;
  bit          image_busy = 1'b0;

  // ==========================================================================
  // Functions
  // ==========================================================================
  function automatic real ps_round(real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = $urandom;
    // all-zero and all-one lanes, with beat 0 kept unique for matching
    case ($urandom % 64)
      0: data[255:128] = '0;
      1: data[255:128] = '1;
      2: data[127:32] = '0;
      3: data[127:32] = '1;
      default: ;
    endcase
    return data;
  endfunction

  // flaw 0 clean, 1 one parity bit, 2 one data bit, 3 three words, 4 all
  // parity bits, 5 two bits of one word, which keeps the word even
  function automatic request_t make_request(bit [1:0] sid, int flaw, bit mutable);
    request_t request;
    int word;
    request.sid = sid;
    request.data = random_data();
    request.par = good_parity(request.data);
    request.mutable = mutable;
    request.flaw = flaw;
    word = $urandom % 8;
    case (flaw)
      1: request.par[word] = ~request.par[word];
      2: request.data[32*word + ($urandom % 32)] ^= 1'b1;
      3: request.par ^= 8'b0010_0101 << (word % 6);
      4: request.par = ~request.par;
      5: request.data[32*word +: 32] ^= 32'h0001_0100;
      default: ;
    endcase
    return request;
  endfunction

  function automatic int random_flaw(int percent);
    if (($urandom % 100) >= percent)
      return 0;
    return 1 + ($urandom % 5);
  endfunction

  function automatic bit [1:0] only(bit value);
    return value ? 2'b10 : 2'b01;
  endfunction

  function automatic longint current_pair();
    return slots.pair(0, slots.slot_start(0, core_edge));
  endfunction

  // ==========================================================================
  // Clock generators
  // ==========================================================================
  task automatic core_clock();
    forever begin
      #(core_low - 0.001);
      clock_event(CLOCK_CORE, EVENT_STROBE);
      core_strobe();
      #0.001;
      ck_core = 1'b1;
      core_edge++;
      core_edge_time = $realtime;
      clock_event(CLOCK_CORE, EVENT_RISE);
      #(core_high);
      ck_core = 1'b0;
      core_fall_time = $realtime;
      clock_event(CLOCK_CORE, EVENT_FALL);
      core_drive();
    end
  endtask

  // hw_rdy is looked at again just after the driver moves hw_vld
  task automatic host_clock(int p);
    logic ready;
    logic valid;
    #(wr_phase[p] + 0.001);
    forever begin
      #(wr_low[p] + wr_stretch[p] - 0.002);
      wr_stretch[p] = 0.0;
      clock_event(1 + p, EVENT_STROBE);
      host_strobe(p);
      #0.001;
      ck_wr[p] = 1'b1;
      wr_edge[p]++;
      wr_edge_time[p] = $realtime;
      clock_event(1 + p, EVENT_RISE);
      #(wr_high[p]);
      ck_wr[p] = 1'b0;
      wr_fall_time[p] = $realtime;
      clock_event(1 + p, EVENT_FALL);
      ready = hw_rdy[p];
      valid = hw_vld[p];
      host_drive(p);
      #0.001;
      clock_event(1 + p, EVENT_CHECK);
      if (hw_vld[p] != valid && hw_rdy[p] !== ready && $realtime - reset_moved > 0.01 && core_reset_seen)
        fail($sformatf("PC%0d host edge %0d", p, wr_edge[p]), "hw_rdy changed with hw_vld");
    end
  endtask

  task automatic ring_clock();
    #0.137;
    forever begin
      #(ring_period / 2.0 - 0.001);
      clock_event(CLOCK_RING, EVENT_STROBE);
      ring_strobe();
      #0.001;
      ck_ring = 1'b1;
      ring_edge++;
      ring_edge_time = $realtime;
      clock_event(CLOCK_RING, EVENT_RISE);
      #(ring_period / 2.0);
      ck_ring = 1'b0;
      ring_fall_time = $realtime;
      clock_event(CLOCK_RING, EVENT_FALL);
      ring_drive();
    end
  endtask

  function automatic int ps_apart(realtime first, realtime second);
    realtime gap;
    gap = (first > second) ? first - second : second - first;
    return $rtoi(gap * 1000.0 + 0.5);
  endfunction

  function automatic string clock_name(int clock);
    if (clock == CLOCK_CORE)
      return "ck_core";
    if (clock == CLOCK_RING)
      return "ck_ring";
    return $sformatf("ck_wr%0d", clock - 1);
  endfunction

  function automatic string reset_name(int code);
    if (code == RESET_CORE)
      return "rst_core_n";
    if (code == RESET_RING)
      return "rst_ring_n";
    return $sformatf("rst_wr%0d_n", code - RESET_HOST);
  endfunction

  // A reset edge inside the guard of a clock event stops the run at once,
  // since what the strobes and flops see would then hang on the order of
  // events within one time step.
  function automatic void guard_stop(int code, int clock, int kind, realtime reset_at, realtime clock_at);
    string events [4] = '{"strobe", "rising edge", "falling edge", "drive check"};
    error_count++;
    $display("ERROR %0.3f ns reset guard: %s moved at %0.3f ns, %0d ps from the %s %s at %0.3f ns, inside the guard of %0d ps",
             $realtime, reset_name(code), reset_at, ps_apart(reset_at, clock_at), clock_name(clock), events[kind],
             clock_at, RESET_GUARD_PS);
    $display("BENCH FAIL (%0d errors) in test %s, stopped by the reset guard", error_count, test_name);
    $fatal(1, "test %s stopped by the reset guard", test_name);
  endfunction

  function automatic void clock_event(int clock, int kind);
    if (ps_apart($realtime, reset_edge_time) < RESET_GUARD_PS)
      guard_stop(reset_edge_code, clock, kind, reset_edge_time, $realtime);
    clock_event_time  = $realtime;
    clock_event_clock = clock;
    clock_event_kind  = kind;
  endfunction

  function automatic void reset_edge(int code);
    if (ps_apart($realtime, clock_event_time) < RESET_GUARD_PS)
      guard_stop(code, clock_event_clock, clock_event_kind, $realtime, clock_event_time);
    reset_edge_time = $realtime;
    reset_edge_code = code;
    reset_moved = $realtime;
  endfunction

  // events of one clock cycle still to come, from its last rising and
  // falling edges and its present phase lengths
  function automatic bit cycle_near(realtime now, realtime rise, realtime fall, real high, real low,
                                    real stretch, bit check);
    realtime coming [4];
    if (fall <= rise)
      fall = rise + high;
    coming[0] = fall;
    coming[1] = check ? fall + 0.001 : fall;
    coming[2] = fall + low + stretch - 0.001;
    coming[3] = fall + low + stretch;
    foreach (coming[i])
      if (coming[i] >= now && ps_apart(coming[i], now) < RESET_GUARD_PS)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit clock_near(realtime now);
    bit close;
    close = ps_apart(now, clock_event_time) < RESET_GUARD_PS;
    close |= cycle_near(now, core_edge_time, core_fall_time, core_high, core_low, 0.0, 1'b0);
    close |= cycle_near(now, ring_edge_time, ring_fall_time, ring_period / 2.0, ring_period / 2.0, 0.0, 1'b0);
    for (int p = 0; p < PCS; p++)
      close |= cycle_near(now, wr_edge_time[p], wr_fall_time[p], wr_high[p], wr_low[p], wr_stretch[p], 1'b1);
    return close;
  endfunction

  // Moves the time past every clock event within the guard. Every reset
  // edge of the bench waits here first, and so does the record of a status
  // read, which returns on a ck_ring edge but counts ck_core edges.
  task automatic settle_away();
    for (int tries = 0; tries < 40; tries++) begin
      if (!clock_near($realtime))
        return;
      #0.005;
    end
    fail("bench", "no time clear of the clocks for a reset edge within 200 ps");
  endtask

  // ==========================================================================
  // Core side: beats, commands and cmd_rdy
  // ==========================================================================
  function automatic void core_strobe();
    longint n;
    n = core_edge;
    if (!core_reset_seen)
      return;

    if (core_in_reset && rst_core_n === 1'b1)
      core_release(n + 1);

    if (!core_in_reset && n >= slots.first_edge && slots.first_beat(0, n))
      sched.at_pair(slots.pair(0, n));

    for (int p = 0; p < PCS; p++)
      for (int g = 0; g < GROUPS; g++)
        check_beat(p, g, n, tsv[p][g]);

    check_cmd_rdy(n);

    if ((n % 256) == 0) begin
      for (int p = 0; p < PCS; p++)
        cmds[p].prune(n);
      progress_watch(n);
    end
  endfunction

  function automatic void check_beat(int p, int g, longint n, logic [TSVS-1:0] pins);
    bit [TSVS-1:0] value;
    if ($isunknown(pins)) begin
      if (n > core_assert_edge + 2 && !x_reported) begin
        fail($sformatf("PC%0d G%0d edge %0d", p, g, n), "TSV group has unknown bits after reset");
        x_reported = 1'b1;
      end
      return;
    end
    value = pins;

    // The reset reaches the partitions through a register at the top, so a
    // beat may still leave at the two edges after the assertion.
    if (core_in_reset || n < slots.first_edge) begin
      if (n > core_assert_edge + 2 && value != '0)
        fail($sformatf("PC%0d G%0d edge %0d", p, g, n), "TSV group is not 0 during core reset");
      return;
    end

    // The ring has been in reset since before the core reset, so no image
    // can have reached the core.
    if (image_withheld) begin
      if (value != '0 && !withheld_reported) begin
        fail($sformatf("PC%0d G%0d edge %0d", p, g, n),
             $sformatf("burst launched at R+%0d while the ring is in reset and the core holds no image",
                       n - slots.first_edge));
        withheld_reported = 1'b1;
      end
      return;
    end
    if (slots.first_beat(g, n))
      slot_begin(p, g, n, value);
    else
      slot_end(p, g, n, value);
  endfunction

  // --------------------------------------------------------------------------
  // Beat 0 of a burst slot
  // --------------------------------------------------------------------------
  function automatic void slot_begin(int p, int g, longint b, bit [TSVS-1:0] value);
    longint   m;
    wds_burst burst;
    string    where;
    m = slots.pair(g, b);
    where = $sformatf("PC%0d G%0d edge %0d", p, g, b);
    flight[p][g] = null;
    flight_bad[p][g] = 1'b0;

    if (value == '0) begin
      maps[p][g].idle(b);
      idle_checked++;
      liveness(p, g, b, m, -1);
      return;
    end

    burst = match_first(p, g, b, value);
    if (burst == null) begin
      flight_bad[p][g] = 1'b1;
      return;
    end
    beats_checked++;

    // launch rules
    begin
      string why;
      int    hold;
      if (m < 0)
        fail(where, $sformatf("%s launched before the first die-schedule entry after reset", burst.name()));
      if (cmds[p].is_reserved(g, b))
        fail(where, $sformatf("%s launched in a reserved burst slot", burst.name()));
      hold = cmds[p].held(burst.sid, b);
      if (hold == 1)
        fail(where, $sformatf("%s launched while SID%0d is held", burst.name(), burst.sid));
      if (m >= 0 && !sched.launch(m, burst.sid, why))
        fail(where, $sformatf("%s: %s", burst.name(), why));
    end

    if (first_launch_due) begin
      first_launch_due = 1'b0;
      poison.set($realtime, only(last_image.poison_en));
      $display("NOTE first burst after core reset: %s at edge %0d (R+%0d), map %s, schedule %s, %0d alignment(s)",
               burst.name(), b, b - slots.first_edge, flight_maps[p][g][0].name(),
               sched.current.name(), sched.alignments());
    end

    pcm[p].launch(burst, b, $realtime);
    flight[p][g] = burst;
    last_launch_edge[p] = b;
    stall_reported[p] = 1'b0;
    phase_launches[p][burst.sid]++;
    if (phase_first[p][burst.sid] < 0)
      phase_first[p][burst.sid] = b;
    phase_last[p][burst.sid] = b;

    // with the FIFO empty, two qualifying SIDs of a group alternate
    if (rr_strict[p]) begin
      wds_burst oldest;
      if (eligible(p, g, burst.sid ^ 1, b, m, oldest)) begin
        rr_checked++;
        if (last_sid[p][g] == burst.sid)
          fail(where, $sformatf("SID%0d launched twice in a row while SID%0d could launch", burst.sid, burst.sid ^ 1));
      end
    end
    last_sid[p][g] = burst.sid;
    if (b >= window_from && b < window_to)
      window_count[p]++;
    if (train_active[p]) begin
      if (train_count[p] == 0)
        train_first[p] = b;
      train_last[p] = b;
      train_count[p]++;
    end
    liveness(p, g, b, m, burst.sid);
  endfunction

  // finds the burst that beat 0 shows: the oldest waiting burst of its SID,
  // or a younger one when all before it may have been lost in a reset
  function automatic wds_burst match_first(int p, int g, longint b, bit [TSVS-1:0] value);
    wds_map candidates [$];
    maps[p][g].candidates(candidates);
    if (candidates.size() == 0) begin
      fail($sformatf("PC%0d G%0d edge %0d", p, g, b), "burst launched before the core holds a loaded image");
      return null;
    end
    for (int low = 0; low < 2; low++) begin
      int s;
      s = 2 * g + low;
      for (int i = 0; i < pcm[p].pending[s].size(); i++) begin
        wds_burst burst;
        bit [1:0] poisons;
        bit       hits [$];
        bit       any;
        burst = pcm[p].pending[s][i];
        poisons = burst.par_err ? poison.during(burst.accepted_at, $realtime) : 2'b01;
        any = 1'b0;
        hits.delete();
        flight_maps[p][g].delete();
        flight_poison[p][g] = 2'b00;
        foreach (candidates[k]) begin
          bit hit;
          hit = 1'b0;
          for (int v = 0; v < 2; v++)
            if (poisons[v] && candidates[k].place(beat_lanes(burst.beat(0), v[0], low[0], 1'b1)) == value) begin
              hit = 1'b1;
              flight_poison[p][g][v] = 1'b1;
            end
          hits.push_back(hit);
          if (hit) begin
            any = 1'b1;
            flight_maps[p][g].push_back(candidates[k]);
          end
        end
        if (any) begin
          maps[p][g].matched(hits, b);
          if (burst.par_err)
            check_syndrome(p, g, b, value, flight_maps[p][g][0], flight_poison[p][g], 0);
          return burst;
        end
        if (burst.loss == null)
          break;
      end
    end
    describe_miss(p, g, b, value, candidates);
    return null;
  endfunction

  function automatic void check_syndrome(int p, int g, longint at_edge, bit [TSVS-1:0] value,
                                         wds_map map, bit [1:0] poisons, int beat);
    bit [LANES-1:0] lanes;
    bit [8:0]       found;
    lanes = map.extract(value);
    found = syndrome(lanes[127:0], lanes[136:128]);
    poison_checked++;
    if (!((poisons[0] && found == 9'h000) || (poisons[1] && found == 9'h003)))
      fail($sformatf("PC%0d G%0d edge %0d", p, g, at_edge),
           $sformatf("beat %0d syndrome %03h, expected %s", beat, found,
                     poisons == 2'b10 ? "003 (poisoned)" : poisons == 2'b01 ? "000" : "000 or 003"));
  endfunction

  function automatic string lane_name(int lane);
    if (lane < 128)
      return $sformatf("data %0d", lane);
    if (lane < LANE_VLD)
      return $sformatf("check %0d", lane - 128);
    if (lane == LANE_VLD)
      return "vld";
    if (lane == LANE_SID)
      return "sid";
    return "first";
  endfunction

  function automatic string lane_differences(bit [LANES-1:0] got, bit [LANES-1:0] want);
    string text;
    int    count;
    text = "";
    count = 0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (got[lane] != want[lane]) begin
        if (count < 6)
          text = {text, $sformatf(" %s", lane_name(lane))};
        count++;
      end
    return $sformatf("%0d lane(s) differ:%s%s", count, text, count > 6 ? " ..." : "");
  endfunction

  function automatic void describe_miss(int p, int g, longint b, bit [TSVS-1:0] value, wds_map candidates [$]);
    wds_map         map;
    bit [LANES-1:0] lanes;
    bit [TSVS-1:0]  stray;
    wds_burst       known;
    wds_burst       expected;
    string          where;
    string          text;
    int             s;
    bit             explained;
    where = $sformatf("PC%0d G%0d edge %0d", p, g, b);
    map = candidates[candidates.size() - 1];
    lanes = map.extract(value);
    stray = value & ~map.carried;
    s = 2 * g + lanes[LANE_SID];
    text = $sformatf("beat 0 with map %s: vld %0d sid %0d first %0d, syndrome %03h",
                     map.name(), lanes[LANE_VLD], lanes[LANE_SID], lanes[LANE_FIRST],
                     syndrome(lanes[127:0], lanes[136:128]));
    if (stray != '0)
      text = {text, $sformatf(", unused TSVs not 0 (%0d set)", $countones(stray))};
    if (!lanes[LANE_FIRST])
      text = {text, ", first lane 0 where the slot phase puts beat 0"};
    known = pcm[p].find_beat(lanes[127:0]);
    expected = null;
    if (pcm[p].pending[s].size() > 0)
      expected = pcm[p].pending[s][0];
    explained = 1'b0;
    if (known != null) begin
      explained = 1'b1;
      if (known.left)
        text = {text, $sformatf(", data of %s, which already left at edge %0d", known.name(), known.launch_edge)};
      else if (known.lost)
        text = {text, $sformatf(", data of %s, which a reset had lost", known.name())};
      else if (known != expected)
        text = {text, $sformatf(", data of %s out of its SID's order", known.name())};
      else
        explained = 1'b0;
    end
    if (!explained) begin
      if (expected != null)
        text = {text, $sformatf(", against %s: %s", expected.name(),
                                lane_differences(lanes, beat_lanes(expected.beat(0), expected.par_err & last_image.poison_en, s[0], 1'b1)))};
      else
        text = {text, $sformatf(", no burst of SID%0d is waiting", s)};
    end
    fail(where, text);
  endfunction

  // --------------------------------------------------------------------------
  // Beat 1 of a burst slot
  // --------------------------------------------------------------------------
  function automatic void slot_end(int p, int g, longint n, bit [TSVS-1:0] value);
    wds_burst burst;
    string    where;
    bit       hit;
    where = $sformatf("PC%0d G%0d edge %0d", p, g, n);
    if (flight_bad[p][g]) begin
      flight_bad[p][g] = 1'b0;
      return;
    end
    burst = flight[p][g];
    flight[p][g] = null;
    if (burst == null) begin
      if (value != '0)
        fail(where, "beat on the second half of an idle burst slot");
      return;
    end
    hit = 1'b0;
    for (int k = 0; k < flight_maps[p][g].size(); k++)
      for (int v = 0; v < 2; v++)
        if (flight_poison[p][g][v] &&
            flight_maps[p][g][k].place(beat_lanes(burst.beat(1), v[0], burst.sid[0], 1'b0)) == value)
          hit = 1'b1;
    if (!hit) begin
      bit [LANES-1:0] lanes;
      wds_map         map;
      bit [TSVS-1:0]  stray;
      map = flight_maps[p][g][0];
      lanes = map.extract(value);
      stray = value & ~map.carried;
      fail(where, $sformatf("beat 1 of %s with map %s: %s%s, syndrome %03h", burst.name(), map.name(),
                            lane_differences(lanes, beat_lanes(burst.beat(1), flight_poison[p][g][1], burst.sid[0], 1'b0)),
                            stray != '0 ? ", unused TSVs not 0" : "",
                            syndrome(lanes[127:0], lanes[136:128])));
      return;
    end
    beats_checked++;
    if (burst.par_err)
      check_syndrome(p, g, n, value, flight_maps[p][g][0], flight_poison[p][g], 1);
  endfunction

  // --------------------------------------------------------------------------
  // Work conservation
  // --------------------------------------------------------------------------
  // A free burst slot may stay idle only when no SID of the group could
  // have been granted. The check runs only where that is certain: a known
  // schedule alignment, no reset near, no buffer close to full and a burst
  // accepted long enough ago to be in its SID buffer.
  function automatic bit eligible(int p, int g, int s, longint b, longint m, output wds_burst oldest);
    longint since;
    oldest = null;
    if (b < quiet_until[p] || core_in_reset)
      return 1'b0;
    if (!sched.surely_allows(m, s))
      return 1'b0;
    if (cmds[p].is_reserved(g, b))
      return 1'b0;
    if (cmds[p].held(s, b) != 0)
      return 1'b0;
    if (pcm[p].pending[s].size() == 0)
      return 1'b0;
    oldest = pcm[p].pending[s][0];
    if (oldest.loss != null)
      return 1'b0;
    since = (oldest.accepted_edge > slots.first_edge) ? oldest.accepted_edge : slots.first_edge;
    if (since > b - LATENCY - OVERDUE)
      return 1'b0;
    if (pcm[p].most_waiting() >= BUF_DEPTH - FIFO_DEPTH)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void liveness(int p, int g, longint b, longint m, int launched);
    for (int low = 0; low < 2; low++) begin
      int       s;
      wds_burst oldest;
      s = 2 * g + low;
      if (pcm[p].pending[s].size() > 0 && cmds[p].held(s, b) == 1)
        held_slots++;
      if (launched == s) begin
        starve[p][s] = 0;
        continue;
      end
      if (eligible(p, g, s, b, m, oldest)) begin
        liveness_checked++;
        if (launched < 0)
          fail($sformatf("PC%0d G%0d edge %0d", p, g, b),
               $sformatf("free burst slot left idle while %s waited since edge %0d", oldest.name(), oldest.accepted_edge));
        else begin
          starve[p][s]++;
          if (starve[p][s] == STARVE_LIMIT)
            fail($sformatf("PC%0d G%0d edge %0d", p, g, b),
                 $sformatf("SID%0d passed over in %0d burst slots in a row while it could launch", s, STARVE_LIMIT));
        end
      end else
        starve[p][s] = 0;
    end
    if (cmds[p].is_reserved(g, b))
      reserved_slots++;
  endfunction

  function automatic void progress_watch(longint n);
    for (int p = 0; p < PCS; p++) begin
      bit certain;
      certain = 1'b0;
      for (int s = 0; s < SIDS; s++)
        for (int i = 0; i < pcm[p].pending[s].size(); i++)
          if (pcm[p].pending[s][i].loss == null && !pcm[p].pending[s][i].lost)
            certain = 1'b1;
      if (!certain || core_in_reset)
        last_launch_edge[p] = n;
      else if (n - last_launch_edge[p] > STALL_LIMIT && !stall_reported[p]) begin
        fail($sformatf("PC%0d edge %0d", p, n), $sformatf("no burst left for %0d cycles with bursts waiting", STALL_LIMIT));
        stall_reported[p] = 1'b1;
        conclude();
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // cmd_rdy and commands
  // --------------------------------------------------------------------------
  function automatic void check_cmd_rdy(longint n);
    logic ready;
    ready = cmd_rdy;
    if ($isunknown(ready)) begin
      if (n > core_assert_edge + 2)
        fail($sformatf("edge %0d", n), "cmd_rdy is unknown after reset");
      return;
    end
    if (core_in_reset || n < slots.first_edge) begin
      if (n > core_assert_edge + 2 && ready)
        fail($sformatf("edge %0d", n), "cmd_rdy is 1 during core reset");
      return;
    end
    // launched exactly at R + CMD_RDY_EDGE after every core reset
    if (ready && !cmd_rdy_up) begin
      cmd_rdy_up = 1'b1;
      if (n != slots.first_edge + CMD_RDY_EDGE && !cmd_rdy_wrong) begin
        fail($sformatf("edge %0d", n), $sformatf("cmd_rdy rose at R+%0d, expected at R+%0d",
                                                 n - slots.first_edge, CMD_RDY_EDGE));
        cmd_rdy_wrong = 1'b1;
      end
    end else if (!ready && cmd_rdy_up)
      fail($sformatf("edge %0d", n), "cmd_rdy fell without a core reset");
    else if (!ready && n >= slots.first_edge + CMD_RDY_EDGE && !cmd_rdy_wrong) begin
      fail($sformatf("edge %0d", n), $sformatf("cmd_rdy still 0 at R+%0d, expected 1 from R+%0d",
                                               n - slots.first_edge, CMD_RDY_EDGE));
      cmd_rdy_wrong = 1'b1;
    end

    // presented at edge n + 1, where cmd_rdy is this value
    if (ready)
      for (int p = 0; p < PCS; p++) begin
        if (cmd_vld[p]) begin
          cmds[p].command(slots, cmd_sid[p], cmd_op[p], n + 1);
          commands_taken++;
        end
        for (int g = 0; g < GROUPS; g++)
          if (rsv[p][g]) begin
            cmds[p].reserve(slots, g, n + 1);
            reservations_taken++;
          end
      end
  endfunction

  function automatic bit [1:0] rsv_pattern(int p, longint e);
    bit [1:0] value;
    value = 2'b00;
    if (!slots.running || core_in_reset || e < slots.first_edge)
      return value;
    for (int g = 0; g < GROUPS; g++) begin
      longint start;
      longint k;
      start = slots.slot_start(g, e + LEAD);
      k = slots.pair(g, start);
      case (rsv_mode[p])
        RSV_THIRD:
          if (k >= 0 && k % 3 == 0)
            value[g] = (k % 6 == 3) ? (e + LEAD == start + 1) : (e + LEAD == start);
        RSV_BEATS:
          if (g == 0)
            value[g] = ((e + LEAD) % 3) != 2;
        RSV_RANDOM:
          value[g] = ($urandom % 100) < rsv_percent[p];
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic void core_drive();
    bit ready;
    ready = (cmd_rdy === 1'b1);
    for (int p = 0; p < PCS; p++) begin
      bit presented;
      presented = 1'b0;
      rsv[p] = rsv_pattern(p, core_edge + 1);
      if (first_hold_sid[p] >= 0 && ready && !cmd_rdy_seen) begin
        cmd_vld[p] = 1'b1;
        cmd_op[p]  = 1'b0;
        cmd_sid[p] = first_hold_sid[p];
        first_hold_edge[p] = core_edge + 1;
        last_cmd_edge[p][first_hold_sid[p]] = core_edge + 1;
        first_hold_sid[p] = -1;
        presented = 1'b1;
      end else if (!ready && ignored_sid[p] >= 0) begin
        cmd_vld[p] = 1'b1;
        cmd_op[p]  = 1'b0;
        cmd_sid[p] = ignored_sid[p];
        rsv[p]     = 2'b11;
        presented  = 1'b1;
      end else if (cmd_queue[p].size() > 0) begin
        command_t command;
        command = cmd_queue[p].pop_front();
        cmd_vld[p] = 1'b1;
        cmd_op[p]  = command.allow;
        cmd_sid[p] = command.sid;
        last_cmd_edge[p][command.sid] = core_edge + 1;
        presented = 1'b1;
      end
      if (!presented) begin
        cmd_vld[p] = 1'b0;
        cmd_op[p]  = $urandom % 2;
        cmd_sid[p] = $urandom % 4;
      end
    end
    cmd_rdy_seen = ready;
  endfunction

  // ==========================================================================
  // Host side
  // ==========================================================================
  function automatic void host_strobe(int p);
    logic ready;
    ready = hw_rdy[p];
    if (!core_reset_seen)
      return;
    if ($isunknown(ready)) begin
      if (!host_in_reset[p] && wr_edge[p] > 4)
        fail($sformatf("PC%0d host edge %0d", p, wr_edge[p]), "hw_rdy is unknown");
      return;
    end
    if (host_in_reset[p] && ready)
      fail($sformatf("PC%0d host edge %0d", p, wr_edge[p]), "hw_rdy is 1 while rst_wr_n is low");
    if (rdy_wait[p]) begin
      if (ready && !host_in_reset[p])
        rdy_wait[p] = 1'b0;
      else if ($realtime > rdy_deadline[p]) begin
        fail($sformatf("PC%0d host edge %0d", p, wr_edge[p]), "hw_rdy did not rise within 12 cycles of the host reset release");
        rdy_wait[p] = 1'b0;
      end
    end
    if (hw_vld[p] && ready) begin
      void'(pcm[p].accept(hw_sid[p], hw_data[p], hw_par[p], $realtime, core_edge));
      offer_taken[p] = 1'b1;
      host_accepts[p]++;
      if (core_in_reset)
        core_reset_accepts[p]++;
    end else if (hw_vld[p])
      host_stalls[p]++;
  endfunction

  function automatic bit [1:0] source_sid(int p);
    bit [1:0] sid;
    case (src_mode[p])
      SRC_ALT: begin
        sid = {src_toggle[p], 1'($urandom % 2)};
        src_toggle[p] = ~src_toggle[p];
      end
      SRC_GROUP:
        sid = {1'(src_arg[p]), 1'($urandom % 2)};
      SRC_PAIR: begin
        sid = {1'(src_arg[p]), src_toggle[p]};
        src_toggle[p] = ~src_toggle[p];
      end
      SRC_SID:
        sid = src_arg[p];
      default:
        sid = $urandom % 4;
    endcase
    return sid;
  endfunction

  function automatic void host_drive(int p);
    if (offer_taken[p]) begin
      offer_valid[p] = 1'b0;
      offer_taken[p] = 1'b0;
    end
    if (!offer_valid[p]) begin
      if (src_queue[p].size() > 0) begin
        offer[p] = src_queue[p].pop_front();
        offer_valid[p] = 1'b1;
      end else if (src_mode[p] != SRC_OFF && ($urandom % 100) < src_rate[p]) begin
        offer[p] = make_request(source_sid(p), random_flaw(src_error[p]), 1'b1);
        offer_valid[p] = 1'b1;
      end
    end else if (hw_rdy[p] !== 1'b1 && offer[p].mutable) begin
      // the host may change the data while rdy is 0
      offer[p] = make_request(offer[p].sid, offer[p].flaw, 1'b1);
    end
    if (offer_valid[p]) begin
      hw_vld[p]  = 1'b1;
      hw_sid[p]  = offer[p].sid;
      hw_data[p] = offer[p].data;
      hw_par[p]  = offer[p].par;
    end else begin
      hw_vld[p]  = 1'b0;
      hw_sid[p]  = $urandom % 4;
      hw_data[p] = random_data();
      hw_par[p]  = $urandom;
    end
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================
  function automatic void ring_drive();
    bit paused;
    paused = ring_in_reset || (ring_edge + 1 < ring_release_edge + 4);
    if (!paused && ring_tx.size() > 0) begin
      ring_i         = ring_tx.pop_front();
      ring_cur_txn   = ring_tx_txn.pop_front();
      ring_cur_index = ring_tx_index.pop_front();
    end else begin
      ring_i         = 8'h00;
      ring_cur_txn   = null;
      ring_cur_index = 0;
    end
  endfunction

  function automatic void ring_strobe();
    longint e;
    logic [7:0] out;
    e = ring_edge + 1;
    if (!ring_reset_seen)
      return;
    if (ring_in_reset && rst_ring_n === 1'b1) begin
      ring_in_reset = 1'b0;
      ring_release_edge = e;
    end

    // ring_o: the byte presented seven edges ago
    out = ring_o;
    if ($isunknown(out)) begin
      if (e > ring_assert_edge + 2)
        fail($sformatf("ring edge %0d", e), "ring_o has unknown bits after reset");
    end else if (ring_in_reset) begin
      if (e > ring_assert_edge + 2 && out != 8'h00)
        fail($sformatf("ring edge %0d", e), $sformatf("ring_o is %02h during ring reset", out));
    end else if (e - RING_LATENCY > ring_assert_edge + 1)
      ring_output(e - RING_LATENCY, out);

    ring_input(e, ring_i, ring_cur_txn, ring_cur_index);
  endfunction

  function automatic void ring_output(longint k, bit [7:0] out);
    ring_slot_t slot;
    string      where;
    slot = ring_expect[k % 32];
    where = $sformatf("ring edge %0d", k + RING_LATENCY);
    ring_bytes_checked++;
    case (slot.kind)
      RING_EXACT:
        if (out != slot.value)
          fail(where, $sformatf("ring_o %02h, expected %02h for the byte presented at ring edge %0d", out, slot.value, k));
      RING_STATUS: begin
        if (slot.stale_one && !out[0])
          fail(where, "STATUS.STALE is 0 after a configuration write that no taken image holds");
        if (slot.stale_zero && out[0])
          fail(where, "STATUS.STALE is 1 again with no write or ring reset since it read 0");
        if (slot.loaded_zero && out[2])
          fail(where, "STATUS.LOADED is 1 while the core has been in reset for over 70 ring cycles");
        if (slot.loaded_one && !out[2])
          fail(where, "STATUS.LOADED fell without a core reset");
        if (!out[0] && slot.config_writes == config_writes && slot.ring_resets == ring_resets)
          stale_zero_required = 1'b1;
        if (out[2] && slot.core_resets == core_resets && !core_in_reset)
          loaded_seen = 1'b1;
      end
      RING_PAR_ERR: begin
        par_err_reads++;
        if (out < slot.lower || out > slot.upper)
          fail(where, $sformatf("PC%0d PAR_ERR reads %0d, expected %0d to %0d", slot.pc, out, slot.lower, slot.upper));
      end
      default: ;
    endcase
    if (slot.txn != null) begin
      slot.txn.got[slot.index] = out;
      slot.txn.received++;
      if (slot.index == 2)
        slot.txn.done = 1'b1;
    end
  endfunction

  function automatic void ring_input(longint e, bit [7:0] value, wds_ring_txn txn, int index);
    int at;
    at = e % 32;
    ring_expect[at].kind  = RING_EXACT;
    ring_expect[at].value = 8'h00;
    ring_expect[at].txn   = txn;
    ring_expect[at].index = index;
    if (ring_in_reset || e < ring_release_edge + 3) begin
      if (txn != null)
        txn.aborted = 1'b1;
      ring_expect[at].txn = null;
      return;
    end
    case (ring_state)
      0: begin
        if (value[7]) begin
          ring_header = value;
          ring_expect[at].value = value;
          ring_state = 1;
        end else if (value != 8'h00)
          ring_expect[at].kind = RING_ANY;
      end
      1: begin
        ring_address = value;
        ring_expect[at].value = value;
        ring_state = 2;
      end
      default: begin
        ring_state = 0;
        ring_frame(e, value);
      end
    endcase
  endfunction

  function automatic void ring_frame(longint e, bit [7:0] data);
    bit [7:0]       out_head;
    bit [7:0]       out_data;
    wds_ring_kind_t kind;
    int             pc;
    bit             commit;
    int             at;
    int             node;
    node = ring_header[5:3];
    ring.frame(ring_header, ring_address, data, out_head, out_data, kind, pc, commit);
    at = e % 32;
    ring_expect[(e - 2) % 32].value = out_head;
    ring_expect[at].kind  = kind;
    ring_expect[at].value = out_data;

    // configuration writes
    if (ring_header[6] && !ring_header[2] && node < 5 && !commit &&
        ((node == 0 && (ring_address <= 1 || (ring_address >= 8'h10 && ring_address <= 8'h1F))) ||
         (node >= 1 && ring_address <= 3))) begin
      config_writes++;
      last_config_edge = e;
      stale_zero_required = 1'b0;
      if (image_busy) begin
        if (node >= 1) begin
          wds_map other;
          int     group;
          group = ring_address / 2;
          other = new(ring.repair[node - 1][2*group], ring.repair[node - 1][2*group + 1]);
          maps[node - 1][group].alternative(other);
        end else
          fail("bench", "a schedule or poison write while an image is on its way is not modelled");
      end
    end

    if (kind == RING_STATUS) begin
      ring_expect[at].stale_one     = ring.stale_required && (e - last_config_edge >= 8);
      ring_expect[at].loaded_zero   = core_in_reset && ($realtime - core_assert_time > 70.0 * ring_period);
      ring_expect[at].loaded_one    = loaded_seen && !core_in_reset;
      ring_expect[at].config_writes = config_writes;
      ring_expect[at].core_resets   = core_resets;
      ring_expect[at].ring_resets   = ring_resets;
      ring_expect[at].stale_zero    = stale_zero_required;
    end
    if (kind == RING_PAR_ERR) begin
      realtime lag;
      lag = (PAR_ERR_LAG + 8) * ring_period;
      ring_expect[at].pc    = pc;
      ring_expect[at].lower = pcm[pc].error_lower($realtime - lag);
      ring_expect[at].upper = pcm[pc].error_upper($realtime);
      if (pcm[pc].reset_at > $realtime - lag) begin
        ring_expect[at].lower = 0;
        if (pcm[pc].upper_before_reset > ring_expect[at].upper)
          ring_expect[at].upper = pcm[pc].upper_before_reset;
      end
    end
    if (commit)
      image_sent();
  endfunction

  // ==========================================================================
  // Configuration image
  // ==========================================================================
  function automatic void image_sent();
    wds_image image;
    if (core_in_reset) begin
      fail("bench", "a commit during core reset is not modelled");
      return;
    end
    image = ring.image();
    if (sched.moving && sched.from_none) begin
      sched.next = image.schedule;
      sched.adopted = '0;
      for (int o = 0; o < image.schedule.length; o++)
        sched.adopted[o] = 1'b1;
    end else
      sched.start(image.schedule, current_pair() - 1);
    for (int p = 0; p < PCS; p++)
      for (int g = 0; g < GROUPS; g++)
        maps[p][g].start(image.map(p, g), null, core_edge);
    if (poison.current() != only(image.poison_en))
      poison.set($realtime, 2'b11);
    last_image = image;
    image_busy = 1'b1;
  endfunction

  function automatic void image_observed();
    sched.observed(current_pair());
    for (int p = 0; p < PCS; p++)
      for (int g = 0; g < GROUPS; g++)
        maps[p][g].observed(core_edge);
    if (!first_launch_due)
      poison.set($realtime, only(last_image.poison_en));
    image_busy = 1'b0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic void core_assert();
    rst_core_n = 1'b0;
    reset_edge(RESET_CORE);
    core_reset_seen  = 1'b1;
    core_in_reset    = 1'b1;
    core_assert_edge = core_edge;
    core_assert_time = $realtime;
    core_resets++;
    loaded_seen = 1'b0;
    stale_zero_required = 1'b0;
    cmd_rdy_up = 1'b0;
    cmd_rdy_wrong = 1'b0;
    first_launch_due = 1'b0;
    image_busy = 1'b0;
    for (int p = 0; p < PCS; p++) begin
      pcm[p].open_loss(1'b1);
      pcm[p].core_reset($realtime);
      cmds[p].clear();
      core_reset_accepts[p] = 0;
      for (int g = 0; g < GROUPS; g++) begin
        flight[p][g] = null;
        flight_bad[p][g] = 1'b0;
        maps[p][g].reset();
      end
      for (int s = 0; s < SIDS; s++)
        starve[p][s] = 0;
    end
    sched.reset();
    poison.set($realtime, 2'b11);
  endfunction

  // The core asks for an image after its reset and gets the ring registers
  // as they stand. When it takes the image is not visible; the first
  // launch shows that it has.
  function automatic void core_release(longint first);
    wds_image image;
    core_in_reset = 1'b0;
    slots.start(first);
    image = ring.image();
    last_image = image;
    sched.start(image.schedule, 0);
    for (int p = 0; p < PCS; p++)
      for (int g = 0; g < GROUPS; g++)
        maps[p][g].start(image.map(p, g), null, first);
    ring.stale_required = 1'b0;
    first_launch_due = 1'b1;
  endfunction

  function automatic void host_assert(int p);
    rst_wr_n[p] = 1'b0;
    reset_edge(RESET_HOST + p);
    host_in_reset[p] = 1'b1;
    rdy_wait[p] = 1'b0;
    pcm[p].open_loss(1'b0);
    quiet_until[p] = 64'h7fff_ffff_ffff_ffff;
  endfunction

  function automatic void host_release(int p, bit timed);
    real slower;
    rst_wr_n[p] = 1'b1;
    reset_edge(RESET_HOST + p);
    host_in_reset[p] = 1'b0;
    slower = (wr_period[p] > period) ? wr_period[p] : period;
    rdy_wait[p] = timed;
    rdy_deadline[p] = $realtime + 13.0 * slower;
    quiet_until[p] = core_edge + 40;
  endfunction

  function automatic void ring_assert();
    rst_ring_n = 1'b0;
    reset_edge(RESET_RING);
    ring_reset_seen  = 1'b1;
    ring_in_reset    = 1'b1;
    ring_assert_edge = ring_edge;
    ring_resets++;
    ring.reset();
    ring_state = 0;
    stale_zero_required = 1'b0;
    last_config_edge = ring_edge;
    for (int k = 0; k < 32; k++) begin
      if (ring_expect[k].txn != null)
        ring_expect[k].txn.aborted = 1'b1;
      ring_expect[k].kind  = RING_EXACT;
      ring_expect[k].value = 8'h00;
      ring_expect[k].txn   = null;
    end
    foreach (ring_tx_txn[i])
      if (ring_tx_txn[i] != null)
        ring_tx_txn[i].aborted = 1'b1;
    ring_tx.delete();
    ring_tx_txn.delete();
    ring_tx_index.delete();
  endfunction

  task automatic core_reset(real hold_ns);
    settle_away();
    core_assert();
    #(hold_ns);
    settle_away();
    rst_core_n = 1'b1;
    reset_edge(RESET_CORE);
  endtask

  task automatic host_reset(int p, real hold_ns, bit timed);
    settle_away();
    host_assert(p);
    #0.001;
    if (hw_rdy[p] !== 1'b0)
      fail($sformatf("PC%0d", p), "hw_rdy did not fall at once with rst_wr_n");
    #(hold_ns - 0.001);
    settle_away();
    host_release(p, timed);
  endtask

  task automatic ring_reset(real hold_ns);
    settle_away();
    ring_assert();
    #(hold_ns);
    settle_away();
    rst_ring_n = 1'b1;
    reset_edge(RESET_RING);
  endtask

  // ==========================================================================
  // Ring transactions
  // ==========================================================================
  function automatic wds_ring_txn ring_send(bit write, int node, bit [7:0] address, bit [7:0] data, bit done = 1'b0);
    wds_ring_txn txn;
    bit [7:0]    header;
    header = {1'b1, write, 3'(node), done, 2'b00};
    txn = new(header, address, write ? data : 8'h00);
    for (int i = 0; i < 3; i++) begin
      ring_tx.push_back(txn.sent[i]);
      ring_tx_txn.push_back(txn);
      ring_tx_index.push_back(i);
    end
    return txn;
  endfunction

  task automatic ring_wait(wds_ring_txn txn);
    int guard;
    guard = 0;
    while (!txn.done && !txn.aborted && guard < 400) begin
      @(posedge ck_ring);
      guard++;
    end
    if (!txn.done && !txn.aborted)
      fail("ring", "a frame never came back on ring_o");
  endtask

  task automatic ring_write(int node, bit [7:0] address, bit [7:0] data);
    wds_ring_txn txn;
    txn = ring_send(1'b1, node, address, data);
    ring_wait(txn);
  endtask

  task automatic ring_read(int node, bit [7:0] address, output bit [7:0] value);
    wds_ring_txn txn;
    txn = ring_send(1'b0, node, address, 8'h00);
    ring_wait(txn);
    value = txn.got[2];
  endtask

  task automatic read_status(output bit [7:0] status);
    ring_read(0, 8'h03, status);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================
  typedef struct {
    int          length;
    bit [3:0]    mask [ENTRIES];
    bit          poison_en;
    int          repair [PCS][4];
  } config_t;

  function automatic config_t default_config();
    config_t cfg;
    cfg.length = ENTRIES;
    for (int i = 0; i < ENTRIES; i++)
      cfg.mask[i] = 4'hF;
    cfg.poison_en = 1'b1;
    for (int p = 0; p < PCS; p++)
      for (int r = 0; r < 4; r++)
        cfg.repair[p][r] = 255;
    return cfg;
  endfunction

  // writes what differs, then POISON_EN so that STALE is set, waits for
  // every write to return before the commit
  task automatic write_config(config_t cfg);
    wds_ring_txn last;
    for (int p = 0; p < PCS; p++)
      for (int r = 0; r < 4; r++)
        if (ring.repair[p][r] != cfg.repair[p][r])
          last = ring_send(1'b1, p + 1, r, cfg.repair[p][r]);
    if (ring.sched_len != cfg.length - 1)
      last = ring_send(1'b1, 0, 8'h00, cfg.length - 1);
    for (int i = 0; i < ENTRIES; i++)
      if (ring.sched_mask[i] != {4'h0, cfg.mask[i]})
        last = ring_send(1'b1, 0, 8'h10 + i, {4'h0, cfg.mask[i]});
    last = ring_send(1'b1, 0, 8'h01, {7'h0, cfg.poison_en});
    ring_wait(last);
  endtask

  task automatic wait_image_taken();
    bit [7:0] status;
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      read_status(status);
      if (!status[0] && !status[1]) begin
        settle_away();
        image_observed();
        return;
      end
    end
    fail("ring", "the configuration image was never taken (STALE or BUSY stayed 1)");
    conclude();
  endtask

  task automatic commit();
    ring_write(0, 8'h02, 8'h01);
  endtask

  task automatic apply_config(config_t cfg);
    write_config(cfg);
    commit();
    wait_image_taken();
  endtask

  task automatic wait_loaded();
    bit [7:0] status;
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      read_status(status);
      if (status[2] && !status[1])
        return;
    end
    fail("ring", "STATUS.LOADED never rose after the core reset");
    conclude();
  endtask

  // ==========================================================================
  // Sequencing functions
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge ck_core);
  endtask

  task automatic source(int p, int mode, int arg, int rate, int errors);
    src_mode[p]  = mode;
    src_arg[p]   = arg;
    src_rate[p]  = rate;
    src_error[p] = errors;
  endtask

  task automatic all_sources(int mode, int rate, int errors);
    for (int p = 0; p < PCS; p++)
      source(p, mode, 0, rate, errors);
  endtask

  task automatic send(int p, bit [1:0] sid, int flaw);
    src_queue[p].push_back(make_request(sid, flaw, 1'b0));
  endtask

  task automatic hold_cmd(int p, int sid);
    command_t command;
    command.allow = 1'b0;
    command.sid = sid;
    cmd_queue[p].push_back(command);
  endtask

  task automatic release_cmd(int p, int sid);
    command_t command;
    command.allow = 1'b1;
    command.sid = sid;
    cmd_queue[p].push_back(command);
  endtask

  function automatic bit certain_waiting();
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        for (int i = 0; i < pcm[p].pending[s].size(); i++)
          if (pcm[p].pending[s][i].loss == null && !pcm[p].pending[s][i].lost)
            return 1'b1;
    for (int p = 0; p < PCS; p++)
      if (src_queue[p].size() > 0 || offer_valid[p])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain(int limit = 6000);
    all_sources(SRC_OFF, 0, 0);
    for (int p = 0; p < PCS; p++) begin
      rsv_mode[p] = RSV_NONE;
      for (int s = 0; s < SIDS; s++)
        release_cmd(p, s);
    end
    for (int waited = 0; waited < limit; waited += 8) begin
      cycles(8);
      if (!certain_waiting()) begin
        cycles(40);
        return;
      end
    end
    fail("drain", "bursts still waiting at the end of the drain");
  endtask

  task automatic reset_counters();
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++) begin
        phase_launches[p][s] = 0;
        phase_first[p][s] = -1;
        phase_last[p][s] = -1;
      end
  endtask

  task automatic check_par_err(int p, int expected);
    bit [7:0] value;
    #((PAR_ERR_LAG + 10) * ring_period);
    ring_read(p + 1, 8'h08, value);
    $display("NOTE PC%0d PAR_ERR %0d", p, value);
    if (expected >= 0 && value != expected)
      fail($sformatf("PC%0d", p), $sformatf("PAR_ERR %0d, expected %0d", value, expected));
  endtask

  function automatic int parity_errors(int p);
    int count;
    count = 0;
    for (int i = 0; i < pcm[p].history.size(); i++)
      if (pcm[p].history[i].par_err && pcm[p].history[i].left && pcm[p].history[i].launch_edge > slots.first_edge)
        count++;
    return (count > 255) ? 255 : count;
  endfunction

  // ==========================================================================
  // Run end
  // ==========================================================================
  bit concluded = 1'b0;

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1'b1;
    if (!core_in_reset)
      for (int p = 0; p < PCS; p++)
        pcm[p].finish();
    for (int p = 0; p < PCS; p++)
      $display("NOTE PC%0d: %0d accepted, %0d launched, %0d lost in resets", p,
               pcm[p].accepted, pcm[p].launched, pcm[p].lost);
    $display("NOTE checked: %0d beats, %0d idle slots, %0d syndromes, %0d liveness cases, %0d alternations, %0d held and %0d reserved slots, %0d commands, %0d reservations, %0d ring bytes, %0d PAR_ERR reads",
             beats_checked, idle_checked, poison_checked, liveness_checked, rr_checked, held_slots, reserved_slots,
             commands_taken, reservations_taken, ring_bytes_checked, par_err_reads);
    $display("FIGURE cycles %0d", core_edge);
    if (beats_checked == 0)
      fail("bench", "no beat was checked");
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors) in test %s", error_count, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  task automatic watchdog();
    #(limit_ns);
    fail("watchdog", $sformatf("test %s still running after %0.0f ns", test_name, limit_ns));
    conclude();
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================
  // the resets fall after time 0 so that their asynchronous assertion acts
  task automatic power_up();
    #0.05;
    settle_away();
    core_assert();
    ring_assert();
    for (int p = 0; p < PCS; p++)
      host_assert(p);
    #60.0;
    settle_away();
    rst_ring_n = 1'b1;
    reset_edge(RESET_RING);
    #0.7;
    settle_away();
    for (int p = 0; p < PCS; p++)
      host_release(p, 1'b0);
    #1.3;
    settle_away();
    rst_core_n = 1'b1;
    reset_edge(RESET_CORE);
    wait_loaded();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic wait_idle(int limit = 6000);
    for (int waited = 0; waited < limit; waited += 8) begin
      cycles(8);
      if (!certain_waiting())
        return;
    end
    fail("bench", "bursts still waiting after the wait for idle");
  endtask

  task automatic wait_accepted(int limit = 4000);
    for (int waited = 0; waited < limit; waited += 4) begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < PCS; p++)
        if (src_queue[p].size() > 0 || offer_valid[p])
          busy = 1'b1;
      if (!busy)
        return;
      cycles(4);
    end
    fail("bench", "queued bursts were never accepted");
  endtask

  // places the time at an offset after a rising edge of a host clock
  task automatic after_host_edge(int p, real offset);
    @(posedge ck_wr[p]);
    #(offset);
  endtask

  // offset before a rising edge of ck_core
  task automatic before_core_edge(real offset);
    @(posedge ck_core);
    #(period - offset);
  endtask

  function automatic config_t random_repair(config_t cfg);
    for (int p = 0; p < PCS; p++)
      for (int r = 0; r < 4; r++)
        case ($urandom % 4)
          0: cfg.repair[p][r] = 255;
          1: cfg.repair[p][r] = 142 + ($urandom % 114);
          default: cfg.repair[p][r] = $urandom % 142;
        endcase
    return cfg;
  endfunction

  // --------------------------------------------------------------------------
  // workload: all PCs, writes alternating SID halves, full rate
  // --------------------------------------------------------------------------
  task automatic test_workload();
    config_t cfg;
    real     rate [PCS];
    real     gbps;
    int      total;
    cfg = default_config();
    cfg.repair[0][0] = 10;
    cfg.repair[0][1] = 11;
    cfg.repair[1][2] = 60;
    cfg.repair[2][1] = 0;
    cfg.repair[3][0] = 77;
    cfg.repair[3][1] = 77;
    cfg.repair[3][3] = 141;
    apply_config(cfg);
    cycles(48);
    all_sources(SRC_ALT, 100, 0);
    cycles(600);
    window_from = core_edge + 1;
    window_to   = window_from + 2000;
    cycles(2010);
    total = 0;
    for (int p = 0; p < PCS; p++) begin
      total += window_count[p];
      rate[p] = window_count[p] / 2000.0;
    end
    gbps = total * 36.0 / 2000.0;
    $display("NOTE bursts per cycle at the pins: PC0 %0.4f PC1 %0.4f PC2 %0.4f PC3 %0.4f", rate[0], rate[1], rate[2], rate[3]);
    $display("FIGURE block_gbps %0.2f", gbps);
    if (gbps < 144.0)
      fail("workload", $sformatf("block throughput %0.2f GB/s, below 144", gbps));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // half: every PC writes one SID half only
  // --------------------------------------------------------------------------
  task automatic test_half();
    source(0, SRC_GROUP, 0, 100, 0);
    source(1, SRC_GROUP, 1, 100, 0);
    source(2, SRC_PAIR,  0, 100, 0);
    source(3, SRC_SID,   3, 100, 0);
    cycles(600);
    window_from = core_edge + 1;
    window_to   = window_from + 1200;
    cycles(1210);
    for (int p = 0; p < PCS; p++) begin
      $display("NOTE PC%0d bursts per cycle at the pins: %0.4f", p, window_count[p] / 1200.0);
      if (window_count[p] != 600)
        fail($sformatf("PC%0d", p), $sformatf("%0d bursts in 1200 cycles, half rate is 600", window_count[p]));
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // trains: one-SID trains into empty buffers leave at half a burst a cycle
  // --------------------------------------------------------------------------
  task automatic test_trains();
    int lengths [3];
    lengths[0] = 8;
    lengths[1] = 32;
    lengths[2] = 100;
    for (int k = 0; k < 3; k++) begin
      int  size;
      bit  done;
      size = lengths[k];
      for (int p = 0; p < PCS; p++) begin
        train_active[p] = 1'b1;
        train_count[p] = 0;
        for (int i = 0; i < size; i++)
          send(p, (p + k) % 4, 0);
      end
      done = 1'b0;
      for (int waited = 0; waited < 2000 && !done; waited += 4) begin
        cycles(4);
        done = 1'b1;
        for (int p = 0; p < PCS; p++)
          if (train_count[p] < size)
            done = 1'b0;
      end
      for (int p = 0; p < PCS; p++) begin
        train_active[p] = 1'b0;
        $display("NOTE PC%0d train of %0d to SID%0d: %0d bursts over %0d cycles, %0.3f bursts per cycle", p, size,
                 (p + k) % 4, train_count[p], train_last[p] - train_first[p] + 2,
                 train_count[p] / real'(train_last[p] - train_first[p] + 2));
        if (train_count[p] != size || train_last[p] - train_first[p] != 2 * (size - 1))
          fail($sformatf("PC%0d", p), $sformatf("train of %0d did not leave in consecutive burst slots", size));
      end
      cycles(40);
    end

    // both SIDs of a group waiting and the FIFO empty: they alternate
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        hold_cmd(p, s);
    cycles(20);
    for (int i = 0; i < 12; i++)
      for (int p = 0; p < PCS; p++)
        for (int s = 0; s < SIDS; s++)
          send(p, s, 0);
    wait_accepted();
    cycles(60);
    for (int p = 0; p < PCS; p++) begin
      rr_strict[p] = 1'b1;
      for (int s = 0; s < SIDS; s++)
        release_cmd(p, s);
    end
    wait_idle();
    for (int p = 0; p < PCS; p++)
      rr_strict[p] = 1'b0;
    cycles(20);

    // the FIFO head waits for a full SID buffer: the other SID of its
    // group is taken until its buffer is empty
    for (int p = 0; p < PCS; p++) begin
      hold_cmd(p, 2 * (p % 2));
      hold_cmd(p, 2 * (p % 2) + 1);
    end
    cycles(20);
    for (int p = 0; p < PCS; p++) begin
      for (int i = 0; i < 20; i++)
        send(p, 2 * (p % 2) + 1, 0);
      for (int i = 0; i < BUF_DEPTH + 4; i++)
        send(p, 2 * (p % 2), 0);
    end
    wait_accepted();
    cycles(60);
    reset_counters();
    for (int p = 0; p < PCS; p++)
      release_cmd(p, 2 * (p % 2) + 1);
    cycles(4);
    for (int p = 0; p < PCS; p++)
      release_cmd(p, 2 * (p % 2));
    wait_idle();
    for (int p = 0; p < PCS; p++) begin
      int head;
      int other;
      head = 2 * (p % 2);
      other = head + 1;
      $display("NOTE PC%0d head SID%0d first launched at edge %0d, SID%0d last at edge %0d", p, head,
               phase_first[p][head], other, phase_last[p][other]);
      if (phase_first[p][head] < phase_last[p][other])
        fail($sformatf("PC%0d", p), $sformatf("SID%0d, the FIFO head's SID, was taken while SID%0d could launch",
                                              head, other));
    end
    cycles(20);

    // head SID of an empty FIFO: sparse writes while the buffers drain
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        hold_cmd(p, s);
    cycles(20);
    for (int i = 0; i < 24; i++)
      for (int p = 0; p < PCS; p++)
        for (int s = 0; s < SIDS; s++)
          send(p, s, 0);
    wait_accepted();
    cycles(60);
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        release_cmd(p, s);
    all_sources(SRC_ANY, 12, 0);
    cycles(500);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // poison: parity errors, poison bits beside clean bursts, PAR_ERR
  // --------------------------------------------------------------------------
  task automatic test_poison();
    config_t cfg;
    bit [11:0] pattern;

    // each flaw followed by a clean burst to the same SID
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        for (int flaw = 1; flaw <= 5; flaw++) begin
          send(p, s, flaw);
          send(p, s, 0);
        end
    wait_idle();
    for (int p = 0; p < PCS; p++)
      check_par_err(p, parity_errors(p));

    // consecutive reads of one buffer with poisoned and clean entries
    for (int p = 0; p < PCS; p++)
      hold_cmd(p, 2);
    cycles(20);
    pattern = 12'b1001_1010_0000;
    for (int p = 0; p < PCS; p++)
      for (int i = 0; i < 12; i++)
        send(p, 2, pattern[i] ? 1 + (i % 4) : 0);
    wait_accepted();
    cycles(40);
    for (int p = 0; p < PCS; p++)
      release_cmd(p, 2);
    wait_idle();

    // POISON_EN = 0: counted, not poisoned
    cfg = default_config();
    cfg.poison_en = 1'b0;
    apply_config(cfg);
    cycles(20);
    for (int p = 0; p < PCS; p++)
      for (int i = 0; i < 8; i++) begin
        send(p, i % 4, 1 + (i % 4));
        send(p, i % 4, 0);
      end
    wait_idle();
    for (int p = 0; p < PCS; p++)
      check_par_err(p, parity_errors(p));

    // back on, every PC past saturation, then mixed traffic
    cfg.poison_en = 1'b1;
    apply_config(cfg);
    cycles(20);
    for (int p = 0; p < PCS; p++)
      for (int i = 0; i < 260; i++)
        send(p, i % 4, 1 + (i % 4));
    for (int p = 0; p < 3; p++)
      source(p, SRC_ALT, 0, 60, 20);
    cycles(360);
    for (int p = 0; p < PCS; p++) begin
      bit [7:0] value;
      ring_read(p + 1, 8'h08, value);
    end
    all_sources(SRC_OFF, 0, 0);
    wait_idle();
    for (int p = 0; p < PCS; p++)
      check_par_err(p, parity_errors(p));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // hold: holds and releases at their lead, and around a core reset
  // --------------------------------------------------------------------------
  // Every SID held with empty buffers, then 64 bursts to each SID, the
  // SIDs taking turns, and more to SID 3. Each buffer takes 64 and the
  // FIFO its depth, and no more is accepted, so a buffer that reads full
  // early shows in the count.
  task automatic fill_held_buffers();
    int at_start [PCS];
    int accepted [PCS];
    int quiet;
    all_sources(SRC_OFF, 0, 0);
    wait_idle();
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        hold_cmd(p, s);
    cycles(20);
    for (int p = 0; p < PCS; p++) begin
      at_start[p] = host_accepts[p];
      accepted[p] = host_accepts[p];
      for (int i = 0; i < SIDS * BUF_DEPTH; i++)
        send(p, i % SIDS, 0);
      for (int i = 0; i < FIFO_DEPTH + 4; i++)
        send(p, 3, 0);
    end

    quiet = 0;
    for (int waited = 0; waited < 1000 && quiet < 40; waited += 4) begin
      bit moved;
      cycles(4);
      moved = 1'b0;
      for (int p = 0; p < PCS; p++)
        if (host_accepts[p] != accepted[p]) begin
          moved = 1'b1;
          accepted[p] = host_accepts[p];
        end
      quiet = moved ? 0 : quiet + 4;
    end
    for (int p = 0; p < PCS; p++) begin
      $display("NOTE PC%0d accepted %0d bursts with every SID held", p, accepted[p] - at_start[p]);
      if (accepted[p] - at_start[p] != SIDS * BUF_DEPTH + FIFO_DEPTH)
        fail($sformatf("PC%0d", p), $sformatf("%0d bursts accepted with every SID held, %0d buffers of %0d and a FIFO of %0d hold %0d",
                                              accepted[p] - at_start[p], SIDS, BUF_DEPTH, FIFO_DEPTH,
                                              SIDS * BUF_DEPTH + FIFO_DEPTH));
    end

    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        release_cmd(p, s);
    wait_idle();
  endtask

  task automatic test_hold();
    bit held [PCS][SIDS];
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        held[p][s] = 1'b0;
    all_sources(SRC_ANY, 80, 0);
    cycles(100);
    for (int cycle = 0; cycle < 2500; cycle++) begin
      @(posedge ck_core);
      for (int p = 0; p < PCS; p++)
        if (cmd_queue[p].size() == 0 && ($urandom % 100) < 10) begin
          int s;
          s = $urandom % 4;
          if (core_edge + 1 - last_cmd_edge[p][s] >= 4) begin
            if (held[p][s])
              release_cmd(p, s);
            else
              hold_cmd(p, s);
            held[p][s] = ~held[p][s];
          end
        end
    end
    for (int p = 0; p < PCS; p++)
      for (int s = 0; s < SIDS; s++)
        if (held[p][s])
          release_cmd(p, s);
    cycles(200);
    fill_held_buffers();
    all_sources(SRC_ANY, 80, 0);

    // a core reset releases every SID; commands while cmd_rdy is 0 are
    // ignored, and a hold in the first cycle of cmd_rdy is obeyed
    for (int p = 0; p < PCS; p++)
      hold_cmd(p, p);
    cycles(60);
    for (int p = 0; p < PCS; p++) begin
      ignored_sid[p] = (p + 2) % 4;
      first_hold_sid[p] = (p + 1) % 4;
    end
    after_host_edge(1, 0.3);
    core_reset(30 * period);
    wait_loaded();
    for (int p = 0; p < PCS; p++)
      ignored_sid[p] = -1;
    cycles(400);
    for (int p = 0; p < PCS; p++) begin
      if (first_hold_edge[p] < 0)
        fail($sformatf("PC%0d", p), "the hold for the first cmd_rdy cycle was never presented");
      else
        $display("NOTE PC%0d hold of SID%0d presented at edge %0d, R+%0d", p, (p + 1) % 4,
                 first_hold_edge[p], first_hold_edge[p] - slots.first_edge);
      release_cmd(p, (p + 1) % 4);
    end
    cycles(100);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_core: core reset alone in mid-traffic
  // --------------------------------------------------------------------------
  // every repair register is written one to four times before the commit,
  // so some hold an odd and some an even number of writes
  task automatic program_repeated(config_t cfg, int round);
    wds_ring_txn last;
    for (int p = 0; p < PCS; p++)
      for (int r = 0; r < 4; r++) begin
        int writes;
        writes = 1 + ((p * 4 + r + round) % 4);
        for (int w = 1; w < writes; w++)
          last = ring_send(1'b1, p + 1, r, $urandom);
        last = ring_send(1'b1, p + 1, r, cfg.repair[p][r]);
      end
    for (int w = 0; w < 1 + (round % 2); w++)
      last = ring_send(1'b1, 0, 8'h00, cfg.length - 1);
    for (int i = 0; i < ENTRIES; i++)
      last = ring_send(1'b1, 0, 8'h10 + i, {4'h0, cfg.mask[i]});
    ring_wait(last);
    apply_config(cfg);
  endtask

  task automatic test_rst_core();
    config_t  cfg;
    real      offsets [4];
    int       lengths [4];
    bit [7:0] status;
    offsets[0] = 0.05;
    offsets[1] = 0.42;
    offsets[2] = 0.70;
    offsets[3] = 0.25;
    lengths[0] = 40;
    lengths[1] = 25;
    lengths[2] = 500;
    lengths[3] = 9;
    cfg = default_config();
    cfg.length = 5;
    cfg.mask[0] = 4'hF;
    cfg.mask[1] = 4'h3;
    cfg.mask[2] = 4'hC;
    cfg.mask[3] = 4'h5;
    cfg.mask[4] = 4'hA;
    cfg = random_repair(cfg);
    program_repeated(cfg, 0);
    cycles(48);
    all_sources(SRC_ALT, 90, 3);
    cycles(300);

    for (int k = 0; k < 4; k++) begin
      int q;
      q = k % 4;
      cfg = random_repair(cfg);
      cfg.mask[k + 1] = 4'hF;
      program_repeated(cfg, k + 1);
      if (k == 1) begin
        // written after the last commit: the image after the reset holds it
        ring_write(3, 8'h02, 8'd37);
        cfg.repair[2][2] = 37;
      end
      if (k == 0)
        source(0, SRC_OFF, 0, 0, 0);
      cycles(120);
      after_host_edge(q, offsets[k] * period);
      if (k == 0)
        source(0, SRC_ALT, 0, 100, 0);
      first_hold_sid[q] = (k + 2) % 4;
      if (k == 2) begin
        fork
          core_reset(lengths[k] * period);
          begin
            #(72.0 * ring_period);
            read_status(status);
          end
        join
      end else
        core_reset(lengths[k] * period);

      // accesses in the first cycles after the release
      read_status(status);
      if (k == 0) begin
        $display("NOTE PC0 accepted %0d bursts from an empty FIFO during the core reset", core_reset_accepts[0]);
        if (core_reset_accepts[0] != FIFO_DEPTH)
          fail("PC0", $sformatf("%0d bursts accepted during the core reset into an empty FIFO of %0d",
                                core_reset_accepts[0], FIFO_DEPTH));
      end
      wait_loaded();
      for (int p = 0; p < PCS; p++) begin
        bit [7:0] value;
        ring_read(p + 1, 8'h08, value);
      end
      cycles(300);
      release_cmd(q, (k + 2) % 4);
      cycles(100);
    end

    // more phases, each reset with a held backlog in one SID per PC
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < PCS; p++)
        hold_cmd(p, (p + k) % 4);
      cycles(40);
      after_host_edge((k + 1) % 4, (0.15 + 0.2 * k) * period);
      core_reset((12 + 7 * k) * period);
      wait_loaded();
      cycles(200);
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_wr: host reset of one PC alone in mid-traffic
  // --------------------------------------------------------------------------
  // a host reset, and another one that falls gap ck_wr edges after its
  // release, while the clear of the first may still be finishing
  task automatic host_reset_again(int p, int gap, real offset, real first_ns, real second_ns);
    host_reset(p, first_ns, 1'b1);
    repeat (gap)
      @(posedge ck_wr[p]);
    #(offset);
    settle_away();
    host_reset(p, second_ns, 1'b1);
  endtask

  function automatic void check_others_ready(int p, int stalls_early [PCS], int stalls_before [PCS]);
    for (int q = 0; q < PCS; q++)
      if (q != p) begin
        if (stalls_before[q] != stalls_early[q])
          $display("NOTE PC%0d was not at steady full rate before the host reset of PC%0d", q, p);
        else if (host_stalls[q] != stalls_before[q])
          fail($sformatf("PC%0d", q), $sformatf("hw_rdy fell %0d times during the host reset of PC%0d",
                                                host_stalls[q] - stalls_before[q], p));
      end
  endfunction

  // A SID is held until its buffer is full and the FIFO behind it too, so
  // the FIFO holds exactly the bursts accepted after the 64 buffered ones.
  // Two host resets follow, and every burst that waited in the FIFO at
  // either of them must be lost.
  task automatic held_fifo_resets(int p, int s, int gap);
    int doomed;
    source(p, SRC_SID, s, 100, 0);
    hold_cmd(p, s);
    cycles(220);
    doomed = pcm[p].doom_fifo(s);
    $display("NOTE PC%0d: %0d bursts of SID%0d wait in the FIFO behind the full buffer", p, doomed, s);
    if (doomed != FIFO_DEPTH)
      fail($sformatf("PC%0d", p), $sformatf("%0d bursts of SID%0d accepted beyond its full buffer, the FIFO holds %0d",
                                            doomed, s, FIFO_DEPTH));
    after_host_edge(p, 0.3);
    host_reset(p, 9.0 * wr_period[p], 1'b1);
    repeat (gap)
      @(posedge ck_wr[p]);
    #(0.2);
    settle_away();
    doomed = pcm[p].doom_fifo(s);
    $display("NOTE PC%0d: %0d bursts of SID%0d accepted %0d cycles after the host reset release", p, doomed, s, gap);
    host_reset(p, 8.5 * wr_period[p], 1'b1);
    cycles(60);
    release_cmd(p, s);
    source(p, SRC_ALT, 0, 100, 0);
    cycles(200);
  endtask

  // The period changes at a falling edge with the port idle, so the next
  // low phase already has the new length and no pulse is cut short.
  task automatic host_period(int p, real value);
    source(p, SRC_OFF, 0, 0, 0);
    while (offer_valid[p] || src_queue[p].size() > 0)
      @(posedge ck_core);
    @(negedge ck_wr[p]);
    wr_period[p] = value;
    wr_high[p]   = ps_round(value / 2.0);
    wr_low[p]    = ps_round(value - wr_high[p]);
    repeat (4)
      @(posedge ck_wr[p]);
    source(p, SRC_ALT, 0, 100, 0);
  endtask

  task automatic test_rst_wr();
    real deltas [8];
    int  stalls_before [PCS];
    int  stalls_early [PCS];
    deltas[0] = 0.010;
    deltas[1] = 0.050;
    deltas[2] = 0.150;
    deltas[3] = 0.400;
    deltas[4] = 0.020;
    deltas[5] = 0.300;
    deltas[6] = 0.080;
    deltas[7] = 0.220;
    all_sources(SRC_ALT, 100, 0);
    cycles(300);
    for (int k = 0; k < 8; k++) begin
      int p;
      int s;
      p = k % 4;
      s = (k + 1) % 4;

      // a backlog in one SID buffer, draining while the reset falls
      for (int q = 0; q < PCS; q++)
        stalls_early[q] = host_stalls[q];
      hold_cmd(p, s);
      cycles(50);
      release_cmd(p, s);
      cycles(8);
      for (int q = 0; q < PCS; q++)
        stalls_before[q] = host_stalls[q];
      before_core_edge(deltas[k]);
      host_reset(p, (10 + 3 * k) * period + 0.13 * k, 1'b1);
      cycles(80);
      check_others_ready(p, stalls_early, stalls_before);
    end

    // resets again 0 to 13 ck_wr edges after a release, at full rate
    for (int gap = 0; gap < 14; gap++) begin
      int p;
      p = gap % 4;
      for (int q = 0; q < PCS; q++)
        stalls_early[q] = host_stalls[q];
      cycles(30);
      for (int q = 0; q < PCS; q++)
        stalls_before[q] = host_stalls[q];
      before_core_edge(deltas[gap % 8]);
      host_reset_again(p, gap, 0.05 + 0.061 * gap, (8 + gap % 3) * wr_period[p] + 0.09,
                       (8 + gap % 5) * wr_period[p] + 0.17);
      cycles(60);
      check_others_ready(p, stalls_early, stalls_before);
    end

    // second resets with ck_wr three times as fast as ck_core
    // At this ratio a reset of 8 or 9 ck_wr cycles can end in the cycle where
    // the acknowledge of the first clear falls. A burst accepted just after
    // such a release must still leave.
    for (int k = 0; k < 2; k++) begin
      int p;
      p = 2 * k;
      host_period(p, ps_round(period / 3.0));
      for (int gap = 0; gap < 14; gap++)
        for (int phase = 0; phase < 4; phase++) begin
          for (int q = 0; q < PCS; q++)
            stalls_early[q] = host_stalls[q];
          cycles(24);
          for (int q = 0; q < PCS; q++)
            stalls_before[q] = host_stalls[q];
          before_core_edge(0.02 + 0.21 * phase + 0.03 * k);
          host_reset_again(p, gap, 0.03 + 0.037 * ((gap + phase) % 7), (8 + gap % 2) * wr_period[p] + 0.05,
                           (8 + phase / 2) * wr_period[p] + 0.02 + 0.011 * (gap % 5));
          cycles(40);
          check_others_ready(p, stalls_early, stalls_before);
        end
      host_period(p, period);
    end

    // FIFO contents behind a held SID, emptied by resets close together
    held_fifo_resets(1, 2, 4);
    held_fifo_resets(3, 1, 12);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // clear_race: host resets against the FIFO clear, ck_wr three times as fast
  // --------------------------------------------------------------------------
  // This run is also built with the late synchronizer model, whose crossings
  // take up to 4 edges. The rise of hw_rdy is therefore not timed and the
  // other PCs are not held to full rate, since both bounds assume crossings
  // of 2 or 3 edges.
  localparam int CLEAR_ROUNDS = 96;

  int clear_resets_done [PCS];

  task automatic clear_resets(int p);
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      int  phase;
      real hold_ns;
      phase   = (round + 3 * p) % 8;
      hold_ns = (8 + (round / 8) % 4) * wr_period[p] + 0.013 * (round % 7);
      cycles(16 + $urandom % 16);
      before_core_edge(0.02 + 0.108 * phase);
      settle_away();
      host_reset(p, hold_ns, 1'b0);
      clear_resets_done[p]++;

      // every fourth round a second reset, gap ck_wr edges after the release
      if (round % 4 == 3) begin
        repeat ((round / 4) % 16)
          @(posedge ck_wr[p]);
        #(0.03 + 0.037 * (round % 7));
        settle_away();
        host_reset(p, (8 + round % 3) * wr_period[p] + 0.02, 1'b0);
        clear_resets_done[p]++;
      end
    end
  endtask

  task automatic test_clear_race();
    for (int p = 0; p < PCS; p++) begin
      clear_resets_done[p] = 0;
      host_period(p, ps_round(period / 3.0));
    end
    cycles(100);

    // each PC on its own, bursts waiting in every FIFO
    fork
      clear_resets(0);
      clear_resets(1);
      clear_resets(2);
      clear_resets(3);
    join

    for (int p = 0; p < PCS; p++)
      $display("NOTE PC%0d: %0d host resets with ck_wr at %0.3f ns", p, clear_resets_done[p], wr_period[p]);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_tail: host resets against the end of a clear
  // --------------------------------------------------------------------------
  localparam real TAIL_RDY_CYCLES   = 15.0;
  localparam real TAIL_EARLY_CYCLES = 3.0;
  localparam int  CORE_HOLD_CYCLES  = 60;
  localparam real CORE_SYNC_CYCLES  = 5.0;

  // Waits for hw_rdy after a host release and fails outside the window.
  // The earliest restart the interface gives at a ratio of 3 is 3.2 ns,
  // after a long reset, so a rise within 3 ck_core cycles means the write
  // side reopened on an acknowledge that it did not ask for after the reset.
  task automatic rdy_window(int p, realtime released, real early_ns, real late_cycles, string label);
    real     slower;
    realtime deadline;
    realtime rise;
    slower = (wr_period[p] > period) ? wr_period[p] : period;
    deadline = released + late_cycles * slower;
    while (hw_rdy[p] !== 1'b1 && $realtime < deadline)
      @(hw_rdy[p] or posedge ck_wr[p]);
    rise = $realtime;
    if (hw_rdy[p] !== 1'b1)
      fail($sformatf("PC%0d %s", p, label),
           $sformatf("hw_rdy did not rise within %0.0f cycles of the slower clock after the release", late_cycles));
    else if (rise - released < early_ns)
      fail($sformatf("PC%0d %s", p, label),
           $sformatf("hw_rdy rose %0.3f ns after the release, before a clear could end", rise - released));
    else
      $display("NOTE PC%0d %s: hw_rdy %0.3f ns after the release", p, label, rise - released);
  endtask

  // A host reset inside a long core reset, asserted after the core reset,
  // so the acknowledge cannot rise until the core reset ends.
  task automatic host_reset_in_core_reset(int p);
    realtime core_released;
    int      accepted;
    fork
      core_reset(CORE_HOLD_CYCLES * period);
      begin
        cycles(10);
        after_host_edge(p, 0.2);
        host_reset(p, 12.0 * wr_period[p], 1'b0);
        while (rst_core_n !== 1'b1) begin
          @(posedge ck_wr[p] or posedge rst_core_n);
          #0.002;
          if (rst_core_n !== 1'b1 && hw_rdy[p] !== 1'b0) begin
            fail($sformatf("PC%0d", p), "hw_rdy rose during the core reset before the clear could end");
            break;
          end
        end
      end
    join
    core_released = $realtime;
    rdy_window(p, core_released, 0.0, CORE_SYNC_CYCLES + 12.0, "after the core reset");
    accepted = host_accepts[p];
    wait_loaded();
    cycles(200);
    if (host_accepts[p] == accepted)
      fail($sformatf("PC%0d", p), "no burst accepted after the FIFO reopened");
  endtask

  // Stretches one low phase of ck_wr so that its next rising edge comes
  // offset after a ck_core edge.
  task automatic host_align(int p, real offset);
    realtime rise;
    realtime target;
    @(negedge ck_wr[p]);
    rise = $realtime + wr_low[p];
    target = core_edge_time + offset;
    while (target < rise)
      target += period;
    wr_stretch[p] = ps_round(target - rise);
  endtask

  // A second reset of 8 ck_wr cycles, gap edges after the release of the
  // first, can fall in the tail of the first clear, after the request has
  // dropped and before the acknowledge has. The request must then be made
  // again once the acknowledge falls. Whether the reset ends before that
  // fall depends on the ck_wr edge that follows the acknowledge by a few
  // picoseconds, so the clocks are aligned before each pair.
  task automatic tail_resets(int p);
    for (int gap = 3; gap < 7; gap++)
      for (int step = 0; step < 14; step++) begin
        realtime released;
        cycles(16);
        host_align(p, 0.001 * (step + 1));
        before_core_edge(0.1);
        host_reset(p, 8.0 * wr_period[p] + 0.002, 1'b0);
        repeat (gap)
          @(posedge ck_wr[p]);
        #0.01;
        host_reset(p, 8.0 * wr_period[p] + 0.002, 1'b0);
        released = $realtime;
        rdy_window(p, released, TAIL_EARLY_CYCLES * period, TAIL_RDY_CYCLES, $sformatf("gap %0d step %0d", gap, step));
      end
  endtask

  task automatic test_rst_tail();
    all_sources(SRC_ALT, 100, 0);
    cycles(200);
    host_reset_in_core_reset(1);

    // ck_wr0 takes the picosecond at or below a third of the ck_core period.
    // Rounded up, as 0.267 ns at 0.800 ns, the tail of a clear spans at most
    // 10 ck_wr0 edges and no second reset of 8 cycles can end inside it.
    host_period(0, $floor(period / 3.0 * 1000.0) / 1000.0);
    cycles(40);
    tail_resets(0);
    host_period(0, period);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_ring: ring reset alone
  // --------------------------------------------------------------------------
  task automatic test_rst_ring();
    config_t     cfg;
    wds_ring_txn txn;
    bit [7:0]    value;
    bit [7:0]    status;
    int          accepted [PCS];
    int          launched [PCS];
    cfg = default_config();
    cfg.length = 6;
    cfg.mask[2] = 4'h3;
    cfg.mask[3] = 4'hC;
    cfg.mask[5] = 4'h5;
    cfg.poison_en = 1'b0;
    cfg = random_repair(cfg);
    apply_config(cfg);
    cycles(48);
    all_sources(SRC_ALT, 85, 5);
    cycles(300);

    // a frame in flight when the reset falls
    txn = ring_send(1'b0, 0, 8'h00, 8'h00);
    repeat (3) @(posedge ck_ring);
    ring_reset(12 * ring_period);
    if (!txn.aborted)
      fail("ring", "a frame in flight survived the ring reset");
    repeat (6) @(posedge ck_ring);

    // registers at their reset values, the core on its old image
    for (int a = 0; a < 2; a++) begin
      ring_read(0, a, value);
      if (value != (a == 0 ? 8'h0F : 8'h01))
        fail("ring", $sformatf("node 0 register %02h reads %02h after ring reset", a, value));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      ring_read(0, 8'h10 + i, value);
      if (value != 8'h0F)
        fail("ring", $sformatf("SCHED_MASK %0d reads %02h after ring reset", i, value));
    end
    for (int p = 0; p < PCS; p++)
      for (int r = 0; r < 4; r++) begin
        ring_read(p + 1, r, value);
        if (value != 8'hFF)
          fail("ring", $sformatf("PC%0d register %0d reads %02h after ring reset", p, r, value));
      end
    read_status(status);
    if (!status[0])
      fail("ring", "STATUS.STALE is 0 after a ring reset");
    wait_loaded();
    cycles(400);

    cfg = default_config();
    cfg.length = 3;
    cfg.mask[1] = 4'h6;
    cfg.mask[2] = 4'h9;
    cfg = random_repair(cfg);
    apply_config(cfg);
    cycles(300);

    ring_reset(10 * ring_period);
    repeat (6) @(posedge ck_ring);
    read_status(status);
    if (!status[0])
      fail("ring", "STATUS.STALE is 0 after the second ring reset");
    cycles(200);
    apply_config(default_config());
    cycles(300);

    // core reset inside a ring reset
    settle_away();
    ring_assert();
    repeat (4) @(posedge ck_ring);
    image_withheld = 1'b1;
    core_reset(20 * period);
    for (int p = 0; p < PCS; p++)
      accepted[p] = host_accepts[p];
    cycles(160);

    // pops resume at once, so more than a FIFO's worth is taken
    for (int p = 0; p < PCS; p++) begin
      launched[p] = pcm[p].launched;
      accepted[p] = host_accepts[p] - accepted[p];
      if (accepted[p] <= FIFO_DEPTH)
        fail($sformatf("PC%0d", p), $sformatf("only %0d bursts accepted in 160 cycles after the core reset with no image",
                                              accepted[p]));
    end
    settle_away();
    image_withheld = 1'b0;
    rst_ring_n = 1'b1;
    reset_edge(RESET_RING);
    wait_loaded();
    cycles(200);
    for (int p = 0; p < PCS; p++)
      if (pcm[p].launched == launched[p])
        fail($sformatf("PC%0d", p), "no burst launched after the ring reset released and the image loaded");
    $display("NOTE with no image after the core reset: %0d %0d %0d %0d bursts accepted, none launched",
             accepted[0], accepted[1], accepted[2], accepted[3]);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // repair: repair pairs on both groups of every PC
  // --------------------------------------------------------------------------
  task automatic test_repair();
    config_t  cfg;
    int       pairs [16][2];
    bit [7:0] status;
    bit       stale;
    wds_map   settled;
    wds_ring_txn txn;
    pairs[0]  = '{10, 11};
    pairs[1]  = '{11, 10};
    pairs[2]  = '{50, 50};
    pairs[3]  = '{120, 3};
    pairs[4]  = '{200, 255};
    pairs[5]  = '{141, 255};
    pairs[6]  = '{142, 0};
    pairs[7]  = '{0, 1};
    pairs[8]  = '{140, 141};
    pairs[9]  = '{139, 140};
    pairs[10] = '{0, 141};
    pairs[11] = '{255, 255};
    pairs[12] = '{5, 6};
    pairs[13] = '{70, 142};
    pairs[14] = '{255, 0};
    pairs[15] = '{138, 139};
    all_sources(SRC_ALT, 70, 0);
    cycles(100);

    // Both failures low in every group, in either order, so that almost
    // every TSV lies above the pair. The upper one is not next to the
    // lower, so the TSV just below it carries a lane, which would show on
    // the failed TSV if that were driven.
    cfg = default_config();
    for (int p = 0; p < PCS; p++) begin
      cfg.repair[p][0] = 12;
      cfg.repair[p][1] = 2 * p;
      cfg.repair[p][2] = 2 * p + 1;
      cfg.repair[p][3] = 12;
    end
    apply_config(cfg);
    cycles(120);

    for (int round = 0; round < 6; round++) begin
      cfg = default_config();
      for (int p = 0; p < PCS; p++)
        for (int g = 0; g < GROUPS; g++) begin
          int pick;
          pick = (round * 5 + p * 2 + g) % 16;
          cfg.repair[p][2*g]     = pairs[pick][round % 2];
          cfg.repair[p][2*g + 1] = pairs[pick][1 - round % 2];
        end
      apply_config(cfg);
      cycles(250);
    end

    // a write that lands while the image is on its way
    cfg.repair[1][0] = 20;
    cfg.repair[1][1] = 30;
    write_config(cfg);
    txn = ring_send(1'b1, 0, 8'h02, 8'h01);
    txn = ring_send(1'b1, 2, 8'h00, 8'd40);
    ring_wait(txn);
    for (int polls = 0, idle = 0; polls < POLL_LIMIT && idle < 2; polls++) begin
      read_status(status);
      idle = status[1] ? 0 : idle + 1;
    end
    #(40.0 * ring_period);
    read_status(status);
    stale = status[0];
    settle_away();
    image_observed();
    cycles(400);
    settled = maps[1][0].settled_map();
    if (settled == null)
      $display("NOTE the image with a write in flight was not resolved by the traffic");
    else begin
      $display("NOTE image with a write in flight: %s in force, STALE %0d", settled.name(), stale);
      if (settled.f1 == 20 && !stale)
        fail("PC1 G0", "the core kept the image without the late write, but STALE reads 0");
      if (settled.f1 == 40 && stale)
        fail("PC1 G0", "the core took the late write in its image, but STALE stays 1");
    end
    cfg.repair[1][0] = 40;
    apply_config(cfg);
    cycles(300);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // reserve: reservations on every third burst slot, then a full group
  // --------------------------------------------------------------------------
  // Group 1 is free, so a burst of it that has not left is still in the
  // FIFO, behind the blocked head. That bounds the FIFO's occupancy from
  // below before the head's buffer is counted.
  task automatic check_full_stall(int p);
    int       size;
    int       stuck;
    int       in_fifo;
    int       buffer;
    wds_burst head;
    size = pcm[p].history.size();
    stuck = size;
    for (int i = size - 1; i >= 0 && !pcm[p].history[i].left; i--)
      if (pcm[p].history[i].sid / 2 == 1)
        stuck = i;
    for (int i = 0; i < size; i++)
      if (!pcm[p].history[i].left && pcm[p].history[i].sid / 2 == 1 && i < stuck) begin
        fail($sformatf("PC%0d", p), $sformatf("%s of the free group 1 is stuck ahead of a burst that left",
                                              pcm[p].history[i].name()));
        return;
      end
    if (size - stuck > FIFO_DEPTH) begin
      fail($sformatf("PC%0d", p), $sformatf("the stalled FIFO holds at least %0d bursts (%s of the free group 1 waits behind the head), FIFO_DEPTH is %0d",
                                            size - stuck, pcm[p].history[stuck].name(), FIFO_DEPTH));
      return;
    end
    head = pcm[p].history[size - FIFO_DEPTH];
    in_fifo = 0;
    for (int i = size - FIFO_DEPTH; i < size; i++) begin
      if (pcm[p].history[i].left)
        fail($sformatf("PC%0d", p), "a burst in the full FIFO has left");
      if (pcm[p].history[i].sid == head.sid)
        in_fifo++;
    end
    buffer = pcm[p].waiting(head.sid) - in_fifo;
    $display("NOTE PC%0d stalled with the FIFO head %s, SID%0d buffer %0d, FIFO %0d", p, head.name(),
             head.sid, buffer, FIFO_DEPTH);
    if (head.sid / 2 != 0)
      fail($sformatf("PC%0d", p), $sformatf("FIFO head %s blocks although its group is free", head.name()));
    if (buffer != BUF_DEPTH)
      fail($sformatf("PC%0d", p), $sformatf("SID%0d buffer holds %0d bursts while the FIFO head waits for it, expected %0d",
                                            head.sid, buffer, BUF_DEPTH));
  endtask

  task automatic test_reserve();
    int accepted;
    int quiet;
    all_sources(SRC_ALT, 100, 0);
    for (int p = 0; p < PCS; p++)
      rsv_mode[p] = RSV_THIRD;
    cycles(300);
    window_from = core_edge + 1;
    window_to   = window_from + 1200;
    cycles(1210);
    for (int p = 0; p < PCS; p++) begin
      $display("NOTE PC%0d bursts per cycle with every third slot reserved: %0.4f", p, window_count[p] / 1200.0);
      if (window_count[p] < 798)
        fail($sformatf("PC%0d", p), $sformatf("%0d bursts in 1200 cycles with two thirds of the slots free", window_count[p]));
    end

    // every burst slot of PC1 group 0 reserved: the PC stops once a buffer is full
    rsv_mode[1] = RSV_BEATS;
    for (int p = 0; p < PCS; p++)
      if (p != 1) begin
        rsv_mode[p] = RSV_RANDOM;
        rsv_percent[p] = 10;
      end
    accepted = host_accepts[1];
    quiet = 0;
    for (int waited = 0; waited < 3000 && quiet < 200; waited += 4) begin
      cycles(4);
      quiet = (host_accepts[1] == accepted) ? quiet + 4 : 0;
      accepted = host_accepts[1];
    end
    if (quiet < 200)
      fail("PC1", "the PC kept accepting with group 0 fully reserved");
    else
      check_full_stall(1);
    for (int p = 0; p < PCS; p++)
      rsv_mode[p] = RSV_NONE;
    cycles(200);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // sched: die schedules of odd and even length
  // --------------------------------------------------------------------------
  task automatic test_sched();
    config_t cfg;
    for (int k = 0; k < 7; k++) begin
      bit [3:0] allowed;
      cfg = default_config();
      case (k)
        0: cfg.length = 3;
        1: cfg.length = 1;
        2: begin
          cfg.length = 4;
          cfg.mask[0] = 4'b0001;
          cfg.mask[1] = 4'b0010;
          cfg.mask[2] = 4'b0100;
          cfg.mask[3] = 4'b1000;
        end
        3: begin
          cfg.length = 7;
          for (int i = 0; i < 7; i++)
            cfg.mask[i] = 1 + ($urandom % 15);
        end
        4: begin
          cfg.length = 16;
          for (int i = 0; i < 16; i++)
            cfg.mask[i] = (i % 5 == 4) ? 4'h0 : $urandom;
          cfg.mask[0] = 4'hF;
          cfg.mask[7] = 4'hF;
        end
        5: begin
          cfg.length = 2;
          cfg.mask[0] = 4'h3;
          cfg.mask[1] = 4'hC;
        end
        default: begin
          cfg.length = 5;
          cfg.mask[0] = 4'h1;
          cfg.mask[1] = 4'h2;
          cfg.mask[2] = 4'h4;
          cfg.mask[3] = 4'h8;
        end
      endcase
      apply_config(cfg);

      // offered load below what the schedule carries, so that buffers stay
      // short and every idle slot is judged
      begin
        int fewest;
        fewest = ENTRIES;
        for (int s = 0; s < SIDS; s++) begin
          int count;
          count = 0;
          for (int i = 0; i < cfg.length; i++)
            count += cfg.mask[i][s];
          if (count < fewest)
            fewest = count;
        end
        all_sources(SRC_ALT, (fewest == 0) ? 5 : 80 * fewest / cfg.length, 0);
      end
      cycles(80);
      reset_counters();
      cycles(300);

      // a backlog in every buffer: each slot the schedule allows must be used
      for (int p = 0; p < PCS; p++)
        for (int s = 0; s < SIDS; s++)
          hold_cmd(p, s);
      cycles(80);
      for (int p = 0; p < PCS; p++)
        for (int s = 0; s < SIDS; s++)
          release_cmd(p, s);
      cycles(300);
      allowed = '0;
      for (int i = 0; i < cfg.length; i++)
        allowed |= cfg.mask[i];
      $display("NOTE schedule %0d (length %0d): %0d alignment(s) left, launches PC0 %0d %0d %0d %0d", k, cfg.length,
               sched.alignments(), phase_launches[0][0], phase_launches[0][1], phase_launches[0][2], phase_launches[0][3]);
      for (int p = 0; p < PCS; p++)
        for (int s = 0; s < SIDS; s++)
          if (allowed[s] && phase_launches[p][s] == 0)
            fail($sformatf("PC%0d", p), $sformatf("SID%0d made no progress under schedule %0d", s, k));
    end
    apply_config(default_config());
    cycles(100);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // ring: registers, frames back to back, absent nodes, done frames
  // --------------------------------------------------------------------------
  task automatic ring_raw(bit [7:0] value);
    ring_tx.push_back(value);
    ring_tx_txn.push_back(null);
    ring_tx_index.push_back(0);
  endtask

  task automatic test_ring();
    bit [7:0]    value;
    bit [7:0]    status;
    wds_ring_txn txn;
    config_t     cfg;

    // reset values
    ring_read(0, 8'h00, value);
    if (value != 8'h0F) fail("ring", $sformatf("SCHED_LEN resets to %02h", value));
    ring_read(0, 8'h01, value);
    if (value != 8'h01) fail("ring", $sformatf("POISON_EN resets to %02h", value));
    for (int i = 0; i < ENTRIES; i++) begin
      ring_read(0, 8'h10 + i, value);
      if (value != 8'h0F) fail("ring", $sformatf("SCHED_MASK %0d resets to %02h", i, value));
    end
    for (int p = 0; p < PCS; p++) begin
      for (int r = 0; r < 4; r++) begin
        ring_read(p + 1, r, value);
        if (value != 8'hFF) fail("ring", $sformatf("PC%0d register %0d resets to %02h", p, r, value));
      end
      ring_read(p + 1, 8'h08, value);
    end
    read_status(status);
    if (status[0] || status[1] || !status[2])
      fail("ring", $sformatf("STATUS %02h after power-up, expected LOADED alone", status));

    // writes read back in the next frame, all frames back to back
    for (int i = 0; i < ENTRIES; i++) begin
      txn = ring_send(1'b1, 0, 8'h10 + i, $urandom % 16);
      txn = ring_send(1'b0, 0, 8'h10 + i, 8'h00);
    end
    txn = ring_send(1'b1, 0, 8'h00, $urandom % 16);
    txn = ring_send(1'b0, 0, 8'h00, 8'h00);
    txn = ring_send(1'b1, 0, 8'h01, 8'h00);
    txn = ring_send(1'b0, 0, 8'h01, 8'h00);
    for (int p = 0; p < PCS; p++)
      for (int r = 0; r < 4; r++) begin
        txn = ring_send(1'b1, p + 1, r, $urandom);
        txn = ring_send(1'b0, p + 1, r, 8'h00);
      end
    ring_wait(txn);
    read_status(status);
    if (!status[0])
      fail("ring", "STATUS.STALE is 0 after configuration writes");

    // absent nodes, frames already done, absent and read-only addresses
    for (int node = 5; node < 8; node++) begin
      txn = ring_send(1'b1, node, 8'h00, 8'h5A);
      txn = ring_send(1'b0, node, 8'h01, 8'h00);
    end
    for (int node = 0; node < 5; node++) begin
      txn = ring_send(1'b1, node, 8'h00, 8'h03, 1'b1);
      txn = ring_send(1'b0, node, 8'h01, 8'h00, 1'b1);
    end
    txn = ring_send(1'b0, 0, 8'h04, 8'h00);
    txn = ring_send(1'b0, 0, 8'h0F, 8'h00);
    txn = ring_send(1'b0, 0, 8'h20, 8'h00);
    txn = ring_send(1'b0, 0, 8'hFF, 8'h00);
    txn = ring_send(1'b1, 0, 8'h05, 8'h77);
    txn = ring_send(1'b1, 0, 8'h03, 8'hFF);
    for (int p = 0; p < PCS; p++) begin
      txn = ring_send(1'b0, p + 1, 8'h04, 8'h00);
      txn = ring_send(1'b0, p + 1, 8'h09, 8'h00);
      txn = ring_send(1'b0, p + 1, 8'h80, 8'h00);
      txn = ring_send(1'b1, p + 1, 8'h08, 8'hAA);
      txn = ring_send(1'b1, p + 1, 8'h07, 8'h12);
      txn = ring_send(1'b0, p + 1, 8'h08, 8'h00);
    end

    // stray bytes outside frames are idle
    ring_raw(8'h48);
    ring_raw(8'h00);
    ring_raw(8'h3C);
    ring_raw(8'h7F);
    txn = ring_send(1'b0, 0, 8'h00, 8'h00);
    for (int p = 0; p < PCS; p++)
      for (int r = 0; r < 4; r++)
        txn = ring_send(1'b0, p + 1, r, 8'h00);
    for (int i = 0; i < ENTRIES; i++)
      txn = ring_send(1'b0, 0, 8'h10 + i, 8'h00);
    ring_wait(txn);

    // the image reaches the core and traffic uses it
    cfg = default_config();
    cfg.length = 6;
    cfg.mask[1] = 4'h9;
    cfg.mask[4] = 4'h6;
    cfg = random_repair(cfg);
    apply_config(cfg);
    read_status(status);
    if (status[0])
      fail("ring", "STATUS.STALE is 1 after the image was taken");

    // STALE stays 0 through writes that change no configuration register
    txn = ring_send(1'b1, 0, 8'h02, 8'h01);
    txn = ring_send(1'b0, 0, 8'h03, 8'h00);
    ring_wait(txn);
    if (txn.got[2][0])
      fail("ring", "STATUS.STALE is 1 after a COMMIT with no configuration write");
    wait_image_taken();
    txn = ring_send(1'b1, 0, 8'h03, 8'hFF);
    txn = ring_send(1'b1, 0, 8'h05, 8'h77);
    txn = ring_send(1'b1, 0, 8'h0F, 8'h3C);
    txn = ring_send(1'b1, 0, 8'h20, 8'h01);
    for (int p = 0; p < PCS; p++) begin
      txn = ring_send(1'b1, p + 1, 8'h04, 8'h12);
      txn = ring_send(1'b1, p + 1, 8'h08, 8'hAA);
    end
    read_status(status);
    if (status[0])
      fail("ring", "STATUS.STALE is 1 after writes to read-only and absent addresses");

    cycles(48);
    all_sources(SRC_ALT, 80, 5);
    cycles(400);
    for (int p = 0; p < PCS; p++)
      ring_read(p + 1, 8'h08, value);
    drain();
  endtask

  task automatic run_test();
    power_up();
    case (test_name)
      "workload":   test_workload();
      "half":       test_half();
      "trains":     test_trains();
      "poison":     test_poison();
      "hold":       test_hold();
      "rst_core":   test_rst_core();
      "rst_wr":     test_rst_wr();
      "rst_ring":   test_rst_ring();
      "repair":     test_repair();
      "reserve":    test_reserve();
      "sched":      test_sched();
      "ring":       test_ring();
      "clear_race": test_clear_race();
      "rst_tail":   test_rst_tail();
      "rst_wr_tail": begin
        test_rst_wr();
        test_rst_tail();
      end
      default:      fail("bench", {"unknown test ", test_name});
    endcase
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    int seed;
    real value;
    build_code();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", value))
      period = value;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    core_high = ps_round(period / 2.0);
    core_low  = ps_round(period - core_high);
    for (int p = 0; p < PCS; p++) begin
      wr_period[p] = period;
      wr_phase[p]  = ps_round(0.111 + 0.2 * p);
      wr_stretch[p] = 0.0;
    end

    // host clocks drift against the core in the half-rate run
    if (test_name == "half") begin
      wr_period[1] = period + 0.0004;
      wr_period[3] = period - 0.0003;
    end
    for (int p = 0; p < PCS; p++) begin
      wr_high[p] = ps_round(wr_period[p] / 2.0);
      wr_low[p]  = ps_round(wr_period[p] - wr_high[p]);
      wr_edge[p] = 0;
      wr_edge_time[p] = 0.0;
      wr_fall_time[p] = 0.0;
      quiet_until[p] = 0;
      last_launch_edge[p] = 0;
      stall_reported[p] = 1'b0;
      window_count[p] = 0;
      train_active[p] = 1'b0;
      train_count[p] = 0;
      src_mode[p] = SRC_OFF;
      src_rate[p] = 0;
      src_error[p] = 0;
      src_toggle[p] = 1'b0;
      offer_valid[p] = 1'b0;
      offer_taken[p] = 1'b0;
      host_accepts[p] = 0;
      host_stalls[p] = 0;
      core_reset_accepts[p] = 0;
      rsv_mode[p] = RSV_NONE;
      rsv_percent[p] = 0;
      first_hold_sid[p] = -1;
      first_hold_edge[p] = -1;
      ignored_sid[p] = -1;
      rr_strict[p] = 1'b0;
      for (int g = 0; g < GROUPS; g++)
        last_sid[p][g] = -1;
      for (int s = 0; s < SIDS; s++) begin
        starve[p][s] = 0;
        last_cmd_edge[p][s] = -100;
        phase_launches[p][s] = 0;
        phase_first[p][s] = -1;
        phase_last[p][s] = -1;
      end
    end

    sched  = new();
    poison = new();
    ring   = new();
    slots  = new();
    for (int p = 0; p < PCS; p++) begin
      pcm[p]  = new(p);
      cmds[p] = new();
      for (int g = 0; g < GROUPS; g++) begin
        maps[p][g] = new($sformatf("PC%0d G%0d", p, g));
        flight[p][g] = null;
        flight_bad[p][g] = 1'b0;
        flight_poison[p][g] = 2'b00;
      end
    end
    last_image = ring.image();
    for (int k = 0; k < 32; k++) begin
      ring_expect[k].kind = RING_EXACT;
      ring_expect[k].value = 8'h00;
      ring_expect[k].txn = null;
      ring_expect[k].index = 0;
    end

    $display("NOTE test %s, ck_core %0.3f ns, ck_wr %0.4f %0.4f %0.4f %0.4f ns, ck_ring %0.1f ns",
             test_name, period, wr_period[0], wr_period[1], wr_period[2], wr_period[3], ring_period);
    fork
      core_clock();
      ring_clock();
      host_clock(0);
      host_clock(1);
      host_clock(2);
      host_clock(3);
      watchdog();
    join_none
    run_test();
    conclude();
  end

endmodule
