// ==========================================================================
// wds_pc.sv : pseudo-channel partition
// ==========================================================================
module wds_pc
  import wds_pkg::*;
(
  input  logic                 ck_core,
  input  logic                 rst_core_n,
  input  logic                 ck_wr,
  input  logic                 rst_wr_n,

  // host write port
  input  logic                 hw_vld,
  output logic                 hw_rdy,
  input  logic [1:0]           hw_sid,
  input  logic [DATA_BITS-1:0] hw_data,
  input  logic [PAR_BITS-1:0]  hw_par,

  // TSV write groups
  output logic [TSVS-1:0]      tsv_g0,
  output logic [TSVS-1:0]      tsv_g1,

  // SID buffer write
  output logic                 mw_en,
  output logic [1:0]           mw_sid,
  output logic [DATA_BITS-1:0] mw_data,
  output logic                 mw_poison,

  // SID buffer read
  output logic                 mr_en,
  output logic [1:0]           mr_sid,
  input  logic [DATA_BITS-1:0] mr_data,
  input  logic                 mr_poison,

  // die schedule
  input  logic                 slot_phase,
  input  logic [3:0]           slot_mask,
  input  logic                 slot_ok,

  // commands and reservations
  input  logic                 cmd_vld,
  input  logic                 cmd_op,
  input  logic [1:0]           cmd_sid,
  input  logic [1:0]           rsv,
  output logic                 cmd_rdy,

  // configuration image
  input  logic                 cfg_load,
  input  logic                 cfg_poison_en,
  input  logic [7:0]           cfg_g0_f1,
  input  logic [7:0]           cfg_g0_f2,
  input  logic [7:0]           cfg_g1_f1,
  input  logic [7:0]           cfg_g1_f2,

  // status
  output logic [7:0]           sts_par_err,

  // scan
  input  logic                 scan_en,
  input  logic [4:0]           scan_in,
  output logic [4:0]           scan_out
);

  // ------------------------------------------------------------------------
  // core reset
  // ------------------------------------------------------------------------
  logic rst_n;

  wds_rst_sync u_rst_sync (
    .ck       (ck_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(rst_n)
  );

  // ------------------------------------------------------------------------
  // configuration port registers
  // ------------------------------------------------------------------------
  logic       cfg_load_q;
  logic       cfg_poison_en_q;
  logic [7:0] cfg_g0_f1_q;
  logic [7:0] cfg_g0_f2_q;
  logic [7:0] cfg_g1_f1_q;
  logic [7:0] cfg_g1_f2_q;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      cfg_load_q      <= 1'b0;
      cfg_poison_en_q <= 1'b1;
      cfg_g0_f1_q     <= '1;
      cfg_g0_f2_q     <= '1;
      cfg_g1_f1_q     <= '1;
      cfg_g1_f2_q     <= '1;
    end else begin
      cfg_load_q      <= cfg_load;
      cfg_poison_en_q <= cfg_poison_en;
      cfg_g0_f1_q     <= cfg_g0_f1;
      cfg_g0_f2_q     <= cfg_g0_f2;
      cfg_g1_f1_q     <= cfg_g1_f1;
      cfg_g1_f2_q     <= cfg_g1_f2;
    end
  end

  // ------------------------------------------------------------------------
  // host FIFO
  // ------------------------------------------------------------------------
  logic                 pop;
  logic                 head_vld;
  logic [1:0]           head_sid;
  logic [DATA_BITS-1:0] head_data;
  logic                 head_perr;

  wds_host_fifo u_host_fifo (
    .ck_wr    (ck_wr),
    .rst_wr_n (rst_wr_n),
    .hw_vld   (hw_vld),
    .hw_rdy   (hw_rdy),
    .hw_sid   (hw_sid),
    .hw_data  (hw_data),
    .hw_par   (hw_par),
    .scan_en  (scan_en),
    .ck_core  (ck_core),
    .pop      (pop),
    .head_vld (head_vld),
    .head_sid (head_sid),
    .head_data(head_data),
    .head_perr(head_perr)
  );

  // ------------------------------------------------------------------------
  // ingress
  // ------------------------------------------------------------------------
  wds_ingress u_ingress (
    .ck_core      (ck_core),
    .rst_n        (rst_n),
    .pop          (pop),
    .head_sid     (head_sid),
    .head_data    (head_data),
    .head_perr    (head_perr),
    .cfg_load     (cfg_load_q),
    .cfg_poison_en(cfg_poison_en_q),
    .mw_en        (mw_en),
    .mw_sid       (mw_sid),
    .mw_data      (mw_data),
    .mw_poison    (mw_poison),
    .sts_par_err  (sts_par_err)
  );

  // ------------------------------------------------------------------------
  // scheduler
  // ------------------------------------------------------------------------
  wds_sched u_sched (
    .ck_core   (ck_core),
    .rst_n     (rst_n),
    .slot_phase(slot_phase),
    .slot_mask (slot_mask),
    .slot_ok   (slot_ok),
    .cmd_vld   (cmd_vld),
    .cmd_op    (cmd_op),
    .cmd_sid   (cmd_sid),
    .rsv       (rsv),
    .cmd_rdy   (cmd_rdy),
    .cfg_load  (cfg_load_q),
    .head_vld  (head_vld),
    .head_sid  (head_sid),
    .pop       (pop),
    .mr_en     (mr_en),
    .mr_sid    (mr_sid)
  );

  // ------------------------------------------------------------------------
  // egress
  // ------------------------------------------------------------------------
  wds_egress u_egress (
    .ck_core  (ck_core),
    .rst_n    (rst_n),
    .mr_en    (mr_en),
    .mr_sid   (mr_sid),
    .mr_data  (mr_data),
    .mr_poison(mr_poison),
    .cfg_load (cfg_load_q),
    .cfg_g0_f1(cfg_g0_f1_q),
    .cfg_g0_f2(cfg_g0_f2_q),
    .cfg_g1_f1(cfg_g1_f1_q),
    .cfg_g1_f2(cfg_g1_f2_q),
    .tsv_g0   (tsv_g0),
    .tsv_g1   (tsv_g1)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
