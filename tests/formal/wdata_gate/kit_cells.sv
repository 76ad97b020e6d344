// ==========================================================================
// kit_cells.sv : prover models of the SRAM clock gate and macro
// ==========================================================================

// Written from the statetable and state_function of the SEQ LVT Liberty:
// IQ takes ENA | SE while CLK is low and holds while CLK is high.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic iq;

  always_latch begin
    if (!CLK) begin
      iq = ENA | SE;
    end
  end

  assign GCLK = CLK & iq;

endmodule

// Only the pins that the buffer drives are checked, so reads return zeros.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  assign rd_out = '0;

endmodule
