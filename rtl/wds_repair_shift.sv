// ==========================================================================
// wds_repair_shift.sv : logical lanes onto physical TSVs around failures
// ==========================================================================
module wds_repair_shift
  import wds_pkg::*;
(
  input  logic             ck_core,
  input  logic             rst_n,

  // map in force: taken from fail1 and fail2 at an edge with load
  input  logic             load,
  input  logic [7:0]       fail1,
  input  logic [7:0]       fail2,

  input  logic [LANES-1:0] lanes,
  output logic [TSVS-1:0]  tsvs
);

  // ------------------------------------------------------------------------
  // failure order
  // ------------------------------------------------------------------------
  logic       swap;
  logic [7:0] first;
  logic [7:0] second;
  logic [7:0] low;
  logic [7:0] high;

  assign swap   = fail2 < fail1;
  assign first  = swap ? fail2 : fail1;
  assign second = swap ? fail1 : fail2;

  // The map is kept sorted so that the shift starts from registers. A
  // repeated position is one failure, and 255 lies above every TSV, so it
  // stands for an unused stage, as does any value from 142 up.
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      low  <= 8'hFF;
      high <= 8'hFF;
    end else if (load) begin
      low  <= first;
      high <= (second == first) ? 8'hFF : second;
    end
  end

  // ------------------------------------------------------------------------
  // first stage: lanes at or above low move up one
  // ------------------------------------------------------------------------
  logic [LANES+1:0] lanes_padded;
  logic [LANES:0]   shifted;

  assign lanes_padded = {1'b0, lanes, 1'b0};

  always_comb begin
    for (int position = 0; position <= LANES; position++) begin
      if (position < low) begin
        shifted[position] = lanes_padded[position+1];
      end else if (position > low) begin
        shifted[position] = lanes_padded[position];
      end else begin
        shifted[position] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // second stage: positions at or above high move up one
  // ------------------------------------------------------------------------
  logic [TSVS:0] shifted_padded;

  assign shifted_padded = {1'b0, shifted, 1'b0};

  always_comb begin
    for (int tsv = 0; tsv < TSVS; tsv++) begin
      if (tsv < high) begin
        tsvs[tsv] = shifted_padded[tsv+1];
      end else if (tsv > high) begin
        tsvs[tsv] = shifted_padded[tsv];
      end else begin
        tsvs[tsv] = 1'b0;
      end
    end
  end

endmodule
