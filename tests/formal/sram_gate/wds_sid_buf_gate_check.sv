// ==========================================================================
// wds_sid_buf_gate_check.sv : SRAM clock gates of the SID buffer
// ==========================================================================
module wds_sid_buf_gate_check
  import wds_pkg::*;
(
  // Registers on gclk hold the value of the last step. The prover's script
  // turns them into state of its own global clock, so gclk is left unread.
  input  logic                 gclk,
  input  logic                 ck,
  input  logic                 rst_n,
  input  logic                 mw_en,
  input  logic [1:0]           mw_sid,
  input  logic [DATA_BITS-1:0] mw_data,
  input  logic                 mw_poison,
  input  logic                 mr_en,
  input  logic [1:0]           mr_sid
);

  // ------------------------------------------------------------------------
  // buffer under check
  // ------------------------------------------------------------------------
  logic [DATA_BITS-1:0] mr_data;
  logic                 mr_poison;

  wds_sid_buf u_buf (
    .ck       (ck),
    .rst_n    (rst_n),
    .mw_en    (mw_en),
    .mw_sid   (mw_sid),
    .mw_data  (mw_data),
    .mw_poison(mw_poison),
    .mr_en    (mr_en),
    .mr_sid   (mr_sid),
    .mr_data  (mr_data),
    .mr_poison(mr_poison)
  );

  // pins of the four macros
  logic [SIDS-1:0] sram_ck;
  logic [SIDS-1:0] sram_ce;

  assign sram_ck = {u_buf.u_sram3.u_ram.clk, u_buf.u_sram2.u_ram.clk,
                    u_buf.u_sram1.u_ram.clk, u_buf.u_sram0.u_ram.clk};
  assign sram_ce = {u_buf.u_sram3.u_ram.ce_in, u_buf.u_sram2.u_ram.ce_in,
                    u_buf.u_sram1.u_ram.ce_in, u_buf.u_sram0.u_ram.ce_in};

  // chip enables decoded from the ports
  logic [SIDS-1:0] ce;

  always_comb begin
    for (int s = 0; s < SIDS; s++) begin
      ce[s] = (mw_en && mw_sid == 2'(s)) || (mr_en && mr_sid == 2'(s));
    end
  end

  // ------------------------------------------------------------------------
  // clock edges and held inputs
  // ------------------------------------------------------------------------
  localparam int INPUT_BITS = DATA_BITS + 8;

  logic                  first = 1'b1;
  logic                  ck_past;
  logic [SIDS-1:0]       sram_ck_past;
  logic [SIDS-1:0]       ce_launched;
  logic [INPUT_BITS-1:0] inputs;
  logic [INPUT_BITS-1:0] inputs_past;
  logic                  ck_edge;

  assign inputs  = {rst_n, mw_en, mw_sid, mw_data, mw_poison, mr_en, mr_sid};
  assign ck_edge = !first && !ck_past && ck;

  // The enables that the first step shows count as launched before it.
  always_ff @(posedge gclk) begin
    first        <= 1'b0;
    ck_past      <= ck;
    sram_ck_past <= sram_ck;
    inputs_past  <= inputs;
    if (first || ck_edge) begin
      ce_launched <= ce;
    end
  end

  // Registers on ck launch every input, so each may change only in a step
  // where ck rises.
  always_comb begin
    if (!first && !ck_edge) begin
      assume (inputs == inputs_past);
    end
  end

  // Between two edges the enables stay as launched. The induction needs
  // this link between the held inputs and ce_launched.
  always_comb begin
    if (!first && !ck_edge) begin
      held_enables: assert (ce == ce_launched);
    end
  end

  // ------------------------------------------------------------------------
  // gated clocks
  // ------------------------------------------------------------------------
  for (genvar s = 0; s < SIDS; s++) begin : gate
    logic rise;

    assign rise = sram_ck[s] && !sram_ck_past[s];

    always_comb begin
      enable_pin: assert (sram_ce[s] == ce[s]);
      high_in_high: assert (!sram_ck[s] || ck);
      if (!first) begin
        rise_at_enabled_edge: assert (rise == (ck_edge && ce_launched[s]));
      end
      if (!first && ck_past && ck) begin
        whole_pulse: assert (sram_ck[s] == sram_ck_past[s]);
      end
    end

`ifdef COVER
    // a pulse, then an edge with the gate closed
    logic pulsed = 1'b0;

    always_ff @(posedge gclk) begin
      if (!first && rise) begin
        pulsed <= 1'b1;
      end
    end

    always_comb begin
      if (!first) begin
        pulse: cover (rise);
        closed_after_pulse: cover (pulsed && ck_edge && !sram_ck[s]);
      end
    end
`endif
  end

endmodule
