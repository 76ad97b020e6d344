// ==========================================================================
// wds_host_fifo_tb.sv : host FIFO order, rate, host reset and power-up
// ==========================================================================
`timescale 1ps/100fs

module wds_host_fifo_tb;

  localparam int ENTRY_BITS = 259;

  // parity error of a burst, even weight per 32-bit word
  function automatic logic parity_error(logic [7:0] par, logic [255:0] data);
    logic err;
    err = 1'b0;
    for (int k = 0; k < 8; k++) begin
      err = err | (^{par[k], data[32*k +: 32]});
    end
    return err;
  endfunction
  localparam int RDY_LIMIT  = 12;
  localparam int LONG_RESET = 8;

  realtime wr_period   = 889.0;
  realtime core_period = 889.0;
  realtime core_shift  = 0.0;
  realtime wr_rise     = 0.0;

  logic ck_wr     = 1'b0;
  logic ck_core   = 1'b0;
  logic rst_wr_n  = 1'b0;
  logic full_rate = 1'b0;
  logic measure   = 1'b0;
  logic armed     = 1'b0;

  // core reset
  localparam int CORE_RESET = 8;

  logic    core_rst_d      = 1'b0;
  logic    core_rst_q      = 1'b0;
  logic    core_rst_n;
  logic    core_alone      = 1'b0;
  logic    clear_gated     = 1'b0;
  realtime core_release_at = 0.0;

  // power-up case
  localparam int      NAMED_STARTS = 14;
  localparam int      OLD_STARTS   = 11;
  localparam realtime CORE_PERIOD  = 889.0;

  logic    powering        = 1'b0;
  logic    forcing         = 1'b0;
  logic    core_held       = 1'b0;
  logic    host_quiet      = 1'b0;
  bit      core_early      = 1'b0;
  bit      verbose         = 1'b0;
  int      phases          = 12;
  int      random_starts   = 4;
  int      core_reset      = CORE_RESET;
  int      host_reset_len  = LONG_RESET;
  int      ready_limit     = RDY_LIMIT;
  bit      top_reset       = 1'b0;
  bit      all_starts      = 1'b0;
  bit      orders          = 1'b0;
  int      x_percent       = 0;
  realtime port_release_at = 0.0;
  int      only_start      = -1;
  int      skip_start      = -1;
  string   only_ratio      = "";
  int      ratio_now       = 0;
  int      trials          = 0;
  realtime powerup_release = 0.0;
  realtime slow_period     = CORE_PERIOD;
  string   trial           = "";

  // ck_wr periods at ck_wr : ck_core of 1/3, 1 and 3
  realtime powerup_wr [3]  = '{3.0 * CORE_PERIOD, CORE_PERIOD, CORE_PERIOD / 3.0};
  string   ratio_names [3] = '{"1/3", "1", "3"};

  // The run flag's synchronizer of release 1.3 comes first, so that the
  // random starts of the older releases keep their values.
  typedef struct packed {
    logic       run_meta;
    logic       run_q;
    logic       wr_req;
    logic       ack_seen;
    logic       wr_run;
    logic       ack;
    logic       ack_meta;
    logic       ack_q;
    logic       req_meta;
    logic       req_q;
    logic [7:0] wr_ptr;
    logic [7:0] wr_meta;
    logic [7:0] wr_q;
    logic [7:0] rd_ptr;
    logic [7:0] rd_meta;
    logic [7:0] rd_q;
  } start_t;

  // Both clocks stop low for a power-up start and rise again wr_first and
  // core_first after they are let go.
  logic    clocks_stopped = 1'b0;
  logic    wr_parked      = 1'b0;
  logic    core_parked    = 1'b0;
  realtime wr_first       = 0.0;
  realtime core_first     = 0.0;

  // ------------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------------
  initial begin
    forever begin
      if (clocks_stopped) begin
        wr_parked = 1'b1;
        wait (!clocks_stopped);
        wr_parked = 1'b0;
        #(wr_first);
      end else begin
        #(wr_period / 2.0);
      end
      ck_wr = 1'b1;
      wr_rise = $realtime;
      #(wr_period / 2.0);
      ck_wr = 1'b0;
    end
  end

  // A requested shift stretches one low phase of ck_core, which sets the
  // phase of the following rising edges against ck_wr.
  initial begin
    #(300.0);
    forever begin
      if (clocks_stopped) begin
        core_parked = 1'b1;
        wait (!clocks_stopped);
        core_parked = 1'b0;
        #(core_first);
      end
      ck_core = 1'b1;
      #(core_period / 2.0);
      ck_core = 1'b0;
      #(core_period / 2.0);
      if (core_shift > 0.0) begin
        #(core_shift);
        core_shift = 0.0;
      end
    end
  end

  // The core reset register asserts at once, as the partition's reset
  // synchronizer does, and releases at a rising edge of ck_core.
  always @(posedge ck_core or negedge core_rst_d) begin
    if (!core_rst_d) begin
      core_rst_q <= 1'b0;
    end else begin
      if (!core_rst_q) begin
        core_release_at = $realtime;
        clear_gated     = 1'b0;
      end
      core_rst_q <= 1'b1;
    end
  end

  // top's core reset path
  // With +top_reset the FIFO takes the core reset as the partition sees it:
  // the port reset through the top's synchronizer, the top's plain register
  // rst_pc_n and the partition's synchronizer. The scheduler's run flag
  // follows one edge later, and the core pops from the edge after that.
  logic rst_core_port_n = 1'b0;
  logic top_rst_sync_n;
  logic rst_pc_n;
  logic pc_rst_n;
  logic sched_run       = 1'b0;

  wds_rst_sync u_top_rst_core (
    .ck       (ck_core),
    .rst_in_n (rst_core_port_n),
    .rst_out_n(top_rst_sync_n)
  );

  always_ff @(posedge ck_core) begin
    rst_pc_n <= top_rst_sync_n;
  end

  wds_rst_sync u_pc_rst_sync (
    .ck       (ck_core),
    .rst_in_n (rst_pc_n),
    .rst_out_n(pc_rst_n)
  );

  always @(posedge ck_core) begin
    sched_run <= (pc_rst_n === 1'b1);
  end

  always @(posedge pc_rst_n) begin
    if (top_reset) begin
      core_release_at = $realtime;
    end
  end

  always @(posedge rst_core_port_n) begin
    port_release_at = $realtime;
  end

  assign core_rst_n = top_reset ? pc_rst_n : core_rst_q;

  logic core_may_pop;
  assign core_may_pop = top_reset ? sched_run : ~core_held & core_rst_n;

  // ------------------------------------------------------------------------
  // one FIFO per depth, with host, core and scoreboard
  // ------------------------------------------------------------------------
  for (genvar i = 0; i < 3; i++) begin : g_fifo
    localparam int DEPTH = 6 + i;

    logic                  hw_vld  = 1'b0;
    logic                  hw_rdy;
    logic [1:0]            hw_sid  = 2'b00;
    logic [255:0]          hw_data = '0;
    logic [7:0]            hw_par  = 8'h00;
    logic                  pop;
    logic                  pop_en  = 1'b0;
    logic                  stray   = 1'b0;
    logic                  head_vld;
    logic [1:0]            head_sid;
    logic [255:0]          head_data;
    logic                  head_perr;

    logic [ENTRY_BITS-1:0] expected [$];
    logic [ENTRY_BITS-1:0] restart_word;
    logic                  restart_due = 1'b0;
    logic                  waiting     = 1'b0;
    logic                  empty_due   = 1'b0;
    int                    reset_edges = 0;
    realtime               assert_at   = 0.0;
    realtime               release_at  = 0.0;
    real                   rdy_long    = 0.0;
    real                   rdy_short   = 0.0;
    int unsigned           serial      = 0;
    int                    pushes      = 0;
    int                    pops        = 0;
    int                    dropped     = 0;
    int                    checks      = 0;
    int                    errors      = 0;
    int                    window      = 0;
    int                    taken       = 0;
    int                    rdy_low     = 0;
    logic                  head_held   = 1'b0;

    wds_host_fifo #(.DEPTH(DEPTH)) dut (
      .ck_wr    (ck_wr),
      .rst_wr_n (rst_wr_n),
      .hw_vld   (hw_vld),
      .hw_rdy   (hw_rdy),
      .hw_sid   (hw_sid),
      .hw_data  (hw_data),
      .hw_par   (hw_par),
      .scan_en  (1'b0),
      .ck_core  (ck_core),
`ifdef WDS_FIFO_CORE_RESET
      .core_rst_n(core_rst_n),
