// ==========================================================================
// run_flag_eco3.sv : invariants behind FIFO mutants 12, 20, 36 and 75
// ==========================================================================
module run_flag (
  input logic         gclk,
  input logic         ck_wr,
  input logic         ck_core,
  input logic         rst_wr_n,
  input logic         core_rst_n,
  input logic         hw_vld,
  input logic [1:0]   hw_sid,
  input logic [255:0] hw_data,
  input logic [7:0]   hw_par,
  input logic         pop
);

  logic         hw_rdy;
  logic         head_vld;
  logic [1:0]   head_sid;
  logic [255:0] head_data;
  logic         head_perr;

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

  // first step and first ck_wr edge
  logic first      = 1'b1;
  logic ck_wr_past = 1'b0;
  logic edge_seen  = 1'b0;

  always_ff @(posedge gclk) begin
    first      <= 1'b0;
    ck_wr_past <= ck_wr;
    if (!ck_wr_past && ck_wr) begin
      edge_seen <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // resets and clocks as specified
  // ------------------------------------------------------------------------
  // Every flop starts free, with both clocks low. Both resets assert at
  // power-up and every reset lasts at least RESET_EDGES edges of its own
  // clock. The core reset seen by the FIFO may show a free value until the
  // first ck_core edge. Each clock keeps a half period of 1 to 3 steps from
  // a free phase, so the ratios are 1/3, 1/2, 2/3, 1, 3/2, 2 and 3.
  localparam int RESET_EDGES = 8;

  logic [1:0] wr_half;
  logic [1:0] core_half;
  logic [1:0] wr_steps;
  logic [1:0] core_steps;

  logic       ck_core_past = 1'b0;
  logic       core_edge_seen = 1'b0;
  logic       wr_rise;
  logic       core_rise;
  logic [3:0] host_edges;
  logic [3:0] core_edges;
  logic       rst_wr_past;
  logic       core_rst_past;

  assign wr_rise   = !ck_wr_past && ck_wr;
  assign core_rise = !ck_core_past && ck_core;

  always_ff @(posedge gclk) begin
    ck_core_past  <= ck_core;
    rst_wr_past   <= rst_wr_n;
    core_rst_past <= core_rst_n;
    if (core_rise) begin
      core_edge_seen <= 1'b1;
    end

    if (first || rst_wr_n) begin
      host_edges <= '0;
    end else if (wr_rise && host_edges != 4'd15) begin
      host_edges <= host_edges + 4'd1;
    end
    if (first || (core_rst_n && core_edge_seen)) begin
      core_edges <= '0;
    end else if (core_rise && core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end

    wr_half    <= wr_half;
    core_half  <= core_half;
    wr_steps   <= (ck_wr != ck_wr_past) ? 2'd1 : wr_steps + 2'd1;
    core_steps <= (ck_core != ck_core_past) ? 2'd1 : core_steps + 2'd1;
  end

  always_comb begin
    assume (wr_half != 2'd0 && core_half != 2'd0);
    if (first) begin
      assume (wr_steps < wr_half && core_steps < core_half);
    end else begin
      assume ((ck_wr != ck_wr_past) == (wr_steps == wr_half));
      assume ((ck_core != ck_core_past) == (core_steps == core_half));
      if (!rst_wr_past && rst_wr_n) begin
        assume (host_edges >= RESET_EDGES);
      end
      if (core_edge_seen && !core_rst_past && core_rst_n) begin
        assume (core_edges >= RESET_EDGES);
      end
      if (core_rise && !core_edge_seen) begin
        assume (!core_rst_n);
      end
    end
  end

  // ------------------------------------------------------------------------
  // invariants
  // ------------------------------------------------------------------------
  // Each assertion excludes the states in which a mutant's next state
  // differs from the FIFO's. The host reset holds from the start to the
  // first ck_wr edge, so every term that a mutant changes is first read
  // behind a released reset.

  // cleared as mutant 75 sets it, from the same start
  logic cleared_early;

  always_ff @(posedge ck_wr) begin
    if (!dut.wr_rst_n) begin
      cleared_early <= 1'b0;
    end else if (dut.wr_req && dut.ack_sync) begin
      cleared_early <= 1'b1;
    end
  end

  logic rd_copy_zero;
  logic rd_copy_bit_zero;
  logic window;

  assign rd_copy_zero     = (dut.rd_ptr_sync == '0);
  assign rd_copy_bit_zero = (dut.rd_ptr_sync[0] == 1'b0);
  assign window           = dut.wr_rst_n && dut.cleared && !dut.wr_run && !dut.ack_sync;

  // Mutant 75 sets cleared early, but cleared is read only with wr_req at 0.
  // Mutant 12 differs only with wr_req at 1 and the write side allowed to
  // run, and mutants 20 and 36 only in the window between the fall of the
  // acknowledge and the restart with the read pointer copy not 0. Mutant
  // 74 differs from the FIFO in reachable states, which the last task shows.
  always_comb begin
    if (first) begin
      assume (!ck_wr && !ck_core && !rst_wr_n);
`ifdef CLEARED_EARLY
      assume (cleared_early == dut.cleared);
`endif
    end
`ifdef CLEARED_EARLY
    assert (dut.wr_req || cleared_early == dut.cleared);
`endif
    if (!edge_seen) begin
      assert (!dut.wr_rst_n);
    end
    if (edge_seen) begin
`ifdef RUN_REQUEST
      assert (!(dut.wr_rst_n && dut.wr_req && !dut.ack_sync && (dut.wr_run || (dut.cleared && rd_copy_zero))));
`endif
`ifdef COPY_BIT
      assert (!window || rd_copy_zero == rd_copy_bit_zero);
`endif
`ifdef CLEARED_SET
      assert (!(dut.wr_rst_n && dut.ack_sync && dut.ack_seen && !dut.wr_req && !dut.cleared));
`endif
    end
  end

endmodule
