// ==========================================================================
// wds_fifo_crossing_tb.sv : host FIFO crossings and write side run flag
// ==========================================================================
`timescale 1ps/100fs

module wds_fifo_crossing_tb;
  import wds_pkg::*;

  localparam realtime CORE_PERIOD = 889.0;
  localparam int      RESET_EDGES = 8;

  // ck_wr : ck_core ratios, the last two off any whole ratio
  localparam int  RATIOS            = 5;
  localparam real WR_SCALE [RATIOS] = '{3.0, 1.0, 1.0 / 3.0, 0.73, 1.61};

  realtime wr_period = CORE_PERIOD;

  logic ck_wr      = 1'b0;
  logic ck_core    = 1'b0;
  logic rst_wr_n   = 1'b0;
  logic core_rst_n = 1'b0;

  logic                 hw_vld  = 1'b0;
  logic                 hw_rdy;
  logic [1:0]           hw_sid  = 2'b00;
  logic [DATA_BITS-1:0] hw_data = '0;
  logic [PAR_BITS-1:0]  hw_par  = '0;
  logic                 pop     = 1'b0;
  logic                 head_vld;
  logic [1:0]           head_sid;
  logic [DATA_BITS-1:0] head_data;
  logic                 head_perr;

  int passed = 0;
  int failed = 0;

  // ------------------------------------------------------------------------
  // clocks
  // ------------------------------------------------------------------------
  initial begin
    #(300.0);
    forever begin
      #(CORE_PERIOD / 2.0);
      ck_core = ~ck_core;
    end
  end

  initial begin
    forever begin
      #(wr_period / 2.0);
      ck_wr = ~ck_wr;
    end
  end

  // ------------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------------
  wds_host_fifo dut (
    .ck_wr     (ck_wr),
    .rst_wr_n  (rst_wr_n),
    .hw_vld    (hw_vld),
    .hw_rdy    (hw_rdy),
    .hw_sid    (hw_sid),
    .hw_data   (hw_data),
    .hw_par    (hw_par),
    .scan_en   (1'b0),
    .ck_core   (ck_core),
    .core_rst_n(core_rst_n),
    .pop       (pop),
    .head_vld  (head_vld),
    .head_sid  (head_sid),
    .head_data (head_data),
    .head_perr (head_perr)
  );

  // ------------------------------------------------------------------------
  // expected synchronizer outputs
  // ------------------------------------------------------------------------
  // Each copy is the source register as sampled two edges of the receiving
  // clock before, taken by the same kind of flops as the RTL's, so an edge
  // of both clocks at one instant is sampled alike on both sides.
  logic             req_meta, req_q;
  logic             run_meta, run_q;
  logic [FIFO_DEPTH-1:0] wr_meta, wr_q;
  logic             ack_meta, ack_q;
  logic [FIFO_DEPTH-1:0] rd_meta, rd_q;

  always @(posedge ck_core) begin
    req_meta <= dut.wr_req;
    req_q    <= req_meta;
    run_meta <= dut.wr_run;
    run_q    <= run_meta;
    wr_meta  <= dut.wr_ptr;
    wr_q     <= wr_meta;
  end

  always @(posedge ck_wr) begin
    ack_meta <= dut.ack;
    ack_q    <= ack_meta;
    rd_meta  <= dut.rd_ptr;
    rd_q     <= rd_meta;
  end

  function automatic void check(string name, logic [FIFO_DEPTH-1:0] seen, logic [FIFO_DEPTH-1:0] expected);
    if (seen !== expected) begin
      failed++;
      if (failed <= 10) begin
        $error("%0.1f ps: %s is %0b, the source two edges before was %0b", $realtime, name, seen, expected);
      end
    end else begin
      passed++;
    end
  endfunction

  // Checked half a cycle after each receiving edge. The run with the late
  // synchronizer model, whose crossings take 2 to 4 edges, sets +late and
  // leaves these checks out.
  bit late = $test$plusargs("late");

  always @(negedge ck_core) begin
    if (!late) begin
      check("req_sync", dut.req_sync, req_q);
      check("run_sync", dut.run_sync, run_q);
      check("wr_ptr_sync", dut.wr_ptr_sync, wr_q);
    end
  end

  always @(negedge ck_wr) begin
    if (!late) begin
      check("ack_sync", dut.ack_sync, ack_q);
      check("rd_ptr_sync", dut.rd_ptr_sync, rd_q);
    end
  end

  // ------------------------------------------------------------------------
  // write side run flag
  // ------------------------------------------------------------------------
  // wr_run must be 0 after every ck_wr edge of the host reset, and it may
  // rise only after the write side has seen the acknowledge of a request
  // of its own since the last such edge. Values before the edge are taken
  // at the edge, those after it half a cycle later.
  logic in_reset  = 1'b0;
  logic run_seen  = 1'b0;
  logic answered  = 1'b0;
  int   restarts  = 0;
  int   outlasted = 0;

  always @(posedge ck_wr) begin
    in_reset <= (dut.wr_rst_n === 1'b0);
    run_seen <= (dut.wr_run === 1'b1);
    if (dut.wr_rst_n !== 1'b1) begin
      answered <= 1'b0;
    end else if (dut.wr_req === 1'b1 && dut.ack_sync === 1'b1) begin
      answered <= 1'b1;
    end else if (dut.ack_sync === 1'b1 && dut.ack_seen === 1'b1 && !answered) begin
      outlasted++;
    end
  end

  function automatic void expect_true(logic condition, string message);
    if (condition !== 1'b1) begin
      failed++;
      if (failed <= 10) begin
        $error("%0.1f ps: %s", $realtime, message);
      end
    end else begin
      passed++;
    end
  endfunction

  always @(negedge ck_wr) begin
    if (in_reset) begin
      expect_true(dut.wr_run === 1'b0, "wr_run is not 0 after a ck_wr edge of the host reset");
    end
    if (!run_seen && dut.wr_run === 1'b1) begin
      restarts++;
      expect_true(answered, "wr_run rose with no acknowledge of a request of its own since the host reset");
    end
  end

  // ------------------------------------------------------------------------
  // traffic
  // ------------------------------------------------------------------------
  always @(negedge ck_wr) begin
    hw_vld  <= ($urandom_range(3) != 0);
    hw_sid  <= $urandom;
    hw_data <= {8{$urandom}};
  end

  always @(negedge ck_core) begin
    pop <= ($urandom_range(3) != 0);
  end

  // ------------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------------
  task automatic host_reset(int cycles);
    @(negedge ck_wr);
    #($urandom_range(100) * wr_period / 200.0);
    rst_wr_n = 1'b0;
    #(cycles * wr_period);
    rst_wr_n = 1'b1;
  endtask

  task automatic core_reset(int edges);
    @(negedge ck_core);
    core_rst_n = 1'b0;
    repeat (edges) @(negedge ck_core);
    core_rst_n = 1'b1;
  endtask

  // Each ratio runs host resets alone, core resets alone and both at
  // random offsets, with traffic throughout.
  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      host_reset(RESET_EDGES);
      core_reset(RESET_EDGES);
    join

    for (int ratio = 0; ratio < RATIOS; ratio++) begin
      wr_period = CORE_PERIOD / WR_SCALE[ratio];
      repeat (200) @(posedge ck_core);
      for (int round = 0; round < 12; round++) begin
        case (round % 3)
          0: host_reset(RESET_EDGES + $urandom_range(4));
          1: core_reset(RESET_EDGES + $urandom_range(4));
          2: fork
               host_reset(RESET_EDGES + $urandom_range(4));
               begin
                 repeat ($urandom_range(12)) @(negedge ck_core);
                 core_reset(RESET_EDGES + $urandom_range(4));
               end
             join
        endcase
        repeat (40 + $urandom_range(60)) @(posedge ck_core);
      end

      // A host reset from the edge where the request falls can end while
      // the acknowledge is still up, and that acknowledge must not count
      // for the next restart.
      for (int round = 0; round < 20; round++) begin
        int edges;

        host_reset(RESET_EDGES);
        edges = 0;
        do begin
          @(posedge ck_wr);
          edges++;
        end while (!(dut.wr_req === 1'b1 && dut.ack_sync === 1'b1 && dut.ack_seen === 1'b1) && edges < 1000);
        expect_true(edges < 1000, "request not acknowledged within 1000 ck_wr edges of the host reset");
        #(1.0);
        rst_wr_n = 1'b0;
        #(RESET_EDGES * wr_period);
        rst_wr_n = 1'b1;
        repeat (40 + $urandom_range(60)) @(posedge ck_core);
      end
    end

    $display("wds_fifo_crossing_tb: %0d restarts of the write side, %0d ck_wr edges with an acknowledge that outlasted the host reset",
             restarts, outlasted);
    $display("wds_fifo_crossing_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "wds_fifo_crossing_tb failed");
    end
    $finish;
  end

endmodule
