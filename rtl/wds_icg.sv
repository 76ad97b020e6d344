// ==========================================================================
// wds_icg.sv : integrated clock gate wrapper
// ==========================================================================
module wds_icg (
  input  logic ck,
  input  logic en,
  input  logic se,
  output logic gck
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (ck),
    .ENA (en),
    .SE  (se),
    .GCLK(gck)
  );

endmodule
