// ==========================================================================
// wds_xcheck_tb.sv : control outputs known after power-up reset
// ==========================================================================
`timescale 1ps/1ps

module wds_xcheck_tb;

  localparam int PCS    = 4;
  localparam int GROUPS = 2;
  localparam int TSVS   = 142;

  // periods in ps
  localparam int CORE_PERIOD = 889;
  localparam int RING_PERIOD = 5000;
  localparam int WR_PERIOD [PCS] = '{885, 889, 893, 897};
  localparam int WR_OFFSET [PCS] = '{0, 211, 433, 657};

  // Every reset is held for 12 ck_ring cycles, which is far more than 8
  // cycles of each of the faster clocks.
  localparam int RESET_TIME  = 12 * RING_PERIOD;
  localparam int IDLE_CYCLES = 600;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic               ck_core    = 1'b0;
  logic               rst_core_n = 1'b0;
  logic [PCS-1:0]     ck_wr      = '0;
  logic [PCS-1:0]     rst_wr_n   = '0;
  wire  [PCS-1:0]     hw_rdy;
  wire  [TSVS-1:0]    tsv [PCS][GROUPS];
  wire                cmd_rdy;
  logic               ck_ring    = 1'b0;
  logic               rst_ring_n = 1'b0;
  wire  [7:0]         ring_o;
  wire  [22:0]        scan_out;

  wds_top dut (
    .ck_core   (ck_core),
    .rst_core_n(rst_core_n),
    .ck_wr0    (ck_wr[0]),
    .rst_wr0_n (rst_wr_n[0]),
    .hw0_vld   (1'b0),
    .hw0_rdy   (hw_rdy[0]),
    .hw0_sid   (2'b00),
    .hw0_data  ('0),
    .hw0_par   ('0),
    .ck_wr1    (ck_wr[1]),
    .rst_wr1_n (rst_wr_n[1]),
    .hw1_vld   (1'b0),
    .hw1_rdy   (hw_rdy[1]),
    .hw1_sid   (2'b00),
    .hw1_data  ('0),
    .hw1_par   ('0),
    .ck_wr2    (ck_wr[2]),
    .rst_wr2_n (rst_wr_n[2]),
    .hw2_vld   (1'b0),
    .hw2_rdy   (hw_rdy[2]),
    .hw2_sid   (2'b00),
    .hw2_data  ('0),
    .hw2_par   ('0),
    .ck_wr3    (ck_wr[3]),
    .rst_wr3_n (rst_wr_n[3]),
    .hw3_vld   (1'b0),
    .hw3_rdy   (hw_rdy[3]),
    .hw3_sid   (2'b00),
    .hw3_data  ('0),
    .hw3_par   ('0),
    .tsv0_g0   (tsv[0][0]),
    .tsv0_g1   (tsv[0][1]),
    .tsv1_g0   (tsv[1][0]),
    .tsv1_g1   (tsv[1][1]),
    .tsv2_g0   (tsv[2][0]),
    .tsv2_g1   (tsv[2][1]),
    .tsv3_g0   (tsv[3][0]),
    .tsv3_g1   (tsv[3][1]),
    .cmd0_vld  (1'b0),
    .cmd0_op   (1'b0),
    .cmd0_sid  (2'b00),
    .rsv0      (2'b00),
    .cmd1_vld  (1'b0),
    .cmd1_op   (1'b0),
    .cmd1_sid  (2'b00),
    .rsv1      (2'b00),
    .cmd2_vld  (1'b0),
    .cmd2_op   (1'b0),
    .cmd2_sid  (2'b00),
    .rsv2      (2'b00),
    .cmd3_vld  (1'b0),
    .cmd3_op   (1'b0),
    .cmd3_sid  (2'b00),
    .rsv3      (2'b00),
    .cmd_rdy   (cmd_rdy),
    .ck_ring   (ck_ring),
    .rst_ring_n(rst_ring_n),
    .ring_i    (8'h00),
    .ring_o    (ring_o),
    .scan_en   (1'b0),
    .scan_in   (23'd0),
    .scan_out  (scan_out)
  );

  // partition boundary
  wire [PCS-1:0] mw_en    = {dut.u_pc3.mw_en, dut.u_pc2.mw_en, dut.u_pc1.mw_en, dut.u_pc0.mw_en};
  wire [PCS-1:0] mr_en    = {dut.u_pc3.mr_en, dut.u_pc2.mr_en, dut.u_pc1.mr_en, dut.u_pc0.mr_en};
  wire [PCS-1:0] cfg_load = {dut.u_pc3.cfg_load, dut.u_pc2.cfg_load, dut.u_pc1.cfg_load,
                             dut.u_pc0.cfg_load};

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  always #(CORE_PERIOD / 2) ck_core = ~ck_core;
  always #(RING_PERIOD / 2) ck_ring = ~ck_ring;

  for (genvar p = 0; p < PCS; p++) begin : g_wr_clock
    initial begin
      #(WR_OFFSET[p]);
      forever begin
        #(WR_PERIOD[p] / 2) ck_wr[p] = ~ck_wr[p];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Observations
  // ------------------------------------------------------------------------
  // Each check records the first time its signal was seen unknown, or not
  // zero where it must be zero. Checking starts once every reset is released
  // and samples in the middle of the signal's clock cycle.
  localparam int CHECKS = 4 + 1 + PCS * GROUPS + 1 + 3 * PCS;

  string    check_name  [CHECKS];
  longint   first_bad   [CHECKS];
  string    bad_detail  [CHECKS];
  int       samples     [CHECKS];
  logic     watching = 1'b0;

  function automatic void observe(int index, logic [TSVS-1:0] value, bit must_be_zero);
    samples[index]++;
    if (first_bad[index] >= 0) begin
      return;
    end
    if ($isunknown(value) || (must_be_zero && value != '0)) begin
      first_bad[index] = $time;
      bad_detail[index] = "";
      for (int bit_index = 0; bit_index < TSVS; bit_index++) begin
        if ($isunknown(value[bit_index]) || (must_be_zero && value[bit_index])) begin
          bad_detail[index] = {bad_detail[index], $sformatf(" %0d=%b", bit_index, value[bit_index])};
        end
      end
    end
  endfunction

  initial begin
    int index;
    index = 0;
    for (int p = 0; p < PCS; p++) begin
      check_name[index++] = $sformatf("hw%0d_rdy", p);
    end
    check_name[index++] = "cmd_rdy";
    for (int p = 0; p < PCS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        check_name[index++] = $sformatf("tsv%0d_g%0d", p, g);
      end
    end
    check_name[index++] = "ring_o";
    for (int p = 0; p < PCS; p++) begin
      check_name[index++] = $sformatf("u_pc%0d.mw_en", p);
      check_name[index++] = $sformatf("u_pc%0d.mr_en", p);
      check_name[index++] = $sformatf("u_pc%0d.cfg_load", p);
    end
    for (int i = 0; i < CHECKS; i++) begin
      first_bad[i] = -1;
      samples[i]   = 0;
    end
  end

  // host ready, one check per host clock
  for (genvar p = 0; p < PCS; p++) begin : g_wr_watch
    always @(negedge ck_wr[p]) begin
      if (watching) begin
        observe(p, TSVS'(hw_rdy[p]), 1'b0);
      end
    end
  end

  always @(negedge ck_core) begin
    if (watching) begin
      observe(4, TSVS'(cmd_rdy), 1'b0);
      for (int p = 0; p < PCS; p++) begin
        for (int g = 0; g < GROUPS; g++) begin
          observe(5 + GROUPS * p + g, tsv[p][g], 1'b1);
        end
        observe(14 + 3 * p, TSVS'(mw_en[p]), 1'b0);
        observe(15 + 3 * p, TSVS'(mr_en[p]), 1'b0);
        observe(16 + 3 * p, TSVS'(cfg_load[p]), 1'b0);
      end
    end
  end

  // cfg_load pulses, to show that the image reached the partitions
  int loads = 0;

  always @(posedge ck_core) begin
    if (watching && cfg_load[0] === 1'b1) begin
      loads++;
    end
  end

  always @(negedge ck_ring) begin
    if (watching) begin
      observe(13, TSVS'(ring_o), 1'b0);
    end
  end

  // ------------------------------------------------------------------------
  // Power-up sequence
  // ------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  initial begin
    // A simulator that starts registers at 0 would pass every check below
    // without testing anything, so an unknown start is checked first.
    #1;
    if ($isunknown(dut.u_pc0.mw_en) && $isunknown(dut.u_pc0.mr_en)) begin
      $display("pass  start: partition registers unknown at power-up");
      passed++;
    end else begin
      $display("FAIL  start: partition registers known at power-up (mw_en=%b mr_en=%b)",
               dut.u_pc0.mw_en, dut.u_pc0.mr_en);
      failed++;
    end

    // releases at unrelated points of each clock cycle
    #(RESET_TIME);
    for (int p = 0; p < PCS; p++) begin
      #137 rst_wr_n[p] = 1'b1;
    end
    #251 rst_core_n = 1'b1;
    #1733 rst_ring_n = 1'b1;
    watching = 1'b1;
    $display("resets released at %0d ps, checking %0d ck_core cycles", $time, IDLE_CYCLES);

    repeat (IDLE_CYCLES) @(posedge ck_core);
    watching = 1'b0;
    $display("at the end: cmd_rdy %b, hw_rdy %b, %0d image loads", cmd_rdy, hw_rdy, loads);

    for (int i = 0; i < CHECKS; i++) begin
      if (samples[i] == 0) begin
        $display("FAIL  %s: never sampled", check_name[i]);
        failed++;
      end else if (first_bad[i] >= 0) begin
        $display("FAIL  %s: at %0d ps,%s", check_name[i], first_bad[i], bad_detail[i]);
        failed++;
      end else begin
        $display("pass  %s: %0d samples", check_name[i], samples[i]);
        passed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "unknown or wrong control outputs after reset");
    end
    $finish;
  end

endmodule
