// ==========================================================================
// wds_clear_time_tb.sv : host FIFO clear time over ratio and phase
// ==========================================================================
`timescale 1ps/1fs

// first synchronizer stage, a changed bit resolving one edge late at random
module wds_clear_time_late #(
  parameter int WIDTH = 1
) (
  input  logic             ck,
  input  logic [WIDTH-1:0] d,
  input  int               percent,
  output logic [WIDTH-1:0] meta
);

  logic [WIDTH-1:0] held = '0;

  always @(posedge ck) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (d[b] !== meta[b] && !held[b] && $urandom_range(99) < percent) begin
        held[b] <= 1'b1;
      end else begin
        meta[b] <= d[b];
        held[b] <= 1'b0;
      end
    end
  end

endmodule

// first reset synchronizer stage, the release resolving one edge late
module wds_clear_time_late_rst (
  input  logic ck,
  input  logic rst_in_n,
  input  int   percent,
  output logic meta_n
);

  logic held = 1'b0;

  always @(posedge ck or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      held   <= 1'b0;
    end else if (meta_n !== 1'b1 && !held && $urandom_range(99) < percent) begin
      held <= 1'b1;
    end else begin
      meta_n <= 1'b1;
      held   <= 1'b0;
    end
  end

endmodule

module wds_clear_time_tb;

  localparam realtime CORE_PERIOD = 889.0;
  localparam realtime CORE_START  = 300.0;
  localparam int      SHORT_RESET = 8;
  localparam int      LONG_CORE   = 40;
  localparam int      RATIOS      = 3;
  localparam int      KINDS       = 2;

  // ck_wr periods at ck_wr : ck_core of 1/3, 1 and 3
  realtime wr_periods [RATIOS] = '{3.0 * CORE_PERIOD, CORE_PERIOD, CORE_PERIOD / 3.0};
  string   ratio_names [RATIOS] = '{"1/3", "1", "3"};

  // ------------------------------------------------------------------------
  // settings
  // ------------------------------------------------------------------------
  int    phases         = 32;
  int    offsets        = 8;
  int    late           = 0;
  real   timeout_cycles = 40.0;
  string release_name   = "1.1";
  bit    verbose        = 1'b0;

  // ------------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------------
  logic    ck_core    = 1'b0;
  logic    ck_wr      = 1'b0;
  realtime wr_period  = CORE_PERIOD;
  realtime wr_stretch = 0.0;
  realtime wr_rise    = 0.0;

  // ck_core runs unchanged from CORE_START, and ck_wr moves against it.
  initial begin
    realtime next_rise;
    next_rise = CORE_START;
    forever begin
      #(next_rise - $realtime);
      ck_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      ck_core = 1'b0;
      next_rise += CORE_PERIOD;
    end
  end

  // Each rise is placed from the last one, so that a stretch requested at a
  // rise moves every later edge of ck_wr against ck_core.
  initial begin
    realtime next_rise;
    next_rise = 100.0;
    forever begin
      #(next_rise - $realtime);
      ck_wr   = 1'b1;
      wr_rise = $realtime;
      #(wr_period / 2.0);
      ck_wr      = 1'b0;
      next_rise  = wr_rise + wr_period + wr_stretch;
      wr_stretch = 0.0;

      // A shorter period set during a long high phase starts on a whole low phase.
      if (next_rise < $realtime + wr_period / 2.0) begin
        next_rise = $realtime + wr_period / 2.0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------------
  logic         rst_wr_n  = 1'b0;
  logic         hw_vld    = 1'b0;
  logic         hw_rdy;
  logic [1:0]   hw_sid    = 2'b00;
  logic [255:0] hw_data   = '0;
  logic         pop;
  logic         pop_en    = 1'b0;
  logic         head_vld;
  logic [1:0]   head_sid;
  logic [255:0] head_data;
  logic         head_perr;

  // Release 1.2's core reset, from a ck_core register, asserted at power-up
  // alone so that the clear times compare with release 1.1's.
  localparam int CORE_RESET = 8;

  logic core_rst_n  = 1'b0;
  int   core_edges  = 0;

  always @(posedge ck_core) begin
    core_edges <= core_edges + 1;
    core_rst_n <= (core_edges + 1 >= CORE_RESET);
  end

  wds_host_fifo dut (
    .ck_wr    (ck_wr),
    .rst_wr_n (rst_wr_n),
    .hw_vld   (hw_vld),
    .hw_rdy   (hw_rdy),
    .hw_sid   (hw_sid),
    .hw_data  (hw_data),
    .hw_par   (8'h00),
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

  // late crossings
  logic       late_req;
  logic       late_ack;
  logic [7:0] late_wr_ptr;
  logic [7:0] late_rd_ptr;
  logic       late_rst_n;

  wds_clear_time_late #(.WIDTH(1)) u_late_req (
    .ck(ck_core), .d(dut.wr_req), .percent(late), .meta(late_req)
  );

  wds_clear_time_late #(.WIDTH(8)) u_late_wr_ptr (
    .ck(ck_core), .d(dut.wr_ptr), .percent(late), .meta(late_wr_ptr)
  );

  wds_clear_time_late #(.WIDTH(1)) u_late_ack (
    .ck(ck_wr), .d(dut.ack), .percent(late), .meta(late_ack)
  );

  wds_clear_time_late #(.WIDTH(8)) u_late_rd_ptr (
    .ck(ck_wr), .d(dut.rd_ptr), .percent(late), .meta(late_rd_ptr)
  );

`ifdef WDS_FIFO_RUN_SYNC
  logic late_run;

  wds_clear_time_late #(.WIDTH(1)) u_late_run (
    .ck(ck_core), .d(dut.wr_run), .percent(late), .meta(late_run)
  );
