// ==========================================================================
// sched_loaded.sv : partition loaded flag against the top's slot_ok
// ==========================================================================
module sched_loaded
  import wds_pkg::*;
#(
  parameter  int RESET_EDGES = 8,
  localparam int MASK_BITS   = 4 * SCHED_ENTRIES,
  localparam int REPAIR_BITS = 32,
  localparam int IMAGE_BITS  = MASK_BITS + 4 + 1 + 4 * REPAIR_BITS,
  localparam int LAST_AT     = MASK_BITS
) (
  // Registers on gclk hold the value of the last step. The prover's script
  // turns them into state of its own global clock, so gclk is left unread.
  input  logic                       gclk,
  input  logic                       ck_core,
  input  logic                       rst_core_n,
  input  logic                       ck_ring,
  input  logic                       rst_ring_n,

  // ring side of the configuration crossing
  input  logic [IMAGE_BITS-1:0]      image_live,
  input  logic                       commit,
  input  logic                       cfg_write,

  // command ports
  input  logic [3:0]                 cmd_vld,
  input  logic [3:0]                 cmd_op,
  input  logic [3:0][1:0]            cmd_sid,
  input  logic [3:0][1:0]            rsv,

  // partition ports left free
  input  logic [3:0]                 ck_wr,
  input  logic [3:0]                 rst_wr_n,
  input  logic [3:0]                 hw_vld,
  input  logic [3:0][1:0]            hw_sid,
  input  logic [3:0][DATA_BITS-1:0]  hw_data,
  input  logic [3:0][PAR_BITS-1:0]   hw_par,
  input  logic [3:0][DATA_BITS-1:0]  mr_data,
  input  logic [3:0]                 mr_poison,
  input  logic [3:0][REPAIR_BITS:0]  repair,
  input  logic                       scan_en,
  input  logic [3:0][4:0]            scan_in
);

  // ------------------------------------------------------------------------
  // core reset path
  // ------------------------------------------------------------------------
  logic rst_core_sync_n;
  logic rst_pc_n;

  wds_rst_sync u_rst_core (
    .ck       (ck_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  // copy of the top's register in front of the partition synchronizers
  always_ff @(posedge ck_core) begin
    rst_pc_n <= rst_core_sync_n;
  end

  // ------------------------------------------------------------------------
  // top units
  // ------------------------------------------------------------------------
  logic [3:0]            pc_rdy;
  logic [3:0]            pc_vld;
  logic [3:0]            pc_op;
  logic [3:0][1:0]       pc_sid;
  logic [3:0][1:0]       pc_rsv;
  logic                  cmd_rdy;
  logic                  slot_phase;
  logic [3:0]            slot_mask;
  logic                  slot_ok;
  logic [IMAGE_BITS-1:0] image;
  logic                  cfg_load;
  logic                  loaded;
  logic                  stale;
  logic                  busy;

  wds_cmd_in u_cmd (
    .ck     (ck_core),
    .rst_n  (rst_core_sync_n),
    .cmd_vld(cmd_vld),
    .cmd_op (cmd_op),
    .cmd_sid(cmd_sid),
    .rsv    (rsv),
    .cmd_rdy(cmd_rdy),
    .pc_rdy (pc_rdy),
    .pc_vld (pc_vld),
    .pc_op  (pc_op),
    .pc_sid (pc_sid),
    .pc_rsv (pc_rsv)
  );

  wds_slot_timer u_slot (
    .ck        (ck_core),
    .rst_n     (rst_core_sync_n),
    .loaded    (loaded),
    .image_mask(image[0 +: MASK_BITS]),
    .image_last(image[LAST_AT +: 4]),
    .slot_phase(slot_phase),
    .slot_mask (slot_mask),
    .slot_ok   (slot_ok)
  );

  // The prover's script cuts req and snapshot, so the ring side below is
  // left without loads and the core side sees any value at any step.
  wds_cfg_xfer #(
    .WIDTH(IMAGE_BITS)
  ) u_cfg (
    .ck_ring   (ck_ring),
    .rst_ring_n(rst_ring_n),
    .image_live(image_live),
    .commit    (commit),
    .cfg_write (cfg_write),
    .stale     (stale),
    .busy      (busy),
    .ck_core   (ck_core),
    .rst_core_n(rst_core_sync_n),
    .run       (cmd_rdy),
    .image     (image),
    .load      (cfg_load),
    .loaded    (loaded)
  );

  // ------------------------------------------------------------------------
  // partitions
  // ------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_pc
    logic                 hw_rdy;
    logic [TSVS-1:0]      tsv_g0;
    logic [TSVS-1:0]      tsv_g1;
    logic                 mw_en;
    logic [1:0]           mw_sid;
    logic [DATA_BITS-1:0] mw_data;
    logic                 mw_poison;
    logic                 mr_en;
    logic [1:0]           mr_sid;
    logic [7:0]           sts_par_err;
    logic [4:0]           scan_out;

    wds_pc u_pc (
      .ck_core      (ck_core),
      .rst_core_n   (rst_pc_n),
      .ck_wr        (ck_wr[p]),
      .rst_wr_n     (rst_wr_n[p]),
      .hw_vld       (hw_vld[p]),
      .hw_rdy       (hw_rdy),
      .hw_sid       (hw_sid[p]),
      .hw_data      (hw_data[p]),
      .hw_par       (hw_par[p]),
      .tsv_g0       (tsv_g0),
      .tsv_g1       (tsv_g1),
      .mw_en        (mw_en),
      .mw_sid       (mw_sid),
      .mw_data      (mw_data),
      .mw_poison    (mw_poison),
      .mr_en        (mr_en),
      .mr_sid       (mr_sid),
      .mr_data      (mr_data[p]),
      .mr_poison    (mr_poison[p]),
      .slot_phase   (slot_phase),
      .slot_mask    (slot_mask),
      .slot_ok      (slot_ok),
      .cmd_vld      (pc_vld[p]),
      .cmd_op       (pc_op[p]),
      .cmd_sid      (pc_sid[p]),
      .rsv          (pc_rsv[p]),
      .cmd_rdy      (pc_rdy[p]),
      .cfg_load     (cfg_load),
      .cfg_poison_en(repair[p][REPAIR_BITS]),
      .cfg_g0_f1    (repair[p][7:0]),
      .cfg_g0_f2    (repair[p][15:8]),
      .cfg_g1_f1    (repair[p][23:16]),
      .cfg_g1_f2    (repair[p][31:24]),
      .sts_par_err  (sts_par_err),
      .scan_en      (scan_en),
      .scan_in      (scan_in[p]),
      .scan_out     (scan_out)
    );
  end

  // ------------------------------------------------------------------------
  // power-up reset
  // ------------------------------------------------------------------------
  // Every flop starts at any value. The core reset is held over the first
  // RESET_EDGES edges of ck_core and is free after them.
  logic       ck_core_past;
  logic       core_edge;
  logic [3:0] core_edges = '0;

  assign core_edge = ~ck_core_past & ck_core;

  always_ff @(posedge gclk) begin
    ck_core_past <= ck_core;
    if (core_edge && core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  always_comb begin
    if (core_edges < RESET_EDGES) begin
      assume (!rst_core_n);
    end
  end

  // ------------------------------------------------------------------------
  // loaded flag under the slot grant
  // ------------------------------------------------------------------------
  // slot_free of each scheduler is loaded & ok_q & ..., so with ok_q
  // implying loaded it does not change when loaded is stuck at 1.
  logic [3:0] ok_q;
  logic [3:0] sched_loaded;

  assign ok_q         = {g_pc[3].u_pc.u_sched.ok_q,   g_pc[2].u_pc.u_sched.ok_q,
                         g_pc[1].u_pc.u_sched.ok_q,   g_pc[0].u_pc.u_sched.ok_q};
  assign sched_loaded = {g_pc[3].u_pc.u_sched.loaded, g_pc[2].u_pc.u_sched.loaded,
                         g_pc[1].u_pc.u_sched.loaded, g_pc[0].u_pc.u_sched.loaded};

`ifndef COVER
  always_comb begin
    if (core_edges >= RESET_EDGES) begin
      assert ((ok_q & ~sched_loaded) == '0);
    end
  end
`else
  // ------------------------------------------------------------------------
  // reachable cases
  // ------------------------------------------------------------------------
  // Slots open in every partition after the power-up reset, and again
  // after a partition reset that came once an image had been loaded.
  logic image_seen = 1'b0;
  logic again      = 1'b0;

  always_ff @(posedge gclk) begin
    if (core_edges >= RESET_EDGES && loaded) begin
      image_seen <= 1'b1;
    end
    if (image_seen && !g_pc[0].u_pc.u_sched.run) begin
      again <= 1'b1;
    end
  end

  always_comb begin
    if (core_edges >= RESET_EDGES) begin
      cover (ok_q == 4'hf);
      cover (again && ok_q == 4'hf);
    end
  end
`endif

endmodule
