// ==========================================================================
// wds_secded_tb.sv : check-bit encoder against a reference code
// ==========================================================================
`timescale 1ns/1ps
module wds_secded_tb;
  import wds_tb_pkg::*;

  logic [127:0] data;
  logic         poison;
  logic [8:0]   check;

  wds_secded_enc dut (
    .data  (data),
    .poison(poison),
    .check (check)
  );

  int errors = 0;
  int checks = 0;

  function automatic void expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s", what);
      end
    end
  endfunction

  function automatic int weight(logic [8:0] value);
    int ones;
    ones = 0;
    for (int i = 0; i < 9; i++) begin
      ones += value[i];
    end
    return ones;
  endfunction

  // column of code word bit: data 0 to 127, check 128 to 136
  function automatic logic [8:0] word_column(int position);
    return (position < 128) ? columns[position] : 9'(1 << (position - 128));
  endfunction

  // position whose column matches a syndrome, or -1
  function automatic int locate(logic [8:0] value);
    for (int position = 0; position < 137; position++) begin
      if (word_column(position) == value) begin
        return position;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------------
  // stimulus
  // ------------------------------------------------------------------------
  logic [136:0] word;
  logic [136:0] received;
  logic [8:0]   value;

  initial begin
    build_columns();

    // code columns
    expect_true(columns[0] == 9'h007 && columns[83] == 9'h1C0, "weight-3 columns");
    expect_true(columns[84] == 9'h01F && columns[127] == 9'h0D9, "weight-5 columns");
    for (int i = 0; i < 137; i++) begin
      expect_true(weight(word_column(i)) % 2 == 1, $sformatf("column %0d weight", i));
      for (int j = i + 1; j < 137; j++) begin
        expect_true(word_column(i) != word_column(j), $sformatf("columns %0d and %0d equal", i, j));
      end
    end

    for (int vector = 0; vector < 1200; vector++) begin
      if (vector < 128) begin
        data = 128'(1) << vector;
      end else if (vector == 128) begin
        data = '1;
      end else begin
        data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end

      // encoder
      poison = 1'b0;
      #1;
      expect_true(check === encode(data), $sformatf("check bits of vector %0d: %h, expected %h", vector, check, encode(data)));
      word = {check, data};
      expect_true(syndrome(word) == 9'd0, "clean syndrome");

      // single errors locate and correct
      if (vector % 40 == 0) begin
        for (int position = 0; position < 137; position++) begin
          received = word ^ (137'(1) << position);
          value    = syndrome(received);
          expect_true(locate(value) == position, $sformatf("single error at %0d", position));
          received[position] = ~received[position];
          expect_true(received == word, "corrected word");
        end
      end

      // double errors detected, never corrected
      for (int pair = 0; pair < 4; pair++) begin
        int first;
        int second;
        first  = $urandom_range(136);
        second = (first + 1 + $urandom_range(135)) % 137;
        value  = syndrome(word ^ (137'(1) << first) ^ (137'(1) << second));
        expect_true(value != 0 && weight(value) % 2 == 0 && locate(value) < 0, "double error");
      end

      // poison
      poison = 1'b1;
      #1;
      value = syndrome({check, data});
      expect_true(value == 9'b000000011 && locate(value) < 0, $sformatf("poison syndrome %b", value));
    end

    $display("wds_secded_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "wds_secded_tb failed");
    end
    $finish;
  end

endmodule
