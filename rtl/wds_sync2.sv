// ==========================================================================
// wds_sync2.sv : two-flop synchronizer for single bits
// ==========================================================================
module wds_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             ck,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge ck) begin
    meta <= d;
    q    <= meta;
  end

endmodule
