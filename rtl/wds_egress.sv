// ==========================================================================
// wds_egress.sv : read capture, beat coding and TSV launch
// ==========================================================================
module wds_egress
  import wds_pkg::*;
(
  input  logic                 ck_core,
  input  logic                 rst_n,

  // grant register
  input  logic                 mr_en,
  input  logic [1:0]           mr_sid,

  // burst from the SID buffer
  input  logic [DATA_BITS-1:0] mr_data,
  input  logic                 mr_poison,

  // repair positions, registered at the port
  input  logic                 cfg_load,
  input  logic [7:0]           cfg_g0_f1,
  input  logic [7:0]           cfg_g0_f2,
  input  logic [7:0]           cfg_g1_f1,
  input  logic [7:0]           cfg_g1_f2,

  // TSV write groups
  output logic [TSVS-1:0]      tsv_g0,
  output logic [TSVS-1:0]      tsv_g1
);

  localparam int WORD_BITS = BEAT_BITS + CHECK_BITS;

  typedef struct packed {
    logic       vld;
    logic [1:0] sid;
  } meta_t;

  // ------------------------------------------------------------------------
  // read (G+1) and capture (G+2)
  // ------------------------------------------------------------------------
  meta_t                read_meta;
  meta_t                capture_meta;
  logic [DATA_BITS-1:0] capture_data;
  logic                 capture_poison;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      read_meta    <= '0;
      capture_meta <= '0;
    end else begin
      read_meta    <= '{vld: mr_en, sid: mr_sid};
      capture_meta <= read_meta;
    end
  end

  always_ff @(posedge ck_core) begin
    capture_data   <= mr_data;
    capture_poison <= mr_poison;
  end

  // ------------------------------------------------------------------------
  // code words (G+3)
  // ------------------------------------------------------------------------
  logic [CHECK_BITS-1:0] check0;
  logic [CHECK_BITS-1:0] check1;

  wds_secded_enc u_enc0 (
    .data  (capture_data[BEAT_BITS-1:0]),
    .poison(capture_poison),
    .check (check0)
  );

  wds_secded_enc u_enc1 (
    .data  (capture_data[DATA_BITS-1:BEAT_BITS]),
    .poison(capture_poison),
    .check (check1)
  );

  meta_t                code_meta;
  logic [WORD_BITS-1:0] code0;
  logic [WORD_BITS-1:0] code1;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      code_meta <= '0;
    end else begin
      code_meta <= capture_meta;
    end
  end

  always_ff @(posedge ck_core) begin
    code0 <= {check0, capture_data[BEAT_BITS-1:0]};
    code1 <= {check1, capture_data[DATA_BITS-1:BEAT_BITS]};
  end

  // ------------------------------------------------------------------------
  // beat 1 hold (G+4)
  // ------------------------------------------------------------------------
  meta_t                hold_meta;
  logic [WORD_BITS-1:0] hold1;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      hold_meta <= '0;
    end else begin
      hold_meta <= code_meta;
    end
  end

  always_ff @(posedge ck_core) begin
    hold1 <= code1;
  end

  // ------------------------------------------------------------------------
  // pending repair maps
  // ------------------------------------------------------------------------
  logic [1:0][7:0] pending_f1;
  logic [1:0][7:0] pending_f2;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      pending_f1 <= '1;
      pending_f2 <= '1;
    end else if (cfg_load) begin
      pending_f1 <= {cfg_g1_f1, cfg_g0_f1};
      pending_f2 <= {cfg_g1_f2, cfg_g0_f2};
    end
  end

  // ------------------------------------------------------------------------
  // TSV launch: beat 0 (G+4), beat 1 (G+5)
  // ------------------------------------------------------------------------
  logic [1:0]                  launch0;
  logic [1:0]                  launch;
  logic [1:0][LANES-1:0]       lanes;
  logic [1:0][TSVS-1:0]        repaired;
  logic [1:0][TSVS-1:0]        tsv;

  for (genvar group = 0; group < 2; group++) begin : g_group
    assign launch0[group] = code_meta.vld & (code_meta.sid[1] == 1'(group));
    assign launch[group]  = launch0[group] | (hold_meta.vld & (hold_meta.sid[1] == 1'(group)));

    always_comb begin
      lanes[group][WORD_BITS-1:0] = launch0[group] ? code0 : hold1;
      lanes[group][LANE_VLD]      = 1'b1;
      lanes[group][LANE_SID]      = launch0[group] ? code_meta.sid[0] : hold_meta.sid[0];
      lanes[group][LANE_FIRST]    = launch0[group];
    end

    // The map in force changes only on an edge that launches nothing on the
    // group, so both beats of a burst leave under the same map.
    wds_repair_shift u_repair (
      .ck_core(ck_core),
      .rst_n  (rst_n),
      .load   (~launch[group]),
      .fail1  (pending_f1[group]),
      .fail2  (pending_f2[group]),
      .lanes  (lanes[group]),
      .tsvs   (repaired[group])
    );

    always_ff @(posedge ck_core) begin
      if (!rst_n) begin
        tsv[group] <= '0;
      end else begin
        tsv[group] <= launch[group] ? repaired[group] : '0;
      end
    end
  end

  assign tsv_g0 = tsv[0];
  assign tsv_g1 = tsv[1];

endmodule
