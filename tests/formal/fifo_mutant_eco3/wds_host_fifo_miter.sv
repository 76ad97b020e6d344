// ==========================================================================
// wds_host_fifo_miter.sv : release 1.3 host FIFO against a mutant
// ==========================================================================
module wds_host_fifo_miter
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
  logic                 hw_rdy_orig,    hw_rdy_mut;
  logic                 head_vld_orig,  head_vld_mut;
  logic [1:0]           head_sid_orig,  head_sid_mut;
  logic [DATA_BITS-1:0] head_data_orig, head_data_mut;
  logic                 head_perr_orig, head_perr_mut;

  wds_host_fifo u_orig (
    .ck_wr    (ck_wr),
    .rst_wr_n (rst_wr_n),
    .hw_vld   (hw_vld),
    .hw_rdy   (hw_rdy_orig),
    .hw_sid   (hw_sid),
    .hw_data  (hw_data),
    .hw_par   (hw_par),
    .scan_en  (1'b0),
    .ck_core  (ck_core),
    .core_rst_n(core_rst_n),
    .pop      (pop),
    .head_vld (head_vld_orig),
    .head_sid (head_sid_orig),
    .head_data(head_data_orig),
    .head_perr(head_perr_orig)
  );

  wds_host_fifo_mutant u_mut (
    .ck_wr    (ck_wr),
    .rst_wr_n (rst_wr_n),
    .hw_vld   (hw_vld),
    .hw_rdy   (hw_rdy_mut),
    .hw_sid   (hw_sid),
    .hw_data  (hw_data),
    .hw_par   (hw_par),
    .scan_en  (1'b0),
    .ck_core  (ck_core),
    .core_rst_n(core_rst_n),
    .pop      (pop),
    .head_vld (head_vld_mut),
    .head_sid (head_sid_mut),
    .head_data(head_data_mut),
    .head_perr(head_perr_mut)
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
    first         <= 1'b0;
    ck_wr_past    <= ck_wr;
    ck_core_past  <= ck_core;
    rst_wr_n_past <= rst_wr_n;
    hw_vld_past   <= hw_vld;
    hw_sid_past   <= hw_sid;
    hw_data_past  <= hw_data;
    hw_par_past   <= hw_par;
    pop_past      <= pop;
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
  // Every host reset lasts RESET_EDGES edges of ck_wr or more. The model
  // takes an edge in the step where the reset falls as one before it, and
  // an edge in the step where it rises as one still inside it, so only
  // edges with the reset low in the step before are counted.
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

  // Between two edges of one clock the other clock has at most RATIO_EDGES
  // edges, the later end included. This holds for any two periods within a
  // factor of two of each other, whatever their phase.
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

  // ------------------------------------------------------------------------
  // entries written by the mutant alone
  // ------------------------------------------------------------------------
  // An entry loads at the rising edge of its own gated clock. An entry that
  // the mutant loaded and the original did not stays marked as stray until
  // both load it again. The mark is taken in the step of the load itself.
  logic [FIFO_DEPTH-1:0] load_orig;
  logic [FIFO_DEPTH-1:0] load_mut;
  logic [FIFO_DEPTH-1:0] gck_orig_past = '0;
  logic [FIFO_DEPTH-1:0] gck_mut_past = '0;
  logic [FIFO_DEPTH-1:0] stray_past = '0;
  logic [FIFO_DEPTH-1:0] stray;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_load
    assign load_orig[e] = u_orig.g_entry[e].gck & ~gck_orig_past[e];
    assign load_mut[e]  = u_mut.g_entry[e].gck & ~gck_mut_past[e];
    assign stray[e]     = load_mut[e] ? ~load_orig[e] : stray_past[e];

    always_ff @(posedge gclk) begin
      gck_orig_past[e] <= u_orig.g_entry[e].gck;
      gck_mut_past[e]  <= u_mut.g_entry[e].gck;
      stray_past[e]    <= stray[e];
    end
  end

  // ------------------------------------------------------------------------
  // invariants
  // ------------------------------------------------------------------------
  // The control registers of both copies stay equal, except that the
  // mutant's run flag may be 1 alone while the synchronized reset is low.
  // No entry that the mutant alone loaded is ever at the head while the
  // head is valid. The data proof takes these as proved by the control
  // proof.
`ifdef CONTROL_PROVED
  `define CONTROL_CHECK assume
`else
  `define CONTROL_CHECK assert
`endif

`ifdef INVARIANTS
  always_comb begin
    `CONTROL_CHECK (u_orig.u_wr_rst_sync.meta_n == u_mut.u_wr_rst_sync.meta_n);
    `CONTROL_CHECK (u_orig.wr_rst_n             == u_mut.wr_rst_n);
    `CONTROL_CHECK (u_orig.u_ack_sync.meta      == u_mut.u_ack_sync.meta);
    `CONTROL_CHECK (u_orig.ack_sync             == u_mut.ack_sync);
    `CONTROL_CHECK (u_orig.u_rd_ptr_sync.meta   == u_mut.u_rd_ptr_sync.meta);
    `CONTROL_CHECK (u_orig.rd_ptr_sync          == u_mut.rd_ptr_sync);
    `CONTROL_CHECK (u_orig.u_req_sync.meta      == u_mut.u_req_sync.meta);
    `CONTROL_CHECK (u_orig.req_sync             == u_mut.req_sync);
    `CONTROL_CHECK (u_orig.u_wr_ptr_sync.meta   == u_mut.u_wr_ptr_sync.meta);
    `CONTROL_CHECK (u_orig.wr_ptr_sync          == u_mut.wr_ptr_sync);
    `CONTROL_CHECK (u_orig.wr_req               == u_mut.wr_req);
    `CONTROL_CHECK (u_orig.ack_seen             == u_mut.ack_seen);
    `CONTROL_CHECK (u_orig.cleared              == u_mut.cleared);
    `CONTROL_CHECK (u_orig.wr_ptr               == u_mut.wr_ptr);
    `CONTROL_CHECK (u_orig.ack                  == u_mut.ack);
    `CONTROL_CHECK (u_orig.rd_ptr               == u_mut.rd_ptr);
    `CONTROL_CHECK (!u_orig.wr_run || u_mut.wr_run);
    `CONTROL_CHECK (u_orig.wr_run == u_mut.wr_run || (!u_orig.wr_rst_n && u_orig.wr_req));
    `CONTROL_CHECK (u_orig.u_run_sync.meta == u_mut.u_run_sync.meta || u_orig.u_req_sync.meta);
    `CONTROL_CHECK (u_orig.run_sync == u_mut.run_sync || u_orig.req_sync);
    `CONTROL_CHECK ((load_orig & ~load_mut) == '0);
    `CONTROL_CHECK (!head_vld_orig || (u_orig.rd_sel & stray) == '0);
  end
`endif

`ifdef DATA
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_equal
    always_comb begin
      if (!stray[e]) begin
        assert (u_orig.g_entry[e].word == u_mut.g_entry[e].word);
      end
    end
  end
`endif

`ifdef COVER
  // ------------------------------------------------------------------------
  // reachable cases
  // ------------------------------------------------------------------------
  logic run_mut_past = 1'b0;

  always_ff @(posedge gclk) begin
    run_mut_past <= u_mut.wr_run;
  end

  always_comb begin
    cover (head_vld_orig && pop);
    cover (!u_orig.wr_rst_n && !u_orig.wr_req && u_orig.ack_sync);
    cover (u_mut.wr_run && !u_orig.wr_run);
    cover (u_mut.wr_run && !run_mut_past && !u_orig.wr_rst_n);
    cover (u_mut.run_sync && !u_orig.run_sync);
    cover (stray != '0 && head_vld_orig);
    cover (stray != '0 && hw_rdy_orig && hw_vld);
  end
`endif

`ifdef COVER_A
  // case a alone: the FIFO's run flag falls while the mutant's stays up
  logic run_orig_past = 1'b0;

  always_ff @(posedge gclk) begin
    run_orig_past <= u_orig.wr_run;
  end

  always_comb begin
    cover (u_mut.wr_run && !u_orig.wr_run && run_orig_past);
  end
`endif

  // ------------------------------------------------------------------------
  // equal ports
  // ------------------------------------------------------------------------
  always_comb begin
    assert (hw_rdy_orig == hw_rdy_mut);
    assert (head_vld_orig == head_vld_mut);
`ifndef CONTROL
    assert (head_sid_orig == head_sid_mut);
    if (head_vld_orig) begin
      assert (head_data_orig == head_data_mut);
      assert (head_perr_orig == head_perr_mut);
    end
`endif
  end

endmodule
