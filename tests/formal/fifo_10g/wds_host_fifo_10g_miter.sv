// ==========================================================================
// wds_host_fifo_10g_miter.sv : release 1.4 host FIFO against the 10 Gb/s one
// ==========================================================================
module wds_host_fifo_10g_miter
  import wds_pkg::*;
#(
  parameter int RESET_EDGES = 8,
  parameter int RATIO_EDGES = 3
) (
  // Registers on gclk hold the value of the last step. The prover's script
  // turns them into state of its own global clock, so gclk is left unread.
  input  logic                 gclk,
  input  logic                 ck_wr,
  input  logic                 ck_core,
  input  logic                 core_rst_n,
  input  logic                 rst_wr_n,
  input  logic                 hw_vld,
  input  logic [1:0]           hw_sid,
  input  logic [DATA_BITS-1:0] hw_data,
  input  logic [PAR_BITS-1:0]  hw_par,
  input  logic                 pop
);

  // ------------------------------------------------------------------------
  // both versions
  // ------------------------------------------------------------------------
  logic                 hw_rdy_14,    hw_rdy_10g;
  logic                 head_vld_14,  head_vld_10g;
  logic [1:0]           head_sid_14,  head_sid_10g;
  logic [DATA_BITS-1:0] head_data_14, head_data_10g;
  logic                 head_perr_14, head_perr_10g;

  wds_host_fifo u_14 (
    .ck_wr     (ck_wr),
    .rst_wr_n  (rst_wr_n),
    .hw_vld    (hw_vld),
    .hw_rdy    (hw_rdy_14),
    .hw_sid    (hw_sid),
    .hw_data   (hw_data),
    .hw_par    (hw_par),
    .scan_en   (1'b0),
    .ck_core   (ck_core),
    .core_rst_n(core_rst_n),
    .pop       (pop),
    .head_vld  (head_vld_14),
    .head_sid  (head_sid_14),
    .head_data (head_data_14),
    .head_perr (head_perr_14)
  );

  wds_host_fifo_10g u_10g (
    .ck_wr     (ck_wr),
    .rst_wr_n  (rst_wr_n),
    .hw_vld    (hw_vld),
    .hw_rdy    (hw_rdy_10g),
    .hw_sid    (hw_sid),
    .hw_data   (hw_data),
    .hw_par    (hw_par),
    .scan_en   (1'b0),
    .ck_core   (ck_core),
    .core_rst_n(core_rst_n),
    .pop       (pop),
    .head_vld  (head_vld_10g),
    .head_sid  (head_sid_10g),
    .head_data (head_data_10g),
    .head_perr (head_perr_10g)
  );

  // ------------------------------------------------------------------------
  // clock edges and held inputs
  // ------------------------------------------------------------------------
  logic                 first = 1'b1;
  logic                 ck_wr_past = 1'b0;
  logic                 ck_core_past = 1'b0;
  logic                 rst_wr_n_past = 1'b0;
  logic                 hw_vld_past;
  logic [1:0]           hw_sid_past;
  logic [DATA_BITS-1:0] hw_data_past;
  logic [PAR_BITS-1:0]  hw_par_past;
  logic                 pop_past;
  logic                 core_rst_n_past;
  logic                 wr_edge;
  logic                 core_edge;

  assign wr_edge   = ~ck_wr_past & ck_wr;
  assign core_edge = ~ck_core_past & ck_core;

  always_ff @(posedge gclk) begin
    first           <= 1'b0;
    ck_wr_past      <= ck_wr;
    ck_core_past    <= ck_core;
    rst_wr_n_past   <= rst_wr_n;
    hw_vld_past     <= hw_vld;
    hw_sid_past     <= hw_sid;
    hw_data_past    <= hw_data;
    hw_par_past     <= hw_par;
    pop_past        <= pop;
    core_rst_n_past <= core_rst_n;
  end

  // Host inputs are launched by ck_wr and the pop by ck_core, so each may
  // change only in the step where its clock rises.
  always_comb begin
    if (!first && !wr_edge) begin
      assume (hw_vld == hw_vld_past && hw_sid == hw_sid_past &&
              hw_data == hw_data_past && hw_par == hw_par_past);
    end
    if (!first && !core_edge) begin
      assume (pop == pop_past && core_rst_n == core_rst_n_past);
    end
  end

  // ------------------------------------------------------------------------
  // power-up reset
  // ------------------------------------------------------------------------
  // Both clocks start low, because the latches of the clock gates start at
  // any value, and a gated clock that started high would load its entry.
  always_comb begin
    if (first) begin
      assume (!ck_wr && !ck_core);
    end
  end

  // host reset held over the first RESET_EDGES edges of ck_wr
  logic [3:0] wr_edges = '0;

  always_ff @(posedge gclk) begin
    if (wr_edge && wr_edges != 4'd15) begin
      wr_edges <= wr_edges + 4'd1;
    end
  end

  always_comb begin
    if (wr_edges < RESET_EDGES) begin
      assume (!rst_wr_n);
    end
  end

`ifdef SPEC
  // ------------------------------------------------------------------------
  // specified resets and clocks
  // ------------------------------------------------------------------------
  // Every host reset lasts RESET_EDGES edges of ck_wr or more, counted as in
  // the release 1.3 miter: only edges with the reset low in the step before.
  logic [3:0] low_edges = '0;
  logic [4:0] low_count;

  assign low_count = low_edges + (wr_edge & ~rst_wr_n_past);

  always_ff @(posedge gclk) begin
    if (rst_wr_n) begin
      low_edges <= '0;
    end else if (low_count < 5'd15) begin
      low_edges <= low_count[3:0];
    end
  end

  always_comb begin
    if (!rst_wr_n_past && rst_wr_n) begin
      assume (low_count >= RESET_EDGES);
    end
  end

  // at most RATIO_EDGES edges of one clock between two edges of the other
  logic [1:0] wr_since_core = '0;
  logic [1:0] core_since_wr = '0;
  logic [2:0] wr_count;
  logic [2:0] core_count;

  assign wr_count   = wr_since_core + wr_edge;
  assign core_count = core_since_wr + core_edge;

  always_ff @(posedge gclk) begin
    wr_since_core <= core_edge ? 2'd0 : wr_count[1:0];
    core_since_wr <= wr_edge ? 2'd0 : core_count[1:0];
  end

  always_comb begin
    assume (wr_count <= RATIO_EDGES && core_count <= RATIO_EDGES);
  end
`endif

`ifdef COVER
  // ------------------------------------------------------------------------
  // reach of the assumptions
  // ------------------------------------------------------------------------
  // Steps of each pointer since it was last cleared, up to a whole Johnson
  // cycle of 2 x FIFO_DEPTH states, in which every entry is selected twice.
  // Any other change of a pointer is its clear.
  typedef logic [FIFO_DEPTH-1:0] ptr_t;

  function automatic ptr_t ptr_step(ptr_t ptr);
    return {ptr[FIFO_DEPTH-2:0], ~ptr[FIFO_DEPTH-1]};
  endfunction

  ptr_t       wr_ptr_past = '0;
  ptr_t       rd_ptr_past = '0;
  logic [4:0] wr_steps = '0;
  logic [4:0] rd_steps = '0;

  always_ff @(posedge gclk) begin
    wr_ptr_past <= u_14.wr_ptr;
    rd_ptr_past <= u_14.rd_ptr;
    if (u_14.wr_ptr == ptr_step(wr_ptr_past)) begin
      wr_steps <= (wr_steps == 5'd31) ? wr_steps : wr_steps + 5'd1;
    end else if (u_14.wr_ptr != wr_ptr_past) begin
      wr_steps <= '0;
    end
    if (u_14.rd_ptr == ptr_step(rd_ptr_past)) begin
      rd_steps <= (rd_steps == 5'd31) ? rd_steps : rd_steps + 5'd1;
    end else if (u_14.rd_ptr != rd_ptr_past) begin
      rd_steps <= '0;
    end
  end

  always_comb begin
    cover (head_vld_14 && head_perr_14);
    cover (!hw_rdy_14 && u_14.wr_run && wr_steps == 5'd8);
    cover (rd_steps == 5'd8 && head_vld_14 && head_perr_14);
    cover (rd_steps == 5'd16 && head_vld_14 && head_perr_14);
  end
`endif

  // ------------------------------------------------------------------------
  // lemmas
  // ------------------------------------------------------------------------
  // Both copies keep the same control registers, and each entry of the
  // grade holds the same data and SID with the word checks whose OR
  // release 1.4 keeps. The induction takes the lemmas of the earlier steps
  // as given, which leaves only the read mux to check in each step.
  always_comb begin
    assert (u_14.u_wr_rst_sync.meta_n == u_10g.u_wr_rst_sync.meta_n);
    assert (u_14.u_ack_sync.meta      == u_10g.u_ack_sync.meta);
    assert (u_14.u_rd_ptr_sync.meta   == u_10g.u_rd_ptr_sync.meta);
    assert (u_14.u_req_sync.meta      == u_10g.u_req_sync.meta);
    assert (u_14.u_wr_ptr_sync.meta   == u_10g.u_wr_ptr_sync.meta);
    assert (u_14.u_run_sync.meta      == u_10g.u_run_sync.meta);
    assert (u_14.wr_rst_n             == u_10g.wr_rst_n);
    assert (u_14.wr_req               == u_10g.wr_req);
    assert (u_14.wr_run               == u_10g.wr_run);
    assert (u_14.ack_sync             == u_10g.ack_sync);
    assert (u_14.ack_seen             == u_10g.ack_seen);
    assert (u_14.cleared              == u_10g.cleared);
    assert (u_14.wr_ptr               == u_10g.wr_ptr);
    assert (u_14.rd_ptr_sync          == u_10g.rd_ptr_sync);
    assert (u_14.req_sync             == u_10g.req_sync);
    assert (u_14.wr_ptr_sync          == u_10g.wr_ptr_sync);
    assert (u_14.run_sync             == u_10g.run_sync);
    assert (u_14.ack                  == u_10g.ack);
    assert (u_14.rd_ptr               == u_10g.rd_ptr);
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_lemma
    always_comb begin
      assert (u_14.g_entry[e].u_icg.u_icg.enable == u_10g.g_entry[e].u_icg.u_icg.enable);
      assert (u_14.g_entry[e].gck == u_10g.g_entry[e].gck);
      assert (u_14.g_entry[e].word[DATA_BITS-1:0] == u_10g.g_entry[e].word[DATA_BITS-1:0]);
      assert (u_14.g_entry[e].word[DATA_BITS] == |u_10g.g_entry[e].word[DATA_BITS +: PAR_BITS]);
      assert (u_14.g_entry[e].word[DATA_BITS+1 +: 2] == u_10g.g_entry[e].word[DATA_BITS+PAR_BITS +: 2]);
    end
  end

  // ------------------------------------------------------------------------
  // equal ports
  // ------------------------------------------------------------------------
  // Data, SID and parity are compared in every step, valid or not, since
  // both copies start from the same entries.
  always_comb begin
    assert (hw_rdy_14    == hw_rdy_10g);
    assert (head_vld_14  == head_vld_10g);
    assert (head_sid_14  == head_sid_10g);
    assert (head_data_14 == head_data_10g);
    assert (head_perr_14 == head_perr_10g);
  end

endmodule