`endif

  wds_clear_time_late_rst u_late_rst (
    .ck(ck_wr), .rst_in_n(rst_wr_n), .percent(late), .meta_n(late_rst_n)
  );

  // ------------------------------------------------------------------------
  // checks
  // ------------------------------------------------------------------------
  int checks = 0;
  int errors = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("at %0.3f ns: %s", $realtime / 1000.0, what);
    end
  endfunction

  // ------------------------------------------------------------------------
  // host and core
  // ------------------------------------------------------------------------
  logic [255:0] expected [$];
  int           to_push  = 0;
  int           to_pop   = 0;
  int unsigned  serial   = 0;
  bit           dropping = 1'b0;

  always @(posedge ck_wr) begin
    if (hw_vld && hw_rdy) begin
      expected.push_back(hw_data);
      to_push--;
      serial++;
    end
    hw_vld  <= (to_push > 0);
    hw_sid  <= 2'(serial);
    hw_data <= {224'(serial * 7), serial};
  end

  assign pop = pop_en & head_vld;

  always @(posedge ck_core) begin
    logic [255:0] word;
    // Discarded bursts stay at the head until the core sees the clear.
    if (head_vld && !dropping) begin
      check(expected.size() > 0, "head valid over a discarded burst");
    end
    if (pop && expected.size() > 0) begin
      word = expected.pop_front();
      check(head_data == word, $sformatf("popped burst %0d, expected burst %0d",
                                         head_data[31:0], word[31:0]));
      to_pop--;
    end
    pop_en <= (to_pop > 0);
  end

  always @(posedge hw_rdy) begin
    check(rst_wr_n === 1'b1, "hw_rdy rose during the host reset");
  end

  // ------------------------------------------------------------------------
  // sequence helpers
  // ------------------------------------------------------------------------
  function automatic realtime slow_period();
    return (wr_period > CORE_PERIOD) ? wr_period : CORE_PERIOD;
  endfunction

  // Distance of a ck_wr rise from the point lag ahead of a ck_core rise.
  function automatic realtime phase_error(realtime rise, realtime lag);
    realtime rest;
    rest = rise - (CORE_START - lag);
    rest = rest - CORE_PERIOD * $floor(rest / CORE_PERIOD);
    return (rest < CORE_PERIOD - rest) ? rest : CORE_PERIOD - rest;
  endfunction

  task automatic wait_pushed(realtime limit);
    fork : pushing
      wait (to_push == 0);
      #(limit);
    join_any
    disable pushing;
    check(to_push == 0, "time-out: bursts not accepted before the reset");
  endtask

  task automatic wait_popped(realtime limit);
    fork : popping
      wait (to_pop == 0);
      #(limit);
    join_any
    disable popping;
    check(to_pop == 0, "time-out: bursts not popped before the reset");
  endtask

  // Stretches one ck_wr cycle so that ck_core rises lag after ck_wr.
  task automatic set_phase(realtime lag);
    realtime next_rise;
    realtime stretch;
    @(posedge ck_wr);
    next_rise  = wr_rise + wr_period;
    stretch    = (CORE_START - lag) - next_rise;
    stretch    = stretch - CORE_PERIOD * $floor(stretch / CORE_PERIOD);
    wr_stretch = stretch;
    @(posedge ck_wr);
    check(phase_error(wr_rise, lag) < 1.0, "ck_wr phase not set");
  endtask

  task automatic wait_phase_edge(realtime lag);
    @(posedge ck_wr);
    while (phase_error(wr_rise, lag) >= 1.0) begin
      @(posedge ck_wr);
    end
  endtask

  // ------------------------------------------------------------------------
  // one host reset
  // ------------------------------------------------------------------------
  realtime ready_min [RATIOS][KINDS];
  realtime ready_max [RATIOS][KINDS];
  realtime close_min [RATIOS][KINDS];
  realtime close_max [RATIOS][KINDS];
  realtime empty_min [RATIOS][KINDS];
  realtime empty_max [RATIOS][KINDS];
  realtime head_min  [RATIOS][KINDS];
  realtime head_max  [RATIOS][KINDS];
  int      trials    [RATIOS][KINDS];
  int      hold_of   [RATIOS][KINDS];

  task automatic host_reset(int ratio, int kind, int hold, realtime lag, real offset,
                            int pushes, int pops);
    realtime assert_at;
    realtime release_at;
    realtime close_at;
    realtime empty_at;
    realtime ready_at;
    realtime limit;
    realtime ready;
    realtime close;
    realtime empty;
    realtime write_at;
    realtime head_at;
    realtime head;
    bit      first;

    if (verbose) begin
      $display("%0.3f ns: ratio %s, hold %0d, lag %0.1f ps, reset at %0.3f of ck_wr",
               $realtime / 1000.0, ratio_names[ratio], hold, lag, offset);
    end

    // bursts waiting
    to_push = pushes;
    wait_pushed(100.0 * slow_period());
    to_pop = pops;
    wait_popped(100.0 * slow_period());
    repeat (6) @(posedge ck_core);
    repeat (6) @(posedge ck_wr);
    check(head_vld === 1'b1, "no burst waiting at the reset");

    // assertion
    set_phase(lag);
    wait_phase_edge(lag);
    #(offset * wr_period);
    rst_wr_n  = 1'b0;
    assert_at = $realtime;
    close_at  = -1.0;
    empty_at  = -1.0;
    expected.delete();
    dropping  = 1'b1;

    fork
      begin
        wait (head_vld === 1'b0);
        close_at = $realtime;
        dropping = 1'b0;
      end
      begin
        wait (dut.rd_ptr === '0 && dut.wr_ptr === '0 &&
              dut.wr_ptr_sync === '0 && dut.rd_ptr_sync === '0);
        empty_at = $realtime;
      end
    join_none

    #(1.0);
    check(hw_rdy === 1'b0, "hw_rdy still up 1 ps after the host reset");

    // release
    repeat (hold) @(posedge ck_wr);
    #(offset * wr_period);
    rst_wr_n   = 1'b1;
    release_at = $realtime;

    // ready, with a time-out in cycles of the slower clock
    limit = timeout_cycles * slow_period();
    fork : ready_wait
      wait (hw_rdy === 1'b1);
      #(limit);
    join_any
    disable ready_wait;
    ready_at = $realtime;
    check(hw_rdy === 1'b1,
          $sformatf("time-out: hw_rdy low %0.1f cycles of the slower clock after release",
                    timeout_cycles));
    check(close_at >= 0.0 && close_at <= ready_at, "head not closed before hw_rdy rose");
    check(empty_at >= 0.0 && empty_at <= ready_at, "pointers not cleared before hw_rdy rose");
    disable fork;
    dropping = 1'b0;

    // first burst after the clear, offered at once, to the head
    write_at = -1.0;
    head_at  = -1.0;
    if (hw_rdy === 1'b1) begin
      to_push = 1;
      fork : first_burst
        begin
          @(posedge ck_wr iff (hw_vld === 1'b1 && hw_rdy === 1'b1));
          write_at = $realtime;
          wait (head_vld === 1'b1);
          head_at = $realtime;
        end
        #(limit);
      join_any
      disable first_burst;
      check(head_at >= 0.0, "first burst after the clear not at the head");

      // popped again, so the next reset finds the usual count waiting
      to_pop = 1;
      wait_popped(limit);
    end

    // figures
    if (hw_rdy === 1'b1 && close_at >= 0.0 && empty_at >= 0.0 && head_at >= 0.0) begin
      first = (trials[ratio][kind] == 0);
      ready = ready_at - release_at;
      close = close_at - assert_at;
      empty = empty_at - assert_at;
      head  = head_at - write_at;
      head_min[ratio][kind] = (first || head < head_min[ratio][kind]) ? head : head_min[ratio][kind];
      head_max[ratio][kind] = (first || head > head_max[ratio][kind]) ? head : head_max[ratio][kind];
      ready_min[ratio][kind] = (first || ready < ready_min[ratio][kind]) ? ready : ready_min[ratio][kind];
      ready_max[ratio][kind] = (first || ready > ready_max[ratio][kind]) ? ready : ready_max[ratio][kind];
      close_min[ratio][kind] = (first || close < close_min[ratio][kind]) ? close : close_min[ratio][kind];
      close_max[ratio][kind] = (first || close > close_max[ratio][kind]) ? close : close_max[ratio][kind];
      empty_min[ratio][kind] = (first || empty < empty_min[ratio][kind]) ? empty : empty_min[ratio][kind];
      empty_max[ratio][kind] = (first || empty > empty_max[ratio][kind]) ? empty : empty_max[ratio][kind];
      trials[ratio][kind]++;
    end
  endtask

  // ------------------------------------------------------------------------
  // table
  // ------------------------------------------------------------------------
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string span(realtime low, realtime high, realtime unit);
    return $sformatf("%7.2f %7.2f", low / unit, high / unit);
  endfunction

  function automatic string crossing_name();
    if (late == 0) begin
      return "every crossing 2 edges";
    end else if (late >= 100) begin
      return "every crossing 3 edges";
    end
    return $sformatf("%0d%% of changed bits one edge late", late);
  endfunction

  function automatic void print_table();
    realtime slow;
    string   limits;
    limits = $sformatf("%7s %7s", "min", "max");
    $display("");
    $display("clear time, release %s, %s, %0d phases x %0d reset points a row",
             release_name, crossing_name(), phases, offsets);
    $display({pad("", 30), pad("release to hw_rdy", 32), pad("assertion to head closed", 32),
              pad("assertion to pointers cleared", 32), "first write to head"});
    $display({pad("", 30), pad("ns", 16), pad("slow cycles", 16), pad("ns", 16),
              pad("slow cycles", 16), pad("ns", 16), pad("slow cycles", 16), pad("ns", 16),
              "ck_core cycles"});
    $display({pad("ratio", 7), pad("ck_wr ns", 9), pad("reset", 14), limits, " ", limits, " ",
              limits, " ", limits, " ", limits, " ", limits, " ", limits, " ", limits});
    for (int r = 0; r < RATIOS; r++) begin
      slow = (wr_periods[r] > CORE_PERIOD) ? wr_periods[r] : CORE_PERIOD;
      for (int k = 0; k < KINDS; k++) begin
        $display({pad(ratio_names[r], 7), pad($sformatf("%0.3f", wr_periods[r] / 1000.0), 9),
                  pad($sformatf("%0d ck_wr", hold_of[r][k]), 14),
                  span(ready_min[r][k], ready_max[r][k], 1000.0), " ",
                  span(ready_min[r][k], ready_max[r][k], slow), " ",
                  span(close_min[r][k], close_max[r][k], 1000.0), " ",
                  span(close_min[r][k], close_max[r][k], slow), " ",
                  span(empty_min[r][k], empty_max[r][k], 1000.0), " ",
                  span(empty_min[r][k], empty_max[r][k], slow), " ",
                  span(head_min[r][k], head_max[r][k], 1000.0), " ",
                  span(head_min[r][k], head_max[r][k], CORE_PERIOD)});
      end
    end
    $display("");
  endfunction

  // ------------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------------
  int passed;
  int count;

  initial begin
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("timeout_cycles=%f", timeout_cycles));
    void'($value$plusargs("release=%s", release_name));
    verbose = $test$plusargs("verbose");

    // The first synchronizer stages follow the late models only when late
    // crossings are asked for, so the default run is the RTL as it stands.
    if (late > 0) begin
      force dut.u_req_sync.meta      = late_req;
      force dut.u_wr_ptr_sync.meta   = late_wr_ptr;
      force dut.u_ack_sync.meta      = late_ack;
      force dut.u_rd_ptr_sync.meta   = late_rd_ptr;
      force dut.u_wr_rst_sync.meta_n = late_rst_n;
`ifdef WDS_FIFO_RUN_SYNC
      force dut.u_run_sync.meta      = late_run;
