// ==========================================================================
// wds_host_fifo.sv : host write FIFO with unit-distance pointers
// ==========================================================================
module wds_host_fifo
  import wds_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH
) (
  // host side
  input  logic                 ck_wr,
  input  logic                 rst_wr_n,
  input  logic                 hw_vld,
  output logic                 hw_rdy,
  input  logic [1:0]           hw_sid,
  input  logic [DATA_BITS-1:0] hw_data,
  input  logic [PAR_BITS-1:0]  hw_par,
  input  logic                 scan_en,

  // core side
  input  logic                 ck_core,
  input  logic                 pop,
  output logic                 head_vld,
  output logic [1:0]           head_sid,
  output logic [DATA_BITS-1:0] head_data,
  output logic                 head_perr
);

  localparam int ENTRY_BITS = 2 + 1 + DATA_BITS;
  localparam int PERR_BIT   = DATA_BITS;
  localparam int SID_LSB    = DATA_BITS + 1;
  localparam int WORD_BITS  = DATA_BITS / PAR_BITS;

  typedef logic [DEPTH-1:0] ptr_t;

  // ------------------------------------------------------------------------
  // Johnson code
  // ------------------------------------------------------------------------
  function automatic ptr_t ptr_step(ptr_t ptr);
    return {ptr[DEPTH-2:0], ~ptr[DEPTH-1]};
  endfunction

  // One-hot entry of a pointer, one gate per entry.
  function automatic logic [DEPTH-1:0] ptr_entry(ptr_t ptr);
    logic [DEPTH-1:0] sel;
    sel[0] = ~(ptr[0] ^ ptr[DEPTH-1]);
    for (int i = 1; i < DEPTH; i++) begin
      sel[i] = ptr[i] ^ ptr[i-1];
    end
    return sel;
  endfunction

  // ------------------------------------------------------------------------
  // host side
  // ------------------------------------------------------------------------
  logic             wr_rst_n;
  logic             wr_req;
  logic             wr_run;
  logic             ack;
  logic             ack_sync;
  logic             ack_seen;
  logic             push;
  logic             write;
  logic             full;
  ptr_t             wr_ptr;
  ptr_t             rd_ptr;
  ptr_t             rd_ptr_sync;
  logic [DEPTH-1:0] wr_sel;

  wds_rst_sync u_wr_rst_sync (
    .ck       (ck_wr),
    .rst_in_n (rst_wr_n),
    .rst_out_n(wr_rst_n)
  );

  wds_sync2 #(.WIDTH(1)) u_ack_sync (
    .ck(ck_wr),
    .d (ack),
    .q (ack_sync)
  );

  wds_sync2 #(.WIDTH(DEPTH)) u_rd_ptr_sync (
    .ck(ck_wr),
    .d (rd_ptr),
    .q (rd_ptr_sync)
  );

  // ready and push
  // The entry is written without the reset term, so a reset that falls close
  // to an edge can never step the pointer past an entry left unwritten.
  assign full   = (wr_ptr == ~rd_ptr_sync);
  assign write  = hw_vld & ~full & wr_run;
  assign hw_rdy = ~full & wr_run & wr_rst_n;
  assign push   = hw_vld & hw_rdy;
  assign wr_sel = ptr_entry(wr_ptr);

  // clear request
  // A new request waits while the acknowledge of the last one is still up,
  // because a request pulse that the core saw late would clear the pointers
  // again after the FIFO had restarted. The if form lets simulation leave an
  // unknown power-up state during the reset.
  always_ff @(posedge ck_wr) begin
    if (!wr_rst_n) begin
      if (ack_sync && !wr_req) begin
        wr_req <= 1'b0;
      end else begin
        wr_req <= 1'b1;
      end
    end else if (ack_sync && ack_seen) begin
      wr_req <= 1'b0;
    end
  end

  // The request falls one cycle after the pointer has cleared, and the core
  // waits a cycle more for its acknowledge to fall, so the cleared pointer
  // is through its synchronizer before the core compares it again.
  always_ff @(posedge ck_wr) begin
    ack_seen <= ack_sync;
  end

  always_ff @(posedge ck_wr) begin
    wr_run <= wr_rst_n & ~wr_req & ~ack_sync;
  end

  // write pointer, frozen by the reset and cleared under the acknowledge
  always_ff @(posedge ck_wr) begin
    if (ack_sync) begin
      wr_ptr <= '0;
    end else if (push) begin
      wr_ptr <= ptr_step(wr_ptr);
    end
  end

  // ------------------------------------------------------------------------
  // parity check on the way in
  // ------------------------------------------------------------------------
  // The check sits in front of the entries, because behind the read mux it
  // left the pop-to-poison path only a few picoseconds of the period.
  logic [PAR_BITS-1:0] word_err;
  logic                hw_perr;

  always_comb begin
    for (int k = 0; k < PAR_BITS; k++) begin
      word_err[k] = ^{hw_par[k], hw_data[WORD_BITS*k +: WORD_BITS]};
    end
  end

  assign hw_perr = |word_err;

  // ------------------------------------------------------------------------
  // entries
  // ------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  gck;
    logic [ENTRY_BITS-1:0] word;

    wds_icg u_icg (
      .ck (ck_wr),
      .en (write & wr_sel[e]),
      .se (scan_en),
      .gck(gck)
    );

    always_ff @(posedge gck) begin
      word <= {hw_sid, hw_perr, hw_data};
    end

    assign entry[e] = word;
  end

  // ------------------------------------------------------------------------
  // core side
  // ------------------------------------------------------------------------
  logic                  req_sync;
  ptr_t                  wr_ptr_sync;
  logic [DEPTH-1:0]      rd_sel;
  logic [ENTRY_BITS-1:0] head;

  wds_sync2 #(.WIDTH(1)) u_req_sync (
    .ck(ck_core),
    .d (wr_req),
    .q (req_sync)
  );

  wds_sync2 #(.WIDTH(DEPTH)) u_wr_ptr_sync (
    .ck(ck_core),
    .d (wr_ptr),
    .q (wr_ptr_sync)
  );

  // clear acknowledge
  always_ff @(posedge ck_core) begin
    ack <= req_sync;
  end

  // head
  assign head_vld = ~req_sync & ~ack & (rd_ptr != wr_ptr_sync);

  // read pointer
  always_ff @(posedge ck_core) begin
    if (req_sync) begin
      rd_ptr <= '0;
    end else if (pop && head_vld) begin
      rd_ptr <= ptr_step(rd_ptr);
    end
  end

  // read mux
  assign rd_sel = ptr_entry(rd_ptr);

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry[e] & {ENTRY_BITS{rd_sel[e]}});
    end
  end

  assign head_data = head[DATA_BITS-1:0];
  assign head_perr = head[PERR_BIT];

  // An empty FIFO points at the entry being written, so its SID bits are
  // cut off behind head_vld before they reach the scheduler.
  for (genvar i = 0; i < 2; i++) begin : g_sid_keep
    wds_and_keep u_keep (
      .a(head[SID_LSB+i]),
      .b(head_vld),
      .y(head_sid[i])
    );
  end

endmodule
