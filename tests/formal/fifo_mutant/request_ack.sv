// ==========================================================================
// request_ack.sv : write side invariant behind FIFO mutant 33
// ==========================================================================
// Mutant 33 holds the acknowledge condition of the request term at 1. It
// can differ from the FIFO only at a ck_wr edge out of reset with ack_sync
// at 1, ack_seen at 0 and both wr_req and wr_run at 0, which the assertion
// below excludes after the first ck_wr edge.
module request_ack (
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

  // Every flop starts free. Only the clocks start low and the host reset
  // asserted, and core_rst_n is left free throughout.
  always_comb begin
    if (first) begin
      assume (!ck_wr && !ck_core && !rst_wr_n);
    end
    if (edge_seen) begin
`ifdef WITHOUT_RUN
      assert (!(dut.wr_rst_n && dut.ack_sync && !dut.ack_seen) || dut.wr_req);
`else
      assert (!(dut.wr_rst_n && dut.ack_sync && !dut.ack_seen) || dut.wr_req || dut.wr_run);
`endif
    end
  end

endmodule
