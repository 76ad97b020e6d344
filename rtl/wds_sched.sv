// ==========================================================================
// wds_sched.sv : burst-slot grant, SID occupancy and FIFO pop
// ==========================================================================
module wds_sched
  import wds_pkg::*;
(
  input  logic       ck_core,
  input  logic       rst_n,

  // die schedule of the slot whose beat 0 leaves LATENCY + 1 edges later
  input  logic       slot_phase,
  input  logic [3:0] slot_mask,
  input  logic       slot_ok,

  // commands and reservations
  input  logic       cmd_vld,
  input  logic       cmd_op,
  input  logic [1:0] cmd_sid,
  input  logic [1:0] rsv,
  output logic       cmd_rdy,

  // configuration image taken
  input  logic       cfg_load,

  // host FIFO head
  input  logic       head_vld,
  input  logic [1:0] head_sid,
  output logic       pop,

  // grant register
  output logic       mr_en,
  output logic [1:0] mr_sid
);

  // ------------------------------------------------------------------------
  // delay line taps
  // ------------------------------------------------------------------------
  // Stage i holds the top-port value of i + 2 edges before the grant edge
  // that ends the decision cycle (the top's west-edge register and the port
  // register). Beat 1 of the slot decided leaves LATENCY + 1 edges after the
  // grant edge, so the reservation that claims it, RSV_LEAD edges earlier,
  // sits in stage RSV_LEAD - LATENCY - 3, and the one that claims beat 0 a
  // stage further on. The hold bits load from the stage before and so act
  // as the beat 1 tap.
  localparam int BEAT1_TAP = RSV_LEAD - LATENCY - 3;
  localparam int BEAT0_TAP = BEAT1_TAP + 1;
  localparam int HOLD_TAP  = BEAT1_TAP - 1;

  // ------------------------------------------------------------------------
  // port registers and delay lines
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic       vld;
    logic       op;
    logic [1:0] sid;
  } command_t;

  logic                    phase_q;
  logic [3:0]              mask_q;
  logic                    ok_q;
  logic [BEAT0_TAP:0][1:0] rsv_line;
  command_t [HOLD_TAP:0]   cmd_line;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      phase_q  <= 1'b0;
      mask_q   <= '0;
      ok_q     <= 1'b0;
      rsv_line <= '0;
      cmd_line <= '0;
    end else begin
      phase_q     <= slot_phase;
      mask_q      <= slot_mask;
      ok_q        <= slot_ok;
      rsv_line[0] <= rsv;
      cmd_line[0] <= '{vld: cmd_vld, op: cmd_op, sid: cmd_sid};
      for (int stage = 1; stage <= BEAT0_TAP; stage++) begin
        rsv_line[stage] <= rsv_line[stage-1];
      end
      for (int stage = 1; stage <= HOLD_TAP; stage++) begin
        cmd_line[stage] <= cmd_line[stage-1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // run, loaded and hold state
  // ------------------------------------------------------------------------
  logic       run;
  logic       loaded;
  logic [3:0] hold;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      run    <= 1'b0;
      loaded <= 1'b0;
      hold   <= '0;
    end else begin
      run <= 1'b1;
      if (cfg_load) begin
        loaded <= 1'b1;
      end
      if (cmd_line[HOLD_TAP].vld) begin
        hold[cmd_line[HOLD_TAP].sid] <= ~cmd_line[HOLD_TAP].op;
      end
    end
  end

  assign cmd_rdy = run;

  // ------------------------------------------------------------------------
  // candidates of the group whose slot starts
  // ------------------------------------------------------------------------
  logic [3:0] nonempty;
  logic [3:0] full;
  logic [3:0] ready;
  logic       slot_free;
  logic [1:0] candidate;
  logic [1:0] sole;
  logic       both;

  assign ready     = nonempty & ~hold & mask_q;
  assign slot_free = loaded & ok_q & ~rsv_line[BEAT1_TAP][phase_q] & ~rsv_line[BEAT0_TAP][phase_q];
  assign candidate = slot_free ? (phase_q ? ready[3:2] : ready[1:0]) : 2'b00;
  assign sole      = {candidate[1] & ~candidate[0], candidate[0] & ~candidate[1]};
  assign both      = candidate[0] & candidate[1];

  // ------------------------------------------------------------------------
  // grant, head-SID avoidance and round-robin
  // ------------------------------------------------------------------------
  logic [1:0] round_robin;
  logic       head_here;
  logic       head_pair0;
  logic       head_pair1;
  logic       grant_en;
  logic       grant_pair;
  logic [1:0] grant_sid;

  assign head_here  = head_vld & (head_sid[1] == phase_q);
  assign head_pair0 = head_here & ~head_sid[0];
  assign head_pair1 = head_here & head_sid[0];

  assign grant_en   = candidate[0] | candidate[1];
  assign grant_pair = sole[1] | (both & (head_pair0 | (~head_pair1 & round_robin[phase_q])));
  assign grant_sid  = {phase_q, grant_pair};

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      round_robin <= '0;
      mr_en       <= 1'b0;
      mr_sid      <= '0;
    end else begin
      if (grant_en) begin
        round_robin[phase_q] <= ~grant_pair;
      end
      mr_en  <= grant_en;
      mr_sid <= grant_sid;
    end
  end

  // ------------------------------------------------------------------------
  // pop and SID buffer occupancy
  // ------------------------------------------------------------------------
  // Everything but the head's SID is settled from registers, so the late
  // head_sid only selects: a SID that is the sole candidate takes the grant
  // and its write waits.
  logic [3:0]      may_write;
  logic [3:0]      written;
  logic [3:0]      granted;
  logic [3:0][6:0] count;

  for (genvar sid = 0; sid < SIDS; sid++) begin : g_sid
    logic [6:0] count_up;
    logic [6:0] count_down;

    assign may_write[sid] = run & ~full[sid] & ~((phase_q == 1'(sid / 2)) & sole[sid % 2]);
    assign written[sid]   = head_vld & (head_sid == 2'(sid)) & may_write[sid];
    assign granted[sid]   = grant_en & (grant_sid == 2'(sid));
    assign count_up       = count[sid] + 7'd1;
    assign count_down     = count[sid] - 7'd1;

    always_ff @(posedge ck_core) begin
      if (!rst_n) begin
        count[sid]    <= '0;
        nonempty[sid] <= 1'b0;
        full[sid]     <= 1'b0;
      end else begin
        if (written[sid]) begin
          count[sid] <= count_up;
        end else if (granted[sid]) begin
          count[sid] <= count_down;
        end
        nonempty[sid] <= written[sid] | (nonempty[sid] & ~(granted[sid] & (count[sid] == 7'd1)));
        full[sid]     <= ~granted[sid] & (full[sid] | (written[sid] & (count[sid] == 7'(BUF_DEPTH - 1))));
      end
    end
  end

  assign pop = |written;

endmodule