`endif
    end

    // power-up
    repeat (20) @(posedge ck_wr);
    rst_wr_n = 1'b1;
    fork : power_up
      wait (hw_rdy === 1'b1);
      #(100000.0);
    join_any
    disable power_up;
    check(hw_rdy === 1'b1, "time-out: hw_rdy low after power-up");

    count = 0;
    for (int r = 0; r < RATIOS; r++) begin
      @(posedge ck_wr);
      wr_period = wr_periods[r];
      repeat (10) @(posedge ck_wr);
      hold_of[r][0] = SHORT_RESET;
      hold_of[r][1] = int'($ceil(LONG_CORE * CORE_PERIOD / wr_period - 0.001));
      for (int k = 0; k < KINDS; k++) begin
        trials[r][k] = 0;
        for (int p = 0; p < phases; p++) begin
          for (int o = 0; o < offsets; o++) begin
            host_reset(r, k, hold_of[r][k], (p + 0.5) * CORE_PERIOD / phases,
                       (o + 0.5) / offsets, 4 + count % 5, 1 + count % 3);
            count++;
          end
        end
        check(trials[r][k] == phases * offsets, "host resets without figures");
      end
    end

    print_table();
    passed = checks - errors;
    $display("wds_clear_time_tb: %0d passed, %0d failed", passed, errors);
    if (errors > 0) begin
      $fatal(1, "wds_clear_time_tb failed");
    end
    $finish;
  end

endmodule
