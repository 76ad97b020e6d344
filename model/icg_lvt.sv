// ==========================================================================
// icg_lvt.sv : simulation model of the LVT clock gate
// ==========================================================================
// The kit gives Verilog models of its RVT cells only. This one follows the
// statetable of ICGx1_ASAP7_75t_L in the SEQ LVT Liberty: the latch takes
// ENA | SE while CLK is low and holds while CLK is high.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
