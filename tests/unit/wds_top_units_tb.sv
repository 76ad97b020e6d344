// ==========================================================================
// wds_top_units_tb.sv : testbench of the top level's own units
// ==========================================================================
module wds_top_units_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import wds_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam int CORE_HALF = 444;
  localparam int RING_HALF = 2500;
  localparam int WR_HALF   = 449;

  // cycles from cfg_load at a partition to the first beat that may use its table
  localparam int ADOPT_LEAD = LATENCY + 3;
  localparam int SLOT_LEAD  = LATENCY + 1;

  logic ck_core = 1'b0;
  logic ck_ring = 1'b0;
  logic ck_wr   = 1'b0;

  always #CORE_HALF ck_core = ~ck_core;
  always #RING_HALF ck_ring = ~ck_ring;
  always #WR_HALF   ck_wr   = ~ck_wr;

  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_wr_n   = 1'b0;

  // --------------------------------------------------------------------------
  // Top level
  // --------------------------------------------------------------------------
  logic [7:0]   ring_i = '0;
  logic [7:0]   ring_o;
  logic [3:0]   cmd_vld = '0;
  logic [3:0]   cmd_op  = '0;
  logic [3:0][1:0] cmd_sid = '0;
  logic [3:0][1:0] rsv     = '0;
  logic         cmd_rdy;
  logic [3:0]   hw_rdy;
  logic [141:0] tsv [8];
  logic [22:0]  scan_out;

  wds_top dut (
    .ck_core   (ck_core),
    .rst_core_n(rst_core_n),
    .ck_wr0    (ck_wr),
    .rst_wr0_n (rst_wr_n),
    .hw0_vld   (1'b0),
    .hw0_rdy   (hw_rdy[0]),
    .hw0_sid   (2'd0),
    .hw0_data  (256'd0),
    .hw0_par   (8'd0),
    .ck_wr1    (ck_wr),
    .rst_wr1_n (rst_wr_n),
    .hw1_vld   (1'b0),
    .hw1_rdy   (hw_rdy[1]),
    .hw1_sid   (2'd0),
    .hw1_data  (256'd0),
    .hw1_par   (8'd0),
    .ck_wr2    (ck_wr),
    .rst_wr2_n (rst_wr_n),
    .hw2_vld   (1'b0),
    .hw2_rdy   (hw_rdy[2]),
    .hw2_sid   (2'd0),
    .hw2_data  (256'd0),
    .hw2_par   (8'd0),
    .ck_wr3    (ck_wr),
    .rst_wr3_n (rst_wr_n),
    .hw3_vld   (1'b0),
    .hw3_rdy   (hw_rdy[3]),
    .hw3_sid   (2'd0),
    .hw3_data  (256'd0),
    .hw3_par   (8'd0),
    .tsv0_g0   (tsv[0]),
    .tsv0_g1   (tsv[1]),
    .tsv1_g0   (tsv[2]),
    .tsv1_g1   (tsv[3]),
    .tsv2_g0   (tsv[4]),
    .tsv2_g1   (tsv[5]),
    .tsv3_g0   (tsv[6]),
    .tsv3_g1   (tsv[7]),
    .cmd0_vld  (cmd_vld[0]),
    .cmd0_op   (cmd_op[0]),
    .cmd0_sid  (cmd_sid[0]),
    .rsv0      (rsv[0]),
    .cmd1_vld  (cmd_vld[1]),
    .cmd1_op   (cmd_op[1]),
    .cmd1_sid  (cmd_sid[1]),
    .rsv1      (rsv[1]),
    .cmd2_vld  (cmd_vld[2]),
    .cmd2_op   (cmd_op[2]),
    .cmd2_sid  (cmd_sid[2]),
    .rsv2      (rsv[2]),
    .cmd3_vld  (cmd_vld[3]),
    .cmd3_op   (cmd_op[3]),
    .cmd3_sid  (cmd_sid[3]),
    .rsv3      (rsv[3]),
    .cmd_rdy   (cmd_rdy),
    .ck_ring   (ck_ring),
    .rst_ring_n(rst_ring_n),
    .ring_i    (ring_i),
    .ring_o    (ring_o),
    .scan_en   (1'b0),
    .scan_in   (23'd0),
    .scan_out  (scan_out)
  );

  // partition ports, seen from outside the partitions
  logic [3:0]      pc_slot_phase;
  logic [3:0]      pc_slot_ok;
  logic [3:0][3:0] pc_slot_mask;
  logic [3:0]      pc_cfg_load;
  logic [3:0]      pc_poison_en;
  logic [3:0][31:0] pc_repair;
  logic [3:0]      pc_cmd_rdy;
  logic [3:0][5:0] pc_cmd;
  logic [3:0][7:0] pc_par_err;

  assign pc_slot_phase = {dut.u_pc3.slot_phase, dut.u_pc2.slot_phase, dut.u_pc1.slot_phase, dut.u_pc0.slot_phase};
  assign pc_slot_ok    = {dut.u_pc3.slot_ok, dut.u_pc2.slot_ok, dut.u_pc1.slot_ok, dut.u_pc0.slot_ok};
  assign pc_slot_mask  = {dut.u_pc3.slot_mask, dut.u_pc2.slot_mask, dut.u_pc1.slot_mask, dut.u_pc0.slot_mask};
  assign pc_cfg_load   = {dut.u_pc3.cfg_load, dut.u_pc2.cfg_load, dut.u_pc1.cfg_load, dut.u_pc0.cfg_load};
  assign pc_poison_en  = {dut.u_pc3.cfg_poison_en, dut.u_pc2.cfg_poison_en, dut.u_pc1.cfg_poison_en, dut.u_pc0.cfg_poison_en};
  assign pc_cmd_rdy    = {dut.u_pc3.cmd_rdy, dut.u_pc2.cmd_rdy, dut.u_pc1.cmd_rdy, dut.u_pc0.cmd_rdy};
  assign pc_par_err    = {dut.u_pc3.sts_par_err, dut.u_pc2.sts_par_err, dut.u_pc1.sts_par_err, dut.u_pc0.sts_par_err};
  assign pc_reset      = {dut.u_pc3.rst_core_n, dut.u_pc2.rst_core_n, dut.u_pc1.rst_core_n, dut.u_pc0.rst_core_n};

  assign pc_repair[0] = {dut.u_pc0.cfg_g1_f2, dut.u_pc0.cfg_g1_f1, dut.u_pc0.cfg_g0_f2, dut.u_pc0.cfg_g0_f1};
  assign pc_repair[1] = {dut.u_pc1.cfg_g1_f2, dut.u_pc1.cfg_g1_f1, dut.u_pc1.cfg_g0_f2, dut.u_pc1.cfg_g0_f1};
  assign pc_repair[2] = {dut.u_pc2.cfg_g1_f2, dut.u_pc2.cfg_g1_f1, dut.u_pc2.cfg_g0_f2, dut.u_pc2.cfg_g0_f1};
  assign pc_repair[3] = {dut.u_pc3.cfg_g1_f2, dut.u_pc3.cfg_g1_f1, dut.u_pc3.cfg_g0_f2, dut.u_pc3.cfg_g0_f1};

  assign pc_cmd[0] = {dut.u_pc0.cmd_vld, dut.u_pc0.cmd_op, dut.u_pc0.cmd_sid, dut.u_pc0.rsv};
  assign pc_cmd[1] = {dut.u_pc1.cmd_vld, dut.u_pc1.cmd_op, dut.u_pc1.cmd_sid, dut.u_pc1.rsv};
  assign pc_cmd[2] = {dut.u_pc2.cmd_vld, dut.u_pc2.cmd_op, dut.u_pc2.cmd_sid, dut.u_pc2.rsv};
  assign pc_cmd[3] = {dut.u_pc3.cmd_vld, dut.u_pc3.cmd_op, dut.u_pc3.cmd_sid, dut.u_pc3.rsv};

  // --------------------------------------------------------------------------
  // Checks and coverage
  // --------------------------------------------------------------------------
  int passes [string];
  int fails  [string];
  int covered  [string];

  function automatic bit check(input bit ok, input string name);
    if (!passes.exists(name)) begin
      passes[name] = 0;
      fails[name]  = 0;
    end
    if (ok) begin
      passes[name]++;
    end else begin
      fails[name]++;
      if (fails[name] <= 5) begin
        $display("FAIL %s at %0t ps", name, $time);
      end
    end
    return ok;
  endfunction

  function automatic bit loud(input string name);
    return fails.exists(name) && fails[name] <= 5;
  endfunction

  function automatic void hit(input string name);
    if (!covered.exists(name)) begin
      covered[name] = 0;
    end
    covered[name]++;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration image model
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0][3:0][7:0] repair;
    logic                 poison_en;
    logic [3:0]           last;
    logic [15:0][3:0]     mask;
  } image_t;

  function automatic image_t reset_image();
    image_t image;
    image.repair    = '1;
    image.poison_en = 1'b1;
    image.last      = 4'hf;
    image.mask      = '1;
    return image;
  endfunction

  image_t ring_regs  = reset_image();
  image_t image_q [$];
  image_t last_image = reset_image();

  // --------------------------------------------------------------------------
  // Ring driver and frame model
  // --------------------------------------------------------------------------
  typedef struct {
    logic [7:0] data;
    int         status;
  } tx_t;

  tx_t        tx_q [$];
  int         ring_cycle     = 0;
  bit         ring_check_on  = 1'b0;
  logic [7:0] ring_expect [int];
  logic [7:0] ring_care   [int];

  int         frame_pos      = 0;
  bit         frame_own;
  bit         frame_write;
  int         frame_node;
  logic [7:0] frame_addr;
  bit         last_was_data  = 1'b0;

  function automatic void model_write(input int node, input logic [7:0] addr, input logic [7:0] data);
    if (node == 0) begin
      if (addr == 8'h00) begin
        ring_regs.last = data[3:0];
      end else if (addr == 8'h01) begin
        ring_regs.poison_en = data[0];
      end else if (addr == 8'h02) begin
        image_q.push_back(ring_regs);
        hit("ring commit");
      end else if (addr[7:4] == 4'h1) begin
        ring_regs.mask[addr[3:0]] = data[3:0];
      end else begin
        hit("ring write read-only or absent");
      end
    end else begin
      if (addr < 8'h04) begin
        ring_regs.repair[node-1][addr[1:0]] = data;
      end else begin
        hit("ring write read-only or absent");
      end
    end
    hit("ring write hit");
  endfunction

  function automatic void model_read(input int node, input logic [7:0] addr, input int status,
                                     output logic [7:0] value, output logic [7:0] care);
    value = '0;
    care  = '1;
    if (node == 0) begin
      if (addr == 8'h00) begin
        value[3:0] = ring_regs.last;
      end else if (addr == 8'h01) begin
        value[0] = ring_regs.poison_en;
      end else if (addr == 8'h03) begin
        if (status < 0) begin
          care = '0;
        end else begin
          value = 8'(status);
          hit("ring status read");
        end
      end else if (addr[7:4] == 4'h1) begin
        value[3:0] = ring_regs.mask[addr[3:0]];
      end else begin
        hit("ring read absent");
      end
    end else begin
      if (addr < 8'h04) begin
        value = ring_regs.repair[node-1][addr[1:0]];
      end else if (addr == 8'h08) begin
        value = pc_par_err[node-1];
      end else begin
        hit("ring read absent");
      end
    end
    hit("ring read hit");
  endfunction

  function automatic void model_byte(input logic [7:0] data, input int status,
                                     output logic [7:0] expect_byte, output logic [7:0] care);
    bit data_byte;
    expect_byte = data;
    care        = '1;
    data_byte   = frame_pos == 2;
    case (frame_pos)
      0: begin
        if (data[7]) begin
          frame_pos   = 1;
          frame_node  = int'(data[5:3]);
          frame_write = data[6];
          frame_own   = frame_node < RING_NODES && !data[2];
          if (frame_own) begin
            expect_byte = data | 8'h04;
          end
          if (frame_node >= RING_NODES) begin
            hit("ring absent node");
          end
          if (data[2]) begin
            hit("ring done already set");
          end
          if (last_was_data) begin
            hit("ring back to back");
          end
        end else if (data != 8'h00) begin
          hit("ring stray idle byte");
        end
      end
      1: begin
        frame_pos  = 2;
        frame_addr = data;
      end
      default: begin
        frame_pos = 0;
        if (frame_own) begin
          if (frame_write) begin
            model_write(frame_node, frame_addr, data);
          end else begin
            model_read(frame_node, frame_addr, status, expect_byte, care);
          end
        end
      end
    endcase
    last_was_data = data_byte;
  endfunction

  always @(negedge ck_ring) begin
    tx_t        tx;
    logic [7:0] expect_byte;
    logic [7:0] care;

    ring_cycle++;

    // byte sent 7 cycles ago
    if (ring_expect.exists(ring_cycle)) begin
      if (ring_check_on) begin
        if (!check((ring_o & ring_care[ring_cycle]) === (ring_expect[ring_cycle] & ring_care[ring_cycle]), "ring byte")) begin
          if (loud("ring byte")) begin
            $display("  ring cycle %0d expected %h (care %h) got %h", ring_cycle, ring_expect[ring_cycle],
                     ring_care[ring_cycle], ring_o);
          end
        end
      end
      ring_expect.delete(ring_cycle);
      ring_care.delete(ring_cycle);
    end

    // next byte
    if (!rst_ring_n) begin
      ring_regs     = reset_image();
      frame_pos     = 0;
      last_was_data = 1'b0;
      tx.data       = '0;
      tx.status     = -1;
    end else if (tx_q.size() > 0) begin
      tx = tx_q.pop_front();
    end else begin
      tx.data   = '0;
      tx.status = -1;
    end
    ring_i = tx.data;
    model_byte(tx.data, tx.status, expect_byte, care);
    ring_expect[ring_cycle + 7] = expect_byte;
    ring_care[ring_cycle + 7]   = care;
  end

  task automatic frame(input bit write, input int node, input logic [7:0] addr,
                       input logic [7:0] data = 8'h00, input bit done = 1'b0, input int status = -1);
    tx_t tx;
    tx.status = -1;
    tx.data   = {1'b1, write, 3'(node), done, 2'b00};
    tx_q.push_back(tx);
    tx.data   = addr;
    tx_q.push_back(tx);
    tx.data   = data;
    tx.status = status;
    tx_q.push_back(tx);
  endtask

  task automatic stray(input logic [7:0] data);
    tx_t tx;
    tx.data   = data;
    tx.status = -1;
    tx_q.push_back(tx);
  endtask

  task automatic read_status(input int status);
    frame(1'b0, 0, 8'h03, 8'h00, 1'b0, status);
  endtask

  task automatic drain();
    while (tx_q.size() > 0) begin
      @(negedge ck_ring);
    end
    repeat (10) @(negedge ck_ring);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ck_ring);
  endtask

  // --------------------------------------------------------------------------
  // Core side: reset reference, slot model, image and command checks
  // --------------------------------------------------------------------------
  int   core_cycle   = 0;
  int   reset_edge;
  bit   reset_known  = 1'b0;
  logic ref_meta     = 1'b0;
  logic ref_sync     = 1'b0;

  typedef struct {
    int               threshold;
    logic [15:0][3:0] mask;
    logic [3:0]       last;
  } pending_t;

  pending_t         pending_q [$];
  int               model_beat;
  int               model_entry;
  int               model_last;
  logic [15:0][3:0] model_mask;
  bit               model_ok;
  int               adopt_count  = 0;
  int               wraps_at_len [int];
  bit               slot_checked = 1'b0;
  logic             slot_phase_prev;

  pending_t         load_pending;
  int               load_count   = 0;
  bit               have_load    = 1'b0;
  logic             load_prev    = 1'b0;

  logic             pc_reset_expect;
  logic [3:0]       pc_reset;
  bit               cmd_expect_on = 1'b0;
  logic             cmd_rdy_expect;
  logic [3:0][5:0]  pc_cmd_expect;

  // reference of the top's core reset synchronizer
  always @(posedge ck_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ref_meta <= 1'b0;
      ref_sync <= 1'b0;
    end else begin
      ref_meta <= 1'b1;
      ref_sync <= ref_meta;
    end
  end

  function automatic void model_step();
    pending_t p;
    bit       take;
    model_beat++;
    if ((model_beat - reset_edge) % 2 == 0) begin
      if (model_entry == model_last) begin
        model_entry = 0;
        take        = 1'b0;
        while (pending_q.size() > 0 && pending_q[0].threshold <= model_beat) begin
          p    = pending_q.pop_front();
          take = 1'b1;
        end
        if (take) begin
          model_mask = p.mask;
          model_last = int'(p.last);
          model_ok   = 1'b1;
          adopt_count++;
        end
        if (model_ok) begin
          if (!wraps_at_len.exists(model_last + 1)) begin
            wraps_at_len[model_last + 1] = 0;
          end
          wraps_at_len[model_last + 1]++;
        end
      end else begin
        model_entry++;
      end
    end
  endfunction

  always @(posedge ck_core) begin
    core_cycle++;

    if (!rst_core_n) begin
      reset_known = 1'b0;
      pending_q.delete();
    end else if (!reset_known) begin
      reset_known  = 1'b1;
      reset_edge   = core_cycle;
      model_beat   = reset_edge + 1;
      model_entry  = 15;
      model_last   = 15;
      model_mask   = '1;
      model_ok     = 1'b0;
      slot_checked = 1'b0;
    end

    // command path and partition reset after this edge, from the values before it
    pc_reset_expect = ref_sync;
    cmd_rdy_expect  = ref_sync & (&pc_cmd_rdy);
    for (int p = 0; p < 4; p++) begin
      pc_cmd_expect[p] = cmd_rdy ? {cmd_vld[p], cmd_op[p], cmd_sid[p], rsv[p]} : 6'd0;
    end
    cmd_expect_on = core_cycle > 3;
  end

  always @(negedge ck_core) begin
    int   next_edge;
    logic exp_phase;

    next_edge = core_cycle + 1;

    // slot timer, as presented at the partitions
    if (reset_known && rst_core_n && next_edge >= reset_edge + 2) begin
      while (model_beat < next_edge + SLOT_LEAD) begin
        model_step();
      end
      exp_phase = 1'((next_edge + SLOT_LEAD - reset_edge) % 2);
      for (int p = 0; p < 4; p++) begin
        if (!check(pc_slot_phase[p] === exp_phase, "slot phase")) begin
          if (loud("slot phase")) $display("  pc%0d edge R+%0d expected %b got %b", p, next_edge - reset_edge, exp_phase, pc_slot_phase[p]);
        end
        if (!check(pc_slot_mask[p] === model_mask[model_entry], "slot mask")) begin
          if (loud("slot mask")) $display("  pc%0d edge R+%0d entry %0d expected %h got %h", p, next_edge - reset_edge,
                                          model_entry, model_mask[model_entry], pc_slot_mask[p]);
        end
        if (!check(pc_slot_ok[p] === model_ok, "slot ok")) begin
          if (loud("slot ok")) $display("  pc%0d edge R+%0d expected %b got %b", p, next_edge - reset_edge, model_ok, pc_slot_ok[p]);
        end
      end
      if (slot_checked) begin
        void'(check(pc_slot_phase[0] !== slot_phase_prev, "slot phase alternates"));
      end
      slot_phase_prev = pc_slot_phase[0];
      slot_checked    = 1'b1;
    end

    // image at the partitions
    if (pc_cfg_load[0] === 1'b1) begin
      if (image_q.size() > 0) begin
        last_image = image_q.pop_front();
      end
      load_count++;
      have_load  = 1'b1;
      void'(check(pc_cfg_load === 4'hf, "image load to all"));
      void'(check(!load_prev, "image load one cycle"));
      void'(check(pc_cmd_rdy === 4'hf, "image load after partition reset"));
      for (int q = 0; q < 4; q++) begin
        if (!check(pc_repair[q] === last_image.repair[q] && pc_poison_en[q] === last_image.poison_en, "image content")) begin
          if (loud("image content")) $display("  pc%0d expected %h/%b got %h/%b", q, last_image.repair[q],
                                              last_image.poison_en, pc_repair[q], pc_poison_en[q]);
        end
      end
      if (reset_known) begin
        load_pending.threshold = next_edge + ADOPT_LEAD;
        load_pending.mask      = last_image.mask;
        load_pending.last      = last_image.last;
        pending_q.push_back(load_pending);
      end
    end else if (have_load) begin
      for (int q = 0; q < 4; q++) begin
        void'(check(pc_repair[q] === last_image.repair[q] && pc_poison_en[q] === last_image.poison_en,
                    "image stable between loads"));
      end
    end
    load_prev = pc_cfg_load[0];

    // command path
    if (cmd_expect_on) begin
      void'(check(pc_reset === {4{pc_reset_expect}}, "partition reset"));
      if (!check(cmd_rdy === cmd_rdy_expect, "cmd_rdy")) begin
        if (loud("cmd_rdy")) $display("  expected %b got %b", cmd_rdy_expect, cmd_rdy);
      end
      void'(check(pc_cmd === pc_cmd_expect, "cmd west stage"));
      if (!reset_known) begin
        void'(check(cmd_rdy === 1'b0, "cmd_rdy low in reset"));
      end
      if (cmd_rdy === 1'b0 && pc_cmd_rdy === 4'hf) begin
        hit("cmd_rdy low while partitions ready");
      end
      if (cmd_rdy === 1'b1) begin
        hit("cmd_rdy high");
      end
    end

    cmd_vld = 4'($urandom);
    cmd_op  = 4'($urandom);
    cmd_sid = 8'($urandom);
    rsv     = 8'($urandom);
  end

  // --------------------------------------------------------------------------
  // SID buffer unit
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [255:0] data;
    logic         poison;
  } burst_t;

  logic         buf_rst_n   = 1'b0;
  logic         buf_mw_en   = 1'b0;
  logic [1:0]   buf_mw_sid  = '0;
  logic [255:0] buf_mw_data = '0;
  logic         buf_mw_poison = 1'b0;
  logic         buf_mr_en   = 1'b0;
  logic [1:0]   buf_mr_sid  = '0;
  logic [255:0] buf_mr_data;
  logic         buf_mr_poison;

  wds_sid_buf u_buf (
    .ck       (ck_core),
    .rst_n    (buf_rst_n),
    .mw_en    (buf_mw_en),
    .mw_sid   (buf_mw_sid),
    .mw_data  (buf_mw_data),
    .mw_poison(buf_mw_poison),
    .mr_en    (buf_mr_en),
    .mr_sid   (buf_mr_sid),
    .mr_data  (buf_mr_data),
    .mr_poison(buf_mr_poison)
  );

  burst_t buf_q [4][$];
  int     buf_mode      = 0;
  int     buf_write_pct = 0;
  int     buf_read_pct  = 0;
  int     buf_only_sid  = -1;
  burst_t buf_expect;
  int     buf_last_read_sid = -1;
  logic   buf_last_poison;
  int     buf_total [4] = '{0, 0, 0, 0};

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  // The inputs change just after the edge, as the partition's registers do,
  // and the read data is checked where the partition captures it (G + 2).
  burst_t buf_expect_q [$];
  bit     buf_read_q   [$];

  always @(posedge ck_core) begin
    int     ready [4];
    int     write_sid;
    int     read_sid;
    bit     write;
    bit     read;
    burst_t burst;

    if (buf_read_q.size() == 2) begin
      if (buf_read_q[0]) begin
        buf_expect = buf_expect_q.pop_front();
        if (!check(buf_mr_data === buf_expect.data && buf_mr_poison === buf_expect.poison, "sid buffer read")) begin
          if (loud("sid buffer read")) $display("  poison expected %b got %b, data %s", buf_expect.poison, buf_mr_poison,
                                                buf_mr_data === buf_expect.data ? "equal" : "differs");
        end
      end
      void'(buf_read_q.pop_front());
    end

    write = 1'b0;
    read  = 1'b0;
    if (buf_mode != 0) begin
      for (int s = 0; s < 4; s++) begin
        ready[s] = buf_q[s].size();
      end

      write_sid = buf_only_sid >= 0 ? buf_only_sid : $urandom_range(0, 3);
      write     = $urandom_range(0, 99) < buf_write_pct && buf_q[write_sid].size() < BUF_DEPTH;
      read_sid  = buf_only_sid >= 0 ? buf_only_sid : $urandom_range(0, 3);
      read      = $urandom_range(0, 99) < buf_read_pct && ready[read_sid] > 0 && !(write && write_sid == read_sid);

      if (read) begin
        burst = buf_q[read_sid].pop_front();
        buf_expect_q.push_back(burst);
        if (buf_last_read_sid == read_sid && buf_last_poison && !burst.poison) begin
          hit("sid buffer poisoned then clean");
        end
        if (buf_last_read_sid >= 0 && buf_last_read_sid != read_sid) begin
          hit("sid buffer read SID changes");
        end
        buf_last_read_sid = read_sid;
        buf_last_poison   = burst.poison;
      end

      burst.data   = random_word();
      burst.poison = 1'($urandom);
      if (write) begin
        buf_q[write_sid].push_back(burst);
        buf_total[write_sid]++;
        if (buf_q[write_sid].size() == BUF_DEPTH) begin
          hit("sid buffer full");
        end
        if (buf_total[write_sid] > BUF_DEPTH) begin
          hit("sid buffer pointer wrap");
        end
      end
      if (write && read) begin
        hit("sid buffer write and read");
      end

      buf_mw_sid    <= write ? 2'(write_sid) : 2'($urandom);
      buf_mw_data   <= burst.data;
      buf_mw_poison <= burst.poison;
      buf_mr_sid    <= read ? 2'(read_sid) : 2'($urandom);
    end
    buf_mw_en <= write;
    buf_mr_en <= read;
    buf_read_q.push_back(read);
  end

  task automatic buffer_test();
    buf_rst_n = 1'b0;
    repeat (3) @(negedge ck_core);
    buf_rst_n = 1'b1;

    // full rate, all SIDs
    buf_mode      = 1;
    buf_write_pct = 90;
    buf_read_pct  = 90;
    repeat (3000) @(negedge ck_core);

    // one SID filled, then drained
    buf_only_sid  = 2;
    buf_write_pct = 100;
    buf_read_pct  = 0;
    repeat (80) @(negedge ck_core);
    buf_write_pct = 0;
    buf_read_pct  = 100;
    repeat (80) @(negedge ck_core);
    buf_only_sid  = -1;
    buf_write_pct = 60;
    buf_read_pct  = 60;
    repeat (1000) @(negedge ck_core);

    buf_mode = 0;
    repeat (3) @(negedge ck_core);
  endtask

  // --------------------------------------------------------------------------
  // Status crossing unit
  // --------------------------------------------------------------------------
  logic        sts_rst_n  = 1'b0;
  logic [32:0] sts_status = '0;
  logic [32:0] sts_ring;
  int          sts_value  = 0;
  bit          sts_run    = 1'b0;
  bit          sts_check  = 1'b0;
  int          sts_retired [int];
  int          sts_max_age = 0;

  wds_sts_xfer #(
    .WIDTH(33)
  ) u_sts (
    .ck_core    (ck_core),
    .status     (sts_status),
    .ck_ring    (ck_ring),
    .rst_ring_n (sts_rst_n),
    .status_ring(sts_ring)
  );

  function automatic logic [32:0] sts_encode(input int value);
    logic [7:0] v;
    v = 8'(value);
    return {v[0], {v[3:0], v[7:4]}, v ^ 8'h5a, ~v, v};
  endfunction

  always @(negedge ck_core) begin
    if (sts_run && $urandom_range(0, 9) == 0) begin
      sts_retired[sts_value] = ring_cycle;
      sts_value++;
    end
    sts_status = sts_encode(sts_value);
  end

  always @(negedge ck_ring) begin
    int age;
    int value;
    if (sts_check) begin
      if (!check(sts_ring === sts_encode(int'(sts_ring[7:0])), "status copy whole")) begin
        if (loud("status copy whole")) $display("  copy %h", sts_ring);
      end

      // ring cycles since the core last held the value copied
      value = sts_value - int'(8'(sts_value - int'(sts_ring[7:0])));
      if (value == sts_value) begin
        age = 0;
      end else if (sts_retired.exists(value)) begin
        age = ring_cycle - sts_retired[value];
      end else begin
        age = -1;
      end
      if (!check(age >= 0 && age <= 64, "status copy age")) begin
        if (loud("status copy age")) $display("  copy %h, age %0d ring cycles", sts_ring[7:0], age);
      end
      if (age > sts_max_age) begin
        sts_max_age = age;
      end
    end
  end

  task automatic status_test();
    sts_rst_n = 1'b0;
    repeat (4) @(negedge ck_ring);
    sts_rst_n = 1'b1;
    sts_run   = 1'b1;
    repeat (30) @(negedge ck_ring);
    sts_check = 1'b1;
    repeat (1500) @(negedge ck_ring);

    // ring reset alone
    sts_check = 1'b0;
    sts_rst_n = 1'b0;
    repeat (5) @(negedge ck_ring);
    sts_rst_n = 1'b1;
    repeat (30) @(negedge ck_ring);
    sts_check = 1'b1;
    repeat (500) @(negedge ck_ring);
    sts_check = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------
  task automatic wait_loads(input int target, input int timeout, input string name);
    int waited;
    waited = 0;
    while (load_count < target && waited < timeout) begin
      @(negedge ck_ring);
      waited++;
    end
    if (!check(load_count >= target, name)) begin
      $display("  %0d image loads, expected %0d", load_count, target);
    end
  endtask

  task automatic wait_adopt(input int target, input int timeout, input string name);
    int waited;
    waited = 0;
    while (adopt_count < target && waited < timeout) begin
      @(negedge ck_core);
      waited++;
    end
    void'(check(adopt_count >= target, name));
  endtask

  // --------------------------------------------------------------------------
  // Top-level sequence
  // --------------------------------------------------------------------------
  localparam int LOADED = 4;
  localparam int BUSY   = 2;
  localparam int STALE  = 1;

  task automatic program_schedule(input int length, input int seed);
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      frame(1'b1, 0, 8'h10 + 8'(e), 8'((e + 4 * seed + 1) % 16));
    end
    frame(1'b1, 0, 8'h00, 8'(length - 1));
  endtask

  task automatic top_test();
    int loads;
    int adopts;

    // power-up image
    wait_loads(1, 400, "power-up image loaded");
    wait_adopt(1, 200, "power-up schedule adopted");
    ring_idle(30);
    read_status(LOADED);
    drain();

    // frames on every node, back to back
    frame(1'b1, 1, 8'h00, 8'h12);
    frame(1'b0, 1, 8'h00);
    frame(1'b1, 2, 8'h01, 8'h34);
    frame(1'b1, 3, 8'h02, 8'h56);
    frame(1'b1, 4, 8'h03, 8'h78);
    frame(1'b0, 2, 8'h01);
    frame(1'b0, 3, 8'h02);
    frame(1'b0, 4, 8'h03);
    frame(1'b1, 0, 8'h00, 8'h05);
    frame(1'b0, 0, 8'h00);
    frame(1'b1, 0, 8'h13, 8'h0a);
    frame(1'b0, 0, 8'h13);
    frame(1'b1, 0, 8'h01, 8'h00);
    frame(1'b0, 0, 8'h01);
    frame(1'b0, 1, 8'h08);
    frame(1'b0, 4, 8'h08);

    // absent nodes
    frame(1'b1, 5, 8'h00, 8'haa);
    frame(1'b0, 6, 8'h00);
    frame(1'b1, 7, 8'h01, 8'h55);

    // done already set
    frame(1'b1, 1, 8'h00, 8'hee, 1'b1);
    frame(1'b0, 2, 8'h01, 8'h00, 1'b1);
    frame(1'b1, 0, 8'h00, 8'h0c, 1'b1);
    frame(1'b0, 1, 8'h00);
    frame(1'b0, 0, 8'h00);

    // read-only and absent addresses
    frame(1'b1, 0, 8'h03, 8'hff);
    frame(1'b1, 1, 8'h08, 8'hff);
    frame(1'b1, 2, 8'h20, 8'h99);
    frame(1'b1, 0, 8'h04, 8'h77);
    frame(1'b0, 2, 8'h20);
    frame(1'b0, 0, 8'h40);
    frame(1'b0, 0, 8'h02);
    frame(1'b0, 3, 8'h08);
    frame(1'b0, 2, 8'h00);

    // idle bytes between frames
    stray(8'h05);
    stray(8'h00);
    stray(8'h3c);
    frame(1'b0, 0, 8'h13);
    read_status(LOADED | STALE);
    drain();

    // COMMIT, with STATUS read right behind it
    loads = load_count;
    frame(1'b1, 0, 8'h02);
    read_status(LOADED | BUSY | STALE);
    drain();
    wait_loads(loads + 1, 100, "commit image loaded");
    ring_idle(10);
    read_status(LOADED);
    drain();

    // write to node 4 and COMMIT back to back
    loads = load_count;
    frame(1'b1, 4, 8'h01, 8'h42);
    frame(1'b1, 0, 8'h02);
    drain();
    wait_loads(loads + 1, 100, "image holds the write ahead of COMMIT");
    ring_idle(10);
    read_status(LOADED);
    drain();

    // COMMIT while a transfer is under way
    loads = load_count;
    frame(1'b1, 0, 8'h02);
    frame(1'b1, 3, 8'h00, 8'h21);
    frame(1'b1, 0, 8'h02);
    read_status(LOADED | BUSY | STALE);
    drain();
    wait_loads(loads + 2, 100, "second COMMIT sends a second image");
    ring_idle(10);
    read_status(LOADED);
    drain();
    void'(check(image_q.size() == 0, "every COMMIT loaded"));

    // schedule lengths
    for (int k = 0; k < 4; k++) begin
      int length;
      length = k == 0 ? 1 : k == 1 ? 3 : k == 2 ? 4 : 16;
      loads  = load_count;
      adopts = adopt_count;
      program_schedule(length, k + 1);
      frame(1'b1, 0, 8'h02);
      drain();
      wait_loads(loads + 1, 100, "schedule image loaded");
      wait_adopt(adopts + 1, 200, "schedule adopted");
      repeat (4 * 2 * SCHED_ENTRIES + 40) @(negedge ck_core);
    end

    // core reset alone, schedule of 4 in force
    loads  = load_count;
    adopts = adopt_count;
    program_schedule(4, 7);
    frame(1'b1, 1, 8'h02, 8'h07);
    frame(1'b1, 2, 8'h03, 8'h8d);
    frame(1'b1, 0, 8'h02);
    drain();
    wait_loads(loads + 1, 100, "image before core reset loaded");
    wait_adopt(adopts + 1, 200, "schedule before core reset adopted");
    repeat (100) @(negedge ck_core);

    loads  = load_count;
    adopts = adopt_count;
    #($urandom_range(1, 2 * CORE_HALF - 1));
    rst_core_n = 1'b0;
    ring_idle(30);
    read_status(BUSY);
    drain();
    void'(check(load_count == loads, "no image load in core reset"));
    @(negedge ck_core);
    rst_core_n = 1'b1;
    wait_loads(loads + 1, 100, "image after core reset loaded");
    wait_adopt(adopts + 1, 200, "schedule after core reset adopted");
    ring_idle(60);
    void'(check(load_count == loads + 1, "one image after core reset"));
    read_status(LOADED);
    drain();

    // core reset as the request rises, before the core can take the image
    loads  = load_count;
    adopts = adopt_count;
    frame(1'b1, 0, 8'h02);
    fork
      wait (dut.u_cfg.req === 1'b1);
      ring_idle(40);
    join_any
    disable fork;
    void'(check(dut.u_cfg.req === 1'b1, "request seen"));
    rst_core_n = 1'b0;
    repeat (10) @(negedge ck_core);
    rst_core_n = 1'b1;
    drain();
    wait_loads(loads + 1, 100, "image after core reset in transfer loaded");
    wait_adopt(adopts + 1, 200, "schedule after core reset in transfer adopted");
    ring_idle(60);
    void'(check(load_count == loads + 1, "one image after core reset in transfer"));
    read_status(LOADED);
    drain();

    // ring reset alone
    loads = load_count;
    ring_idle(10);
    #($urandom_range(1, 2 * RING_HALF - 1));
    rst_ring_n = 1'b0;
    ring_idle(10);
    rst_ring_n = 1'b1;
    ring_idle(40);
    read_status(LOADED | STALE);
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      frame(1'b0, 0, 8'h10 + 8'(e));
    end
    frame(1'b0, 0, 8'h00);
    frame(1'b0, 0, 8'h01);
    for (int node = 1; node <= 4; node++) begin
      for (int a = 0; a < 4; a++) begin
        frame(1'b0, node, 8'(a));
      end
    end
    drain();
    ring_idle(200);
    void'(check(load_count == loads, "no image load on ring reset"));
    void'(check(pc_slot_ok === 4'hf, "schedule kept on ring reset"));
    adopts = adopt_count;
    frame(1'b1, 0, 8'h02);
    drain();
    wait_loads(loads + 1, 100, "image after ring reset loaded");
    wait_adopt(adopts + 1, 200, "reset schedule adopted");
    ring_idle(10);
    read_status(LOADED);
    drain();
    repeat (200) @(negedge ck_core);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    int total_pass;
    int total_fail;

    repeat (12) @(negedge ck_ring);
    rst_ring_n = 1'b1;
    @(negedge ck_core);
    rst_core_n = 1'b1;
    rst_wr_n   = 1'b1;
    repeat (4) @(negedge ck_ring);
    ring_check_on = 1'b1;

    fork
      top_test();
      buffer_test();
      status_test();
    join

    // coverage
    begin
      string goals [$];
      goals = '{"ring write hit", "ring read hit", "ring absent node", "ring done already set", "ring back to back",
                "ring write read-only or absent", "ring read absent", "ring stray idle byte", "ring commit",
                "ring status read", "sid buffer full", "sid buffer pointer wrap", "sid buffer poisoned then clean",
                "sid buffer write and read", "sid buffer read SID changes", "cmd_rdy high", "cmd_rdy low while partitions ready"};
      foreach (goals[k]) begin
        if (!check(covered.exists(goals[k]), "coverage")) begin
          $display("  not covered: %s", goals[k]);
        end
      end
    end
    begin
      int lengths [4];
      lengths = '{1, 3, 4, 16};
      foreach (lengths[k]) begin
        if (!check(wraps_at_len.exists(lengths[k]) && wraps_at_len[lengths[k]] >= 3, "coverage")) begin
          $display("  schedule length %0d not run through 3 wraps", lengths[k]);
        end
      end
    end

    // summary
    total_pass = 0;
    total_fail = 0;
    foreach (passes[name]) begin
      $display("%8d passed %4d failed  %s", passes[name], fails[name], name);
      total_pass += passes[name];
      total_fail += fails[name];
    end
    $display("image loads %0d, schedule adoptions %0d, status copy age at most %0d ring cycles",
             load_count, adopt_count, sts_max_age);
    foreach (wraps_at_len[length]) begin
      $display("schedule length %0d checked through %0d wraps", length, wraps_at_len[length]);
    end
    $display("%0d passed, %0d failed", total_pass, total_fail);
    if (total_fail > 0) begin
      $fatal(1, "unit checks failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
