// ==========================================================================
// wds_secded_enc.sv : (137,128) Hsiao check-bit encoder
// ==========================================================================
module wds_secded_enc
  import wds_pkg::*;
(
  input  logic [BEAT_BITS-1:0]  data,
  input  logic                  poison,
  output logic [CHECK_BITS-1:0] check
);

  localparam logic [CHECK_BITS-1:0] POISON_MASK = CHECK_BITS'(3);

  // ------------------------------------------------------------------------
  // H matrix
  // ------------------------------------------------------------------------
  function automatic int unsigned weight(logic [CHECK_BITS-1:0] value);
    int unsigned ones;
    ones = 0;
    for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
      ones += value[bit_index];
    end
    return ones;
  endfunction

  // Row j selects the data bits whose column has bit j set. Columns are the
  // weight-3 values in increasing order, then weight-5 values.
  function automatic logic [CHECK_BITS-1:0][BEAT_BITS-1:0] h_rows();
    logic [CHECK_BITS-1:0][BEAT_BITS-1:0] rows;
    logic [CHECK_BITS-1:0]                value;
    int unsigned                          column;
    rows   = '0;
    column = 0;
    for (int column_weight = 3; column_weight <= 5; column_weight += 2) begin
      for (int number = 0; number < (1 << CHECK_BITS); number++) begin
        value = CHECK_BITS'(number);
        if (weight(value) == column_weight && column < BEAT_BITS) begin
          for (int row = 0; row < CHECK_BITS; row++) begin
            rows[row][column] = value[row];
          end
          column++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_BITS-1:0][BEAT_BITS-1:0] H_ROWS = h_rows();

  // ------------------------------------------------------------------------
  // check bits
  // ------------------------------------------------------------------------
  logic [CHECK_BITS-1:0] parity;

  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      parity[row] = ^(data & H_ROWS[row]);
    end
  end

  assign check = parity ^ (poison ? POISON_MASK : '0);

endmodule