`endif
      .pop      (pop),
      .head_vld (head_vld),
      .head_sid (head_sid),
      .head_data(head_data),
      .head_perr(head_perr)
    );

    function automatic void check(bit ok, string what);
      checks++;
      if (!ok) begin
        errors++;
        $error("depth %0d at %0.1f ps: %s", DEPTH, $realtime, what);
      end
    endfunction

    // host
    always @(posedge ck_wr) begin
      if (armed && !rst_wr_n) begin
        check(hw_rdy == 1'b0, "ready up during the host reset");
      end
      if (hw_vld && hw_rdy) begin
        expected.push_back({hw_sid, parity_error(hw_par, hw_data), hw_data});
        pushes++;
        if (waiting) begin
          restart_word = {hw_sid, parity_error(hw_par, hw_data), hw_data};
          restart_due  = 1'b1;
        end
      end
      if (armed && core_alone) begin
        check(hw_rdy == !dut.full, "ready fell in a core reset without a host reset");
      end
`ifdef WDS_FIFO_CORE_RESET
      if (armed && clear_gated) begin
        check(hw_rdy == 1'b0, "ready up before the release of a core reset that covered the clear");
      end
`endif
      if (hw_rdy) begin
        waiting = 1'b0;
      end
      if (measure) begin
        window++;
        taken   += int'(hw_vld && hw_rdy);
        rdy_low += int'(!hw_rdy);
      end
      serial++;
      hw_vld  <= !host_quiet && (full_rate || ($urandom_range(99) < 70));
      hw_sid  <= 2'($urandom);
      hw_par  <= 8'($urandom);
      hw_data <= {$urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, serial};
    end

    // core, with stray pops while the head is empty and none in its reset
    assign pop = pop_en & (head_vld | stray) & core_may_pop;

    always @(posedge ck_core) begin
      logic [ENTRY_BITS-1:0] word;
      if (armed) begin
        if (head_vld) begin
          check(expected.size() > 0, "head valid with no burst waiting");
        end
        if (pop && head_vld && expected.size() > 0) begin
          word = expected.pop_front();
          check({head_sid, head_perr, head_data} == word,
                $sformatf("popped burst %0d, expected burst %0d",
                          head_data[31:0], word[31:0]));
          if (restart_due && word == restart_word) begin
            restart_due = 1'b0;
          end
          pops++;
        end
        if (empty_due) begin
          check(head_vld == 1'b0, "head still valid four core cycles after the host reset");
          empty_due = 1'b0;
        end
        if (head_held) begin
          check(head_vld == 1'b1, "head lost in a core reset without a host reset");
        end
        if (reset_edges > 0) begin
          reset_edges--;
          if (reset_edges == 0) begin
            dropped += expected.size();
            expected.delete();
            restart_due = 1'b0;
            empty_due   = 1'b1;
          end
        end
      end
      head_held = core_alone && !core_rst_n && head_vld;
      pop_en <= full_rate || ($urandom_range(99) < 60);
      stray  <= !full_rate && ($urandom_range(99) < 20);
    end

    // host reset, after which the core may pop for four edges at most
    always @(negedge rst_wr_n) begin
      assert_at = $realtime;
      waiting   = 1'b0;
      if (armed) begin
        reset_edges = 4;
        #(1.0);
        check(hw_rdy == 1'b0, "ready still up after the host reset");
      end
    end

    always @(posedge rst_wr_n) begin
      release_at = $realtime;
      waiting    = 1'b1;
    end

    // Release to ready, for resets of at least LONG_RESET cycles and for
    // shorter ones, which may release before the clear is acknowledged.
    always @(posedge hw_rdy) begin
      realtime slow;
      real     cycles;
      if (armed && waiting) begin
        slow   = (core_period > wr_period) ? core_period : wr_period;
        cycles = ($realtime - later_release(release_at)) / slow;
        if (release_at - assert_at >= LONG_RESET * wr_period) begin
          rdy_long = (cycles > rdy_long) ? cycles : rdy_long;
        end else begin
          rdy_short = (cycles > rdy_short) ? cycles : rdy_short;
        end
      end
    end

    function automatic void summary();
      $display("depth %0d: %0d pushed, %0d popped, %0d dropped by resets, ready %0.2f cycles after release at worst (%0.2f after short resets)",
               DEPTH, pushes, pops, dropped, rdy_long, rdy_short);
      check(rdy_long <= real'(RDY_LIMIT), "ready late after release");
    endfunction

    function automatic void window_start();
      window  = 0;
      taken   = 0;
      rdy_low = 0;
    endfunction

    function automatic string window_rate();
      return $sformatf("%0d: %0.3f (%0d)", DEPTH, real'(taken) / real'(window), rdy_low);
    endfunction

`ifdef WDS_FIFO_CORE_RESET
    // The values read at a ck_core edge are those the FIFO samples there,
    // so ack_last and reset_last hold the previous edge's.
    logic ack_last   = 1'b1;
    logic reset_last = 1'b1;

    always @(posedge ck_core) begin
      if ((armed || powering) && ack_last === 1'b0 && dut.ack === 1'b1) begin
        check(reset_last === 1'b1, powering ? {trial, ": acknowledge rose in the core reset"} :
                                              "acknowledge rose in the core reset");
      end
      ack_last   = dut.ack;
      reset_last = core_rst_n;
    end

    always @(posedge forcing) begin
      ack_last = 1'b1;
    end
`endif

    // head SID hidden while the head is empty
    a_sid_hidden_core : assert property (
      @(posedge ck_core) disable iff (!armed) !head_vld |-> head_sid == 2'b00
    ) else check(1'b0, "head SID not 0 while the head is empty");

    a_sid_hidden_wr : assert property (
      @(posedge ck_wr) disable iff (!armed) !head_vld |-> head_sid == 2'b00
    ) else check(1'b0, "head SID not 0 while the head is empty");
  end

  // ------------------------------------------------------------------------
  // power-up start and checks of each FIFO
  // ------------------------------------------------------------------------
  // These sit apart from the FIFOs above, so that the clear sequence keeps
  // its random draws.
  for (genvar i = 0; i < 3; i++) begin : g_start
    localparam int DEPTH = 6 + i;

    start_t                start;
    logic [ENTRY_BITS-1:0] start_entry [DEPTH];
    bit                    rdy_seen     = 1'b0;
    int                    core_edges   = 0;
    int                    unwritten    = 0;
    int                    trial_pushes = 0;
    real                   rdy_worst [3];
    real                   rdy_host_worst [3];
    real                   rdy_port_worst [3];
    int                    unwritten_worst [3];

    initial begin
      rdy_worst       = '{0.0, 0.0, 0.0};
      rdy_host_worst  = '{0.0, 0.0, 0.0};
      rdy_port_worst  = '{0.0, 0.0, 0.0};
      unwritten_worst = '{0, 0, 0};
    end

    // start state, forced while both clocks are stopped
    always @(posedge forcing) begin
      force g_fifo[i].dut.wr_req             = start.wr_req;
      force g_fifo[i].dut.ack_seen           = start.ack_seen;
      force g_fifo[i].dut.wr_run             = start.wr_run;
      force g_fifo[i].dut.ack                = start.ack;
      force g_fifo[i].dut.u_ack_sync.meta    = start.ack_meta;
      force g_fifo[i].dut.u_ack_sync.q       = start.ack_q;
      force g_fifo[i].dut.u_req_sync.meta    = start.req_meta;
      force g_fifo[i].dut.u_req_sync.q       = start.req_q;
      force g_fifo[i].dut.wr_ptr             = start.wr_ptr[DEPTH-1:0];
      force g_fifo[i].dut.u_wr_ptr_sync.meta = start.wr_meta[DEPTH-1:0];
      force g_fifo[i].dut.u_wr_ptr_sync.q    = start.wr_q[DEPTH-1:0];
      force g_fifo[i].dut.rd_ptr             = start.rd_ptr[DEPTH-1:0];
      force g_fifo[i].dut.u_rd_ptr_sync.meta = start.rd_meta[DEPTH-1:0];
      force g_fifo[i].dut.u_rd_ptr_sync.q    = start.rd_q[DEPTH-1:0];
`ifdef WDS_FIFO_RUN_SYNC
      force g_fifo[i].dut.u_run_sync.meta    = start.run_meta;
      force g_fifo[i].dut.u_run_sync.q       = start.run_q;
`endif
    end

    always @(negedge forcing) begin
      release g_fifo[i].dut.wr_req;
      release g_fifo[i].dut.ack_seen;
      release g_fifo[i].dut.wr_run;
      release g_fifo[i].dut.ack;
      release g_fifo[i].dut.u_ack_sync.meta;
      release g_fifo[i].dut.u_ack_sync.q;
      release g_fifo[i].dut.u_req_sync.meta;
      release g_fifo[i].dut.u_req_sync.q;
      release g_fifo[i].dut.wr_ptr;
      release g_fifo[i].dut.u_wr_ptr_sync.meta;
      release g_fifo[i].dut.u_wr_ptr_sync.q;
      release g_fifo[i].dut.rd_ptr;
      release g_fifo[i].dut.u_rd_ptr_sync.meta;
      release g_fifo[i].dut.u_rd_ptr_sync.q;
`ifdef WDS_FIFO_RUN_SYNC
      release g_fifo[i].dut.u_run_sync.meta;
      release g_fifo[i].dut.u_run_sync.q;
`endif
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry_start
      always @(posedge forcing) begin
        force g_fifo[i].dut.g_entry[e].word = start_entry[e];
      end
      always @(negedge forcing) begin
        release g_fifo[i].dut.g_entry[e].word;
      end
    end

    // A named start, or random flops from start NAMED_STARTS on. Every
    // entry takes random data.
    // With +x_percent=N each flop of a random start is unknown with a
    // chance of N%, and start 12 leaves every flop and entry unknown.
    function automatic void load(int number);
      logic [63:0] bits;
      if (number < NAMED_STARTS) begin
        start = named_start(number);
      end else begin
        bits  = {$urandom, $urandom};
        start = bits[$bits(start_t)-1:0];
        if (x_percent > 0) begin
          for (int b = 0; b < $bits(start_t); b++) begin
            if ($urandom_range(99) < x_percent) begin
              start[b] = 1'bx;
            end
          end
        end
      end
      for (int e = 0; e < DEPTH; e++) begin
        start_entry[e] = ENTRY_BITS'({$urandom, $urandom, $urandom, $urandom, $urandom,
                                      $urandom, $urandom, $urandom, $urandom});
        if (number == 12) begin
          start_entry[e] = 'x;
        end
      end
      g_fifo[i].expected.delete();
      rdy_seen     = 1'b0;
      core_edges   = 0;
      unwritten    = 0;
      trial_pushes = g_fifo[i].pushes;
    endfunction

    function automatic bit accepted(logic [ENTRY_BITS-1:0] word);
      foreach (g_fifo[i].expected[n]) begin
        if (g_fifo[i].expected[n] == word) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // head and pops, against the bursts accepted since the power-up
    always @(posedge ck_core) begin
      logic [ENTRY_BITS-1:0] word;
      bit                    known;
      if (powering) begin
        core_edges++;
        word  = {g_fifo[i].head_sid, g_fifo[i].head_perr, g_fifo[i].head_data};
        known = accepted(word);
        if (g_fifo[i].head_vld && !known) begin
          unwritten = core_edges;
        end
        if (core_may_pop === 1'b1 && $isunknown(g_fifo[i].head_vld)) begin
          g_fifo[i].check(1'b0, $sformatf("%s: head_vld unknown at ck_core edge %0d", trial, core_edges));
        end
        if (g_fifo[i].head_vld && core_may_pop === 1'b1) begin
          g_fifo[i].check(g_fifo[i].expected.size() > 0 && word == g_fifo[i].expected[0],
                          known ? {trial, ": head is not the oldest burst accepted since the power-up"} :
                                  {trial, ": head valid over an entry not written since the power-up"});
        end
        if (g_fifo[i].pop && g_fifo[i].head_vld && g_fifo[i].expected.size() > 0) begin
          void'(g_fifo[i].expected.pop_front());
          g_fifo[i].pops++;
        end
      end
    end

    // ready 0 in the reset, and once up never dropped unless the FIFO is full
    always @(posedge ck_wr) begin
      if (powering) begin
        if (!rst_wr_n) begin
          g_fifo[i].check(g_fifo[i].hw_rdy == 1'b0, {trial, ": ready up during the reset"});
        end else if ($isunknown(g_fifo[i].hw_rdy)) begin
          g_fifo[i].check(1'b0, {trial, ": hw_rdy unknown at a ck_wr edge"});
        end else if (rdy_seen) begin
          g_fifo[i].check(g_fifo[i].hw_rdy == 1'b1 || g_fifo[i].dut.full == 1'b1,
                          {trial, ": ready fell after it rose"});
        end
      end
    end

    // hw_rdy is 0 from the start of the host reset, so any unknown value
    // at all is a fault.
    always @(g_fifo[i].hw_rdy) begin
      if (powering && $isunknown(g_fifo[i].hw_rdy)) begin
        g_fifo[i].check(1'b0, {trial, ": hw_rdy unknown"});
      end
    end

    always @(posedge g_fifo[i].hw_rdy) begin
      real cycles;
      if (powering && rst_wr_n && !rdy_seen && g_fifo[i].hw_rdy === 1'b1) begin
        rdy_seen = 1'b1;
        cycles   = ($realtime - later_release(powerup_release)) / slow_period;
        rdy_worst[ratio_now] = (cycles > rdy_worst[ratio_now]) ? cycles : rdy_worst[ratio_now];
        cycles   = ($realtime - powerup_release) / slow_period;
        rdy_host_worst[ratio_now] = (cycles > rdy_host_worst[ratio_now]) ? cycles :
                                    rdy_host_worst[ratio_now];
        if (top_reset) begin
          cycles = ($realtime - ((port_release_at > powerup_release) ? port_release_at : powerup_release)) /
                   slow_period;
          rdy_port_worst[ratio_now] = (cycles > rdy_port_worst[ratio_now]) ? cycles :
                                      rdy_port_worst[ratio_now];
        end
      end
    end

    function automatic void ready_check();
      g_fifo[i].check(rdy_seen, $sformatf("%s: ready not up %0d cycles of the slower clock after the release",
                                          trial, ready_limit));
    endfunction

    function automatic void trial_done();
      g_fifo[i].check(g_fifo[i].expected.size() == 0,
                      $sformatf("%s: %0d bursts accepted after the release never popped",
                                trial, g_fifo[i].expected.size()));
      g_fifo[i].check(g_fifo[i].pushes > trial_pushes, {trial, ": no burst accepted after the release"});
      unwritten_worst[ratio_now] = (unwritten > unwritten_worst[ratio_now]) ?
                                   unwritten : unwritten_worst[ratio_now];
      if (verbose) begin
        $display("depth %0d, %s (%h): ready %0d, unwritten head up to ck_core edge %0d",
                 DEPTH, trial, start, rdy_seen, unwritten);
      end
    endfunction

    function automatic void power_up_summary();
      $display("depth %0d after power-up: ready %0.2f, %0.2f and %0.2f cycles of the slower clock after release, unwritten head up to ck_core edge %0d, %0d and %0d, at 1/3, 1 and 3",
               DEPTH, rdy_worst[0], rdy_worst[1], rdy_worst[2],
               unwritten_worst[0], unwritten_worst[1], unwritten_worst[2]);
`ifdef WDS_FIFO_CORE_RESET
      $display("depth %0d after power-up: ready %0.2f, %0.2f and %0.2f cycles of the slower clock after the host reset's release alone",
               DEPTH, rdy_host_worst[0], rdy_host_worst[1], rdy_host_worst[2]);
`endif
      if (top_reset) begin
        $display("depth %0d after power-up: ready %0.2f, %0.2f and %0.2f cycles of the slower clock after the later port release",
                 DEPTH, rdy_port_worst[0], rdy_port_worst[1], rdy_port_worst[2]);
      end
    endfunction
  end

  // ------------------------------------------------------------------------
  // sequence helpers
  // ------------------------------------------------------------------------
  // Release 1.2 holds back the acknowledge in a core reset, so its ready is
  // timed from whichever of the two resets was released last.
  function automatic realtime later_release(realtime host_release);
`ifdef WDS_FIFO_CORE_RESET
    if (core_rst_n === 1'b1 && core_release_at > host_release) begin
      return core_release_at;
    end
`endif
    return host_release;
  endfunction

  task automatic wr_cycles(int count);
    repeat (count) @(posedge ck_wr);
    #(10.0);
  endtask

  // Delays the core clock until its rising edge lags ck_wr by lag.
  task automatic set_phase(realtime lag);
    realtime now_lag;
    realtime shift;
    @(posedge ck_core);
    now_lag = $realtime - wr_rise;
    while (now_lag >= wr_period) begin
      now_lag -= wr_period;
    end
    shift = lag - now_lag;
    if (shift < 0.0) begin
      shift += wr_period;
    end
    core_shift = shift;
    @(posedge ck_core);
    @(posedge ck_core);
  endtask

  // Host reset asserted at a point of the ck_wr cycle, held for hold cycles.
  task automatic host_reset(realtime at, int hold);
    @(posedge ck_wr);
    #(at);
    rst_wr_n = 1'b0;
    repeat (hold) @(posedge ck_wr);
    #(at);
    rst_wr_n = 1'b1;
  endtask

  task automatic full_rate_window(string label, bit expect_ready);
    full_rate = 1'b1;
    wr_cycles(40);
    g_fifo[0].window_start();
    g_fifo[1].window_start();
    g_fifo[2].window_start();
    measure = 1'b1;
    wr_cycles(200);
    measure = 1'b0;
    $display("%s bursts a cycle (ready low) at depth %s, %s, %s", label,
             g_fifo[0].window_rate(), g_fifo[1].window_rate(), g_fifo[2].window_rate());
    if (expect_ready) begin
      g_fifo[0].check(g_fifo[0].rdy_low == 0, "ready fell at full rate");
      g_fifo[1].check(g_fifo[1].rdy_low == 0, "ready fell at full rate");
      g_fifo[2].check(g_fifo[2].rdy_low == 0, "ready fell at full rate");
    end
  endtask

  task automatic restart_done();
    g_fifo[0].check(!g_fifo[0].restart_due, "first burst after the reset not popped");
    g_fifo[1].check(!g_fifo[1].restart_due, "first burst after the reset not popped");
    g_fifo[2].check(!g_fifo[2].restart_due, "first burst after the reset not popped");
  endtask

  // Started at a falling edge of ck_core, so the FIFO samples the core
  // reset asserted at exactly edges rising edges.
  task automatic core_reset_edges(int edges);
    core_rst_d = 1'b0;
    repeat (edges - 1) @(negedge ck_core);
    core_rst_d = 1'b1;
  endtask

  // core reset in mid-traffic, no host reset
  task automatic core_reset_alone(int edges);
    @(negedge ck_core);
    core_alone = 1'b1;
    core_reset_edges(edges);
    repeat (2) @(posedge ck_core);
    core_alone = 1'b0;
    wr_cycles(40);
  endtask

  // A host reset of LONG_RESET cycles, asserted offset after a falling
  // edge of ck_core, and a core reset starting at edges after it (before it
  // when at is negative). The next step waits until both are released.
  task automatic clear_with_core_reset(int at, int edges, realtime offset);
    @(negedge ck_core);
    fork
      begin
        repeat ((at > 0) ? at : 0) @(negedge ck_core);
        core_reset_edges(edges);
      end
      begin
        repeat ((at < 0) ? -at : 0) @(negedge ck_core);
        #(offset);
        clear_gated = !core_rst_n;
        rst_wr_n    = 1'b0;
        #(LONG_RESET * wr_period);
        rst_wr_n = 1'b1;
      end
    join
    @(posedge ck_core);
    wr_cycles(60);
    restart_done();
  endtask

  // ------------------------------------------------------------------------
  // power-up case
  // ------------------------------------------------------------------------
  // Starts that a power-up can leave. Pointers are given at depth 8, and the
  // smaller FIFOs take their low bits.
  function automatic start_t named_start(int number);
    start_t s;
    s = '0;
    case (number)
      // acknowledge up on both sides, request low, write pointer copy not
      // 0, read pointer off the Johnson cycle
      0: begin
        s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1;
        s.wr_ptr = 8'b1111_0000; s.wr_meta = 8'b0000_0001; s.wr_q = 8'b0000_0001;
        s.rd_ptr = 8'b0110_0001; s.rd_meta = 8'b1100_0111; s.rd_q = 8'b1100_0111;
      end
      // the same with the read pointer on the cycle and bit 0 clear
      1: begin
        s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1;
        s.wr_ptr = 8'b1111_0000; s.wr_meta = 8'b0000_0001; s.wr_q = 8'b0000_0001;
        s.rd_ptr = 8'b1111_1100; s.rd_meta = 8'b1111_1100; s.rd_q = 8'b1111_1100;
      end
      // acknowledge synchronizer split, request copy at 1
      2: begin
        s.ack = 1'b1; s.ack_q = 1'b1; s.req_q = 1'b1;
        s.wr_ptr = 8'b0011_0101; s.wr_meta = 8'b0001_1110; s.wr_q = 8'b1011_0111;
        s.rd_ptr = 8'b1111_0010; s.rd_meta = 8'b0010_1000; s.rd_q = 8'b1000_1110;
      end
      // acknowledge on its way to a running write side
      3: begin
        s.wr_run = 1'b1; s.ack = 1'b1; s.ack_meta = 1'b1;
        s.wr_ptr = 8'b0000_0111; s.wr_meta = 8'b0000_0011; s.wr_q = 8'b0000_0001;
        s.rd_ptr = 8'b0101_0101;
      end
      // clear under way, pointers at all ones
      4: begin
        s.wr_req = 1'b1; s.ack_seen = 1'b1; s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1;
        s.req_meta = 1'b1; s.req_q = 1'b1;
        s.wr_ptr = 8'hff; s.wr_meta = 8'hff; s.wr_q = 8'hff;
        s.rd_ptr = 8'b1000_0001; s.rd_meta = 8'b1000_0001; s.rd_q = 8'b1000_0001;
      end
      // request falling at the core, pointer copies off the cycle
      5: begin
        s.ack_seen = 1'b1; s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1; s.req_q = 1'b1;
        s.wr_meta = 8'b0000_1000; s.wr_q = 8'b1110_0111; s.rd_meta = 8'b0011_0000;
      end
      // write side running, head open over unwritten entries
      6: begin
        s.wr_run = 1'b1;
        s.wr_ptr = 8'b0001_1111; s.wr_meta = 8'b0000_1111; s.wr_q = 8'b0000_0111;
        s.rd_ptr = 8'b1100_0011; s.rd_meta = 8'b0000_0001; s.rd_q = 8'b0000_0011;
      end
      // stale acknowledge, both pointer copies at 0
      7: begin
        s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1;
        s.rd_ptr = 8'b1001_0011;
      end
      // every flop at 1
      8: begin
        s = '1;
      end
      // stale acknowledge with a request pulse in the core's synchronizer
      9: begin
        s.ack_seen = 1'b1; s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1; s.req_meta = 1'b1;
        s.wr_ptr = 8'b1010_1010; s.wr_meta = 8'b0101_0101; s.wr_q = 8'b1100_1100;
        s.rd_ptr = 8'b0011_1100; s.rd_meta = 8'b1000_0000;
      end
      // The patched clear model's power-up counterexample for release 1.1
      // (Lazulite-WDS design review, row E8): a request pulse in the core's
      // synchronizer, a stale acknowledge and the write pointer at 0.
      10: begin
        s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1; s.req_meta = 1'b1;
        s.wr_meta = 8'b0000_0001;
      end
      // E9 (Lazulite-WDS design review): a stale acknowledge held by a
      // write pointer copy that is not 0, and a read pointer that is not 0
      11: begin
        s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1;
        s.wr_ptr = 8'b0000_0011; s.wr_meta = 8'b0000_0011; s.wr_q = 8'b0000_0011;
        s.rd_ptr = 8'b0000_1111; s.rd_meta = 8'b0000_1111; s.rd_q = 8'b0000_1111;
      end
      // every flop unknown
      12: begin
        s = 'x;
      end
      // stale acknowledge on both sides with the request synchronizer's
      // first stage unknown, seen in random start 94 of the late run
      13: begin
        s.ack_seen = 1'b1; s.ack = 1'b1; s.ack_meta = 1'b1; s.ack_q = 1'b1;
        s.req_meta = 1'bx; s.req_q = 1'b1;
      end
      default: begin
        $fatal(1, "no power-up start %0d", number);
      end
    endcase
    return s;
  endfunction

  function automatic bit drained();
    return g_fifo[0].expected.size() == 0 && g_fifo[1].expected.size() == 0 &&
           g_fifo[2].expected.size() == 0;
  endfunction

  // One power-up: both clocks stopped, the start forced and let go, the
  // host reset held for exactly 8 ck_wr cycles from the start, then bursts
  // in and out. The core pops from the first ck_core edge after its own
  // reset of core_reset edges and, without +core_early, after the host
  // reset as well.
  task automatic power_up(int ratio, realtime lag, int number, int host_cycles, int core_cycles);
    clocks_stopped = 1'b1;
    wait (wr_parked && core_parked);
    powering        = 1'b0;
    core_held       = 1'b1;
    host_quiet      = 1'b0;
    rst_wr_n        = 1'b0;
    core_rst_d      = 1'b0;
    rst_core_port_n = 1'b0;
    sched_run       = 1'b0;

    wr_period   = powerup_wr[ratio];
    core_period = CORE_PERIOD;
    slow_period = (wr_period > core_period) ? wr_period : core_period;
    wr_first    = 0.25 * wr_period;
    core_first  = lag;
    ratio_now   = ratio;
    trial       = orders ? $sformatf("power-up at ratio %s, resets of %0d ck_wr and %0d ck_core, first ck_core edge at %0.1f ps, start %0d",
                                     ratio_names[ratio], host_cycles, core_cycles, lag, number) :
                           $sformatf("power-up at ratio %s, first ck_core edge at %0.1f ps, start %0d",
                                     ratio_names[ratio], lag, number);

    g_start[0].load(number);
    g_start[1].load(number);
    g_start[2].load(number);
    forcing = 1'b1;
    if (top_reset) begin
      force rst_pc_n               = 1'bx;
      force u_pc_rst_sync.meta_n    = 1'bx;
      force u_pc_rst_sync.rst_out_n = 1'bx;
    end
    #(1.0);
    forcing = 1'b0;
    if (top_reset) begin
      release rst_pc_n;
      release u_pc_rst_sync.meta_n;
      release u_pc_rst_sync.rst_out_n;
    end
    #(1.0);

    // power-up
    powering       = 1'b1;
    clocks_stopped = 1'b0;
    fork
      if (top_reset) begin
        repeat (core_cycles) @(negedge ck_core);
        rst_core_port_n = 1'b1;
        wait (sched_run === 1'b1);
        core_held = 1'b0;
      end else begin
        repeat (core_cycles - 1) @(negedge ck_core);
        core_rst_d = 1'b1;
        @(posedge ck_core);
        if (!core_early) begin
          wait (rst_wr_n === 1'b1);
        end
        #(1.0);
        core_held = 1'b0;
      end
    join_none
    #(host_cycles * wr_period);
    rst_wr_n        = 1'b1;
    powerup_release = $realtime;
`ifdef WDS_FIFO_CORE_RESET
    wait (core_rst_n === 1'b1);
`endif

    fork : ready_wait
      wait (g_start[0].rdy_seen && g_start[1].rdy_seen && g_start[2].rdy_seen);
      #(later_release(powerup_release) + ready_limit * slow_period - $realtime);
    join_any
    disable ready_wait;
    g_start[0].ready_check();
    g_start[1].ready_check();
    g_start[2].ready_check();
    wait (!core_held);

    // bursts, then a drain of up to 100 ck_core cycles, and the head
    // watched for 10 cycles more
    #(40.0 * slow_period);
    host_quiet = 1'b1;
    repeat (2) @(posedge ck_wr);
    for (int cycle = 0; cycle < 100 && !drained(); cycle++) begin
      @(posedge ck_core);
    end
    #(10.0 * slow_period);
    g_start[0].trial_done();
    g_start[1].trial_done();
    g_start[2].trial_done();
    trials++;
  endtask

  // The first ck_core edge is placed over one cycle of the slower clock.
  // The 3.7 ps offset keeps every ck_core edge off the ck_wr edges at the
  // default 12 points.
  // Resets of each ratio for +orders, as ck_wr and ck_core cycles: the
  // core reset released before the host reset, at the same time at the
  // ports, at the same time at the partition (5 edges after the port) and
  // after it.
  localparam int ORDERS = 4;

  int order_host [3][ORDERS] = '{'{8, 8, 8, 8}, '{16, 8, 16, 8}, '{48, 24, 39, 8}};
  int order_core [3][ORDERS] = '{'{8, 24, 19, 32}, '{8, 8, 11, 16}, '{8, 8, 8, 8}};

  function automatic bit start_taken(int number);
    if (only_start >= 0) begin
      return number == only_start;
    end
    if (number == skip_start) begin
      return 1'b0;
    end
    return all_starts || number < OLD_STARTS || number >= NAMED_STARTS;
  endfunction

  task automatic power_up_case();
    realtime slow;
    int      starts;
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("random_starts=%d", random_starts));
    void'($value$plusargs("core_reset=%d", core_reset));
    void'($value$plusargs("host_reset=%d", host_reset_len));
    void'($value$plusargs("start=%d", only_start));
    void'($value$plusargs("skip_start=%d", skip_start));
    void'($value$plusargs("ratio=%s", only_ratio));
    void'($value$plusargs("x_percent=%d", x_percent));
    void'($value$plusargs("ready_limit=%d", ready_limit));
    core_early = $test$plusargs("core_early");
    verbose    = $test$plusargs("verbose");
    top_reset  = $test$plusargs("top_reset");
    all_starts = $test$plusargs("all_starts");
    orders     = $test$plusargs("orders");
    if (only_start >= NAMED_STARTS || skip_start >= NAMED_STARTS) begin
      $fatal(1, "+start and +skip_start take named starts only");
    end
    if (only_ratio != "" && !(only_ratio inside {ratio_names[0], ratio_names[1], ratio_names[2]})) begin
      $fatal(1, "+ratio=%s is not one of 1/3, 1 and 3", only_ratio);
    end
    if (orders && !top_reset) begin
      $fatal(1, "+orders needs +top_reset");
    end
    if (host_reset_len < LONG_RESET || core_reset < 1) begin
      $fatal(1, "+host_reset takes %0d cycles or more, +core_reset 1 or more", LONG_RESET);
    end

    starts = 0;
    for (int number = 0; number < NAMED_STARTS + random_starts; number++) begin
      starts += int'(start_taken(number));
    end
    for (int ratio = 0; ratio < 3; ratio++) begin
      if (only_ratio != "" && only_ratio != ratio_names[ratio]) begin
        continue;
      end
      slow = (powerup_wr[ratio] > CORE_PERIOD) ? powerup_wr[ratio] : CORE_PERIOD;
      for (int order = 0; order < (orders ? ORDERS : 1); order++) begin
        for (int phase = 0; phase < phases; phase++) begin
          for (int number = 0; number < NAMED_STARTS + random_starts; number++) begin
            if (start_taken(number)) begin
              power_up(ratio, slow * (real'(phase) + 0.5) / real'(phases) + 3.7, number,
                       orders ? order_host[ratio][order] : host_reset_len,
                       orders ? order_core[ratio][order] : core_reset);
            end
          end
        end
      end
    end
    if (top_reset) begin
      $display("%0d power-ups: %0d starts, %0d phases at %s, %s, core reset through the top's path, first pop 2 edges after the partition's release",
               trials, starts, phases, (only_ratio == "") ? "each of 3 ratios" : {"a ratio of ", only_ratio},
               orders ? "4 orders of the resets' release" :
                        $sformatf("resets of %0d ck_wr and %0d ck_core cycles", host_reset_len, core_reset));
    end else begin
      $display("%0d power-ups: %0d starts, %0d phases at %s, first pop after ck_core edge %0d%s",
               trials, starts, phases,
               (only_ratio == "") ? "each of 3 ratios" : {"a ratio of ", only_ratio}, core_reset,
               core_early ? "" : " and the host reset");
    end
    g_start[0].power_up_summary();
    g_start[1].power_up_summary();
    g_start[2].power_up_summary();
  endtask

  // ------------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------------
  realtime lags [6] = '{0.0, 1.0, 150.0, 444.5, 600.0, 850.0};

  // Core resets around a clear. The host resets fall at these offsets after
  // a falling edge of ck_core, clear of the ck_wr edges 144.5 ps after it.
  int      core_reset_lengths [4] = '{1, 2, 3, 24};
  realtime clear_offsets [3]      = '{100.0, 400.0, 700.0};

  string   test_case = "clears";
  int      passed;
  int      failed;

  task automatic finish();
    failed = g_fifo[0].errors + g_fifo[1].errors + g_fifo[2].errors;
    passed = g_fifo[0].checks + g_fifo[1].checks + g_fifo[2].checks - failed;
    $display("wds_host_fifo_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "wds_host_fifo_tb failed");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    if (test_case == "powerup") begin
      power_up_case();
      finish();
    end else if (test_case != "clears") begin
      $fatal(1, "unknown case %s", test_case);
    end

    // power-up
    fork
      begin
        repeat (CORE_RESET - 1) @(negedge ck_core);
        core_rst_d = 1'b1;
      end
    join_none
    wr_cycles(10);
    rst_wr_n = 1'b1;
    wait (g_fifo[0].hw_rdy === 1'b1 && g_fifo[1].hw_rdy === 1'b1 && g_fifo[2].hw_rdy === 1'b1);
    wr_cycles(2);
    armed = 1'b1;

    // equal periods, several phases
    foreach (lags[n]) begin
      set_phase(lags[n]);
      full_rate = 1'b0;
      wr_cycles(300);
      full_rate_window($sformatf("lag %0.1f ps:", lags[n]), 1'b1);
      host_reset(80.0 + 130.0 * n, LONG_RESET + n);
      wr_cycles(60);
      restart_done();
      full_rate = 1'b0;
      host_reset(700.0 - 110.0 * n, 1 + n);
      wr_cycles(80);
    end

    // host reset again while the clear is still finishing
    full_rate = 1'b1;
    for (int gap = 0; gap < 14; gap++) begin
      host_reset(300.0, 3);
      wr_cycles(gap);
      #(20.0 + 37.0 * gap);
      rst_wr_n = 1'b0;
      #(200.0);
      rst_wr_n = 1'b1;
      wr_cycles(40);
      restart_done();
    end

    // core slightly faster, then slightly slower
    core_period = 870.0;
    full_rate = 1'b0;
    wr_cycles(300);
    full_rate_window("core 870 ps:", 1'b1);
    host_reset(333.0, LONG_RESET);
    wr_cycles(60);
    restart_done();

    core_period = 910.0;
    full_rate = 1'b0;
    wr_cycles(300);
    full_rate_window("core 910 ps:", 1'b0);
    host_reset(555.0, LONG_RESET + 2);
    wr_cycles(60);
    restart_done();

    // core resets alone, then around host clears
    core_period = CORE_PERIOD;
    set_phase(300.0);
    full_rate = 1'b0;
    wr_cycles(100);
    core_reset_alone(3);
    core_reset_alone(20);
    foreach (core_reset_lengths[n]) begin
      for (int at = -3; at <= 20; at++) begin
        clear_with_core_reset(at, core_reset_lengths[n], clear_offsets[(at + 3) % 3]);
      end
    end
    core_reset_alone(1);

    // drain
    full_rate = 1'b0;
    wr_cycles(50);

    // summary
    g_fifo[0].summary();
    g_fifo[1].summary();
    g_fifo[2].summary();
    finish();
  end

endmodule
