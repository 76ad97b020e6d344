// ==========================================================================
// wds_host_fifo_tb.sv : host FIFO order, rate and host reset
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

  // ------------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------------
  initial begin
    forever begin
      #(wr_period / 2.0);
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
      if (hw_rdy) begin
        waiting = 1'b0;
      end
      if (measure) begin
        window++;
        taken   += int'(hw_vld && hw_rdy);
        rdy_low += int'(!hw_rdy);
      end
      serial++;
      hw_vld  <= full_rate || ($urandom_range(99) < 70);
      hw_sid  <= 2'($urandom);
      hw_par  <= 8'($urandom);
      hw_data <= {$urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, serial};
    end

    // core, with stray pops while the head is empty
    assign pop = pop_en & (head_vld | stray);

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
        cycles = ($realtime - release_at) / slow;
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

    // head SID hidden while the head is empty
    a_sid_hidden_core : assert property (
      @(posedge ck_core) disable iff (!armed) !head_vld |-> head_sid == 2'b00
    ) else check(1'b0, "head SID not 0 while the head is empty");

    a_sid_hidden_wr : assert property (
      @(posedge ck_wr) disable iff (!armed) !head_vld |-> head_sid == 2'b00
    ) else check(1'b0, "head SID not 0 while the head is empty");
  end

  // ------------------------------------------------------------------------
  // sequence helpers
  // ------------------------------------------------------------------------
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

  // ------------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------------
  realtime lags [6] = '{0.0, 1.0, 150.0, 444.5, 600.0, 850.0};
  int      passed;
  int      failed;

  initial begin
    // power-up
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

    // drain
    full_rate = 1'b0;
    wr_cycles(50);

    // summary
    g_fifo[0].summary();
    g_fifo[1].summary();
    g_fifo[2].summary();
    failed = g_fifo[0].errors + g_fifo[1].errors + g_fifo[2].errors;
    passed = g_fifo[0].checks + g_fifo[1].checks + g_fifo[2].checks - failed;
    $display("wds_host_fifo_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "wds_host_fifo_tb failed");
    end
    $finish;
  end

endmodule
