// ==========================================================================
// wds_top.sv : Lazulite-WDS top level
// ==========================================================================
module wds_top
  import wds_pkg::*;
(
  // core clock and reset
  input  logic         ck_core,
  input  logic         rst_core_n,

  // host write port, PC 0
  input  logic         ck_wr0,
  input  logic         rst_wr0_n,
  input  logic         hw0_vld,
  output logic         hw0_rdy,
  input  logic [1:0]   hw0_sid,
  input  logic [255:0] hw0_data,
  input  logic [7:0]   hw0_par,

  // host write port, PC 1
  input  logic         ck_wr1,
  input  logic         rst_wr1_n,
  input  logic         hw1_vld,
  output logic         hw1_rdy,
  input  logic [1:0]   hw1_sid,
  input  logic [255:0] hw1_data,
  input  logic [7:0]   hw1_par,

  // host write port, PC 2
  input  logic         ck_wr2,
  input  logic         rst_wr2_n,
  input  logic         hw2_vld,
  output logic         hw2_rdy,
  input  logic [1:0]   hw2_sid,
  input  logic [255:0] hw2_data,
  input  logic [7:0]   hw2_par,

  // host write port, PC 3
  input  logic         ck_wr3,
  input  logic         rst_wr3_n,
  input  logic         hw3_vld,
  output logic         hw3_rdy,
  input  logic [1:0]   hw3_sid,
  input  logic [255:0] hw3_data,
  input  logic [7:0]   hw3_par,

  // TSV write groups
  output logic [141:0] tsv0_g0,
  output logic [141:0] tsv0_g1,
  output logic [141:0] tsv1_g0,
  output logic [141:0] tsv1_g1,
  output logic [141:0] tsv2_g0,
  output logic [141:0] tsv2_g1,
  output logic [141:0] tsv3_g0,
  output logic [141:0] tsv3_g1,

  // commands and reservations
  input  logic         cmd0_vld,
  input  logic         cmd0_op,
  input  logic [1:0]   cmd0_sid,
  input  logic [1:0]   rsv0,
  input  logic         cmd1_vld,
  input  logic         cmd1_op,
  input  logic [1:0]   cmd1_sid,
  input  logic [1:0]   rsv1,
  input  logic         cmd2_vld,
  input  logic         cmd2_op,
  input  logic [1:0]   cmd2_sid,
  input  logic [1:0]   rsv2,
  input  logic         cmd3_vld,
  input  logic         cmd3_op,
  input  logic [1:0]   cmd3_sid,
  input  logic [1:0]   rsv3,
  output logic         cmd_rdy,

  // register ring
  input  logic         ck_ring,
  input  logic         rst_ring_n,
  input  logic [7:0]   ring_i,
  output logic [7:0]   ring_o,

  // scan
  input  logic         scan_en,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // configuration image: schedule masks, schedule length, poison enable,
  // then the four repair sets of PC 0 to 3
  localparam int MASK_BITS   = 4 * SCHED_ENTRIES;
  localparam int REPAIR_BITS = 32;
  localparam int IMAGE_BITS  = MASK_BITS + 4 + 1 + 4 * REPAIR_BITS;
  localparam int LAST_AT     = MASK_BITS;
  localparam int POISON_AT   = MASK_BITS + 4;
  localparam int REPAIR_AT   = MASK_BITS + 5;

  // status image: PAR_ERR of PC 0 to 3, then LOADED
  localparam int STATUS_BITS = 33;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic rst_core_sync_n;
  logic rst_ring_sync_n;
  logic rst_pc_n;

  wds_rst_sync u_rst_core (
    .ck       (ck_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(rst_core_sync_n)
  );

  wds_rst_sync u_rst_ring (
    .ck       (ck_ring),
    .rst_in_n (rst_ring_n),
    .rst_out_n(rst_ring_sync_n)
  );

  // Every partition takes this copy through its own reset synchronizer, so
  // all four leave reset on one edge.
  always_ff @(posedge ck_core) begin
    rst_pc_n <= rst_core_sync_n;
  end

  // --------------------------------------------------------------------------
  // Partition nets
  // --------------------------------------------------------------------------
  logic [3:0]                    mw_en;
  logic [1:0]                    mw_sid [4];
  logic [DATA_BITS-1:0]          mw_data [4];
  logic [3:0]                    mw_poison;
  logic [3:0]                    mr_en;
  logic [1:0]                    mr_sid [4];
  logic [DATA_BITS-1:0]          mr_data [4];
  logic [3:0]                    mr_poison;
  logic [3:0]                    pc_rdy;
  logic [3:0]                    pc_vld;
  logic [3:0]                    pc_op;
  logic [3:0][1:0]               pc_sid;
  logic [3:0][1:0]               pc_rsv;
  logic [3:0][7:0]               par_err;

  logic                          slot_phase;
  logic [3:0]                    slot_mask;
  logic                          slot_ok;

  logic [IMAGE_BITS-1:0]         image;
  logic                          cfg_load;
  logic                          loaded;
  logic [3:0][REPAIR_BITS-1:0]   repair;

  assign repair = image[REPAIR_AT +: 4*REPAIR_BITS];

  // --------------------------------------------------------------------------
  // Commands and reservations
  // --------------------------------------------------------------------------
  wds_cmd_in u_cmd (
    .ck     (ck_core),
    .rst_n  (rst_core_sync_n),
    .cmd_vld({cmd3_vld, cmd2_vld, cmd1_vld, cmd0_vld}),
    .cmd_op ({cmd3_op, cmd2_op, cmd1_op, cmd0_op}),
    .cmd_sid({cmd3_sid, cmd2_sid, cmd1_sid, cmd0_sid}),
    .rsv    ({rsv3, rsv2, rsv1, rsv0}),
    .cmd_rdy(cmd_rdy),
    .pc_rdy (pc_rdy),
    .pc_vld (pc_vld),
    .pc_op  (pc_op),
    .pc_sid (pc_sid),
    .pc_rsv (pc_rsv)
  );

  // --------------------------------------------------------------------------
  // Slot timer
  // --------------------------------------------------------------------------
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

  // --------------------------------------------------------------------------
  // SID buffers
  // --------------------------------------------------------------------------
  wds_sid_buf u_buf0 (
    .ck       (ck_core),
    .rst_n    (rst_core_sync_n),
    .mw_en    (mw_en[0]),
    .mw_sid   (mw_sid[0]),
    .mw_data  (mw_data[0]),
    .mw_poison(mw_poison[0]),
    .mr_en    (mr_en[0]),
    .mr_sid   (mr_sid[0]),
    .mr_data  (mr_data[0]),
    .mr_poison(mr_poison[0])
  );

  wds_sid_buf u_buf1 (
    .ck       (ck_core),
    .rst_n    (rst_core_sync_n),
    .mw_en    (mw_en[1]),
    .mw_sid   (mw_sid[1]),
    .mw_data  (mw_data[1]),
    .mw_poison(mw_poison[1]),
    .mr_en    (mr_en[1]),
    .mr_sid   (mr_sid[1]),
    .mr_data  (mr_data[1]),
    .mr_poison(mr_poison[1])
  );

  wds_sid_buf u_buf2 (
    .ck       (ck_core),
    .rst_n    (rst_core_sync_n),
    .mw_en    (mw_en[2]),
    .mw_sid   (mw_sid[2]),
    .mw_data  (mw_data[2]),
    .mw_poison(mw_poison[2]),
    .mr_en    (mr_en[2]),
    .mr_sid   (mr_sid[2]),
    .mr_data  (mr_data[2]),
    .mr_poison(mr_poison[2])
  );

  wds_sid_buf u_buf3 (
    .ck       (ck_core),
    .rst_n    (rst_core_sync_n),
    .mw_en    (mw_en[3]),
    .mw_sid   (mw_sid[3]),
    .mw_data  (mw_data[3]),
    .mw_poison(mw_poison[3]),
    .mr_en    (mr_en[3]),
    .mr_sid   (mr_sid[3]),
    .mr_data  (mr_data[3]),
    .mr_poison(mr_poison[3])
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  logic [7:0]                    ring_in_q;
  logic [5:0][7:0]               ring_node;
  logic [3:0]                    sched_last;
  logic                          poison_en;
  logic [MASK_BITS-1:0]          sched_mask;
  logic                          commit;
  logic [4:0]                    cfg_write;
  logic [3:0][REPAIR_BITS-1:0]   repair_live;
  logic                          stale;
  logic                          busy;
  logic [STATUS_BITS-1:0]        status_ring;

  // west-edge input and output registers
  always_ff @(posedge ck_ring) begin
    if (!rst_ring_sync_n) begin
      ring_in_q <= '0;
      ring_o    <= '0;
    end else begin
      ring_in_q <= ring_i;
      ring_o    <= ring_node[5];
    end
  end

  assign ring_node[0] = ring_in_q;

  wds_ring_blk u_ring_blk (
    .ck        (ck_ring),
    .rst_n     (rst_ring_sync_n),
    .ring_in   (ring_node[0]),
    .ring_out  (ring_node[1]),
    .stale     (stale),
    .busy      (busy),
    .loaded    (status_ring[32]),
    .sched_last(sched_last),
    .poison_en (poison_en),
    .sched_mask(sched_mask),
    .commit    (commit),
    .cfg_write (cfg_write[0])
  );

  wds_ring_pc #(
    .NODE(1)
  ) u_ring_pc0 (
    .ck       (ck_ring),
    .rst_n    (rst_ring_sync_n),
    .ring_in  (ring_node[1]),
    .ring_out (ring_node[2]),
    .par_err  (status_ring[7:0]),
    .repair   (repair_live[0]),
    .cfg_write(cfg_write[1])
  );

  wds_ring_pc #(
    .NODE(2)
  ) u_ring_pc1 (
    .ck       (ck_ring),
    .rst_n    (rst_ring_sync_n),
    .ring_in  (ring_node[2]),
    .ring_out (ring_node[3]),
    .par_err  (status_ring[15:8]),
    .repair   (repair_live[1]),
    .cfg_write(cfg_write[2])
  );

  wds_ring_pc #(
    .NODE(3)
  ) u_ring_pc2 (
    .ck       (ck_ring),
    .rst_n    (rst_ring_sync_n),
    .ring_in  (ring_node[3]),
    .ring_out (ring_node[4]),
    .par_err  (status_ring[23:16]),
    .repair   (repair_live[2]),
    .cfg_write(cfg_write[3])
  );

  wds_ring_pc #(
    .NODE(4)
  ) u_ring_pc3 (
    .ck       (ck_ring),
    .rst_n    (rst_ring_sync_n),
    .ring_in  (ring_node[4]),
    .ring_out (ring_node[5]),
    .par_err  (status_ring[31:24]),
    .repair   (repair_live[3]),
    .cfg_write(cfg_write[4])
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  wds_cfg_xfer #(
    .WIDTH(IMAGE_BITS)
  ) u_cfg (
    .ck_ring   (ck_ring),
    .rst_ring_n(rst_ring_sync_n),
    .image_live({repair_live, poison_en, sched_last, sched_mask}),
    .commit    (commit),
    .cfg_write (|cfg_write),
    .stale     (stale),
    .busy      (busy),
    .ck_core   (ck_core),
    .rst_core_n(rst_core_sync_n),
    .run       (cmd_rdy),
    .image     (image),
    .load      (cfg_load),
    .loaded    (loaded)
  );

  wds_sts_xfer #(
    .WIDTH(STATUS_BITS)
  ) u_sts (
    .ck_core    (ck_core),
    .status     ({loaded, par_err}),
    .ck_ring    (ck_ring),
    .rst_ring_n (rst_ring_sync_n),
    .status_ring(status_ring)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  // The layout flow stitches the top's three chains, so their ports only
  // stand in here. Each partition's five chains pass through to its own pins.
  assign scan_out[22:20] = '0;

  wds_pc u_pc0 (
    .ck_core      (ck_core),
    .rst_core_n   (rst_pc_n),
    .ck_wr        (ck_wr0),
    .rst_wr_n     (rst_wr0_n),
    .hw_vld       (hw0_vld),
    .hw_rdy       (hw0_rdy),
    .hw_sid       (hw0_sid),
    .hw_data      (hw0_data),
    .hw_par       (hw0_par),
    .tsv_g0       (tsv0_g0),
    .tsv_g1       (tsv0_g1),
    .mw_en        (mw_en[0]),
    .mw_sid       (mw_sid[0]),
    .mw_data      (mw_data[0]),
    .mw_poison    (mw_poison[0]),
    .mr_en        (mr_en[0]),
    .mr_sid       (mr_sid[0]),
    .mr_data      (mr_data[0]),
    .mr_poison    (mr_poison[0]),
    .slot_phase   (slot_phase),
    .slot_mask    (slot_mask),
    .slot_ok      (slot_ok),
    .cmd_vld      (pc_vld[0]),
    .cmd_op       (pc_op[0]),
    .cmd_sid      (pc_sid[0]),
    .rsv          (pc_rsv[0]),
    .cmd_rdy      (pc_rdy[0]),
    .cfg_load     (cfg_load),
    .cfg_poison_en(image[POISON_AT]),
    .cfg_g0_f1    (repair[0][7:0]),
    .cfg_g0_f2    (repair[0][15:8]),
    .cfg_g1_f1    (repair[0][23:16]),
    .cfg_g1_f2    (repair[0][31:24]),
    .sts_par_err  (par_err[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:0]),
    .scan_out     (scan_out[4:0])
  );

  wds_pc u_pc1 (
    .ck_core      (ck_core),
    .rst_core_n   (rst_pc_n),
    .ck_wr        (ck_wr1),
    .rst_wr_n     (rst_wr1_n),
    .hw_vld       (hw1_vld),
    .hw_rdy       (hw1_rdy),
    .hw_sid       (hw1_sid),
    .hw_data      (hw1_data),
    .hw_par       (hw1_par),
    .tsv_g0       (tsv1_g0),
    .tsv_g1       (tsv1_g1),
    .mw_en        (mw_en[1]),
    .mw_sid       (mw_sid[1]),
    .mw_data      (mw_data[1]),
    .mw_poison    (mw_poison[1]),
    .mr_en        (mr_en[1]),
    .mr_sid       (mr_sid[1]),
    .mr_data      (mr_data[1]),
    .mr_poison    (mr_poison[1]),
    .slot_phase   (slot_phase),
    .slot_mask    (slot_mask),
    .slot_ok      (slot_ok),
    .cmd_vld      (pc_vld[1]),
    .cmd_op       (pc_op[1]),
    .cmd_sid      (pc_sid[1]),
    .rsv          (pc_rsv[1]),
    .cmd_rdy      (pc_rdy[1]),
    .cfg_load     (cfg_load),
    .cfg_poison_en(image[POISON_AT]),
    .cfg_g0_f1    (repair[1][7:0]),
    .cfg_g0_f2    (repair[1][15:8]),
    .cfg_g1_f1    (repair[1][23:16]),
    .cfg_g1_f2    (repair[1][31:24]),
    .sts_par_err  (par_err[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:5]),
    .scan_out     (scan_out[9:5])
  );

  wds_pc u_pc2 (
    .ck_core      (ck_core),
    .rst_core_n   (rst_pc_n),
    .ck_wr        (ck_wr2),
    .rst_wr_n     (rst_wr2_n),
    .hw_vld       (hw2_vld),
    .hw_rdy       (hw2_rdy),
    .hw_sid       (hw2_sid),
    .hw_data      (hw2_data),
    .hw_par       (hw2_par),
    .tsv_g0       (tsv2_g0),
    .tsv_g1       (tsv2_g1),
    .mw_en        (mw_en[2]),
    .mw_sid       (mw_sid[2]),
    .mw_data      (mw_data[2]),
    .mw_poison    (mw_poison[2]),
    .mr_en        (mr_en[2]),
    .mr_sid       (mr_sid[2]),
    .mr_data      (mr_data[2]),
    .mr_poison    (mr_poison[2]),
    .slot_phase   (slot_phase),
    .slot_mask    (slot_mask),
    .slot_ok      (slot_ok),
    .cmd_vld      (pc_vld[2]),
    .cmd_op       (pc_op[2]),
    .cmd_sid      (pc_sid[2]),
    .rsv          (pc_rsv[2]),
    .cmd_rdy      (pc_rdy[2]),
    .cfg_load     (cfg_load),
    .cfg_poison_en(image[POISON_AT]),
    .cfg_g0_f1    (repair[2][7:0]),
    .cfg_g0_f2    (repair[2][15:8]),
    .cfg_g1_f1    (repair[2][23:16]),
    .cfg_g1_f2    (repair[2][31:24]),
    .sts_par_err  (par_err[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:10]),
    .scan_out     (scan_out[14:10])
  );

  wds_pc u_pc3 (
    .ck_core      (ck_core),
    .rst_core_n   (rst_pc_n),
    .ck_wr        (ck_wr3),
    .rst_wr_n     (rst_wr3_n),
    .hw_vld       (hw3_vld),
    .hw_rdy       (hw3_rdy),
    .hw_sid       (hw3_sid),
    .hw_data      (hw3_data),
    .hw_par       (hw3_par),
    .tsv_g0       (tsv3_g0),
    .tsv_g1       (tsv3_g1),
    .mw_en        (mw_en[3]),
    .mw_sid       (mw_sid[3]),
    .mw_data      (mw_data[3]),
    .mw_poison    (mw_poison[3]),
    .mr_en        (mr_en[3]),
    .mr_sid       (mr_sid[3]),
    .mr_data      (mr_data[3]),
    .mr_poison    (mr_poison[3]),
    .slot_phase   (slot_phase),
    .slot_mask    (slot_mask),
    .slot_ok      (slot_ok),
    .cmd_vld      (pc_vld[3]),
    .cmd_op       (pc_op[3]),
    .cmd_sid      (pc_sid[3]),
    .rsv          (pc_rsv[3]),
    .cmd_rdy      (pc_rdy[3]),
    .cfg_load     (cfg_load),
    .cfg_poison_en(image[POISON_AT]),
    .cfg_g0_f1    (repair[3][7:0]),
    .cfg_g0_f2    (repair[3][15:8]),
    .cfg_g1_f1    (repair[3][23:16]),
    .cfg_g1_f2    (repair[3][31:24]),
    .sts_par_err  (par_err[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:15]),
    .scan_out     (scan_out[19:15])
  );

endmodule
