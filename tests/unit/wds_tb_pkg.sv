// ==========================================================================
// wds_tb_pkg.sv : reference code and lane map for testbenches
// ==========================================================================
package wds_tb_pkg;

  typedef logic [8:0] column_t;

  column_t columns [128];

  // ------------------------------------------------------------------------
  // Hsiao columns, built from bit-position combinations
  // ------------------------------------------------------------------------
  function automatic void build_columns();
    column_t weight3 [$];
    column_t weight5 [$];
    for (int a = 0; a < 9; a++) begin
      for (int b = a + 1; b < 9; b++) begin
        for (int c = b + 1; c < 9; c++) begin
          weight3.push_back(column_t'((1 << a) | (1 << b) | (1 << c)));
        end
      end
    end
    // weight 5 values are the complements of the weight 4 values
    for (int a = 0; a < 9; a++) begin
      for (int b = a + 1; b < 9; b++) begin
        for (int c = b + 1; c < 9; c++) begin
          for (int d = c + 1; d < 9; d++) begin
            weight5.push_back(~column_t'((1 << a) | (1 << b) | (1 << c) | (1 << d)));
          end
        end
      end
    end
    weight3.sort();
    weight5.sort();
    for (int i = 0; i < 84; i++) begin
      columns[i] = weight3[i];
    end
    for (int i = 0; i < 44; i++) begin
      columns[84+i] = weight5[i];
    end
  endfunction

  function automatic logic [8:0] encode(logic [127:0] data);
    logic [8:0] check;
    check = '0;
    for (int i = 0; i < 128; i++) begin
      if (data[i]) begin
        check ^= columns[i];
      end
    end
    return check;
  endfunction

  // syndrome of a received word: data bits 127:0, check bits 136:128
  function automatic logic [8:0] syndrome(logic [136:0] word);
    return encode(word[127:0]) ^ word[136:128];
  endfunction

  // ------------------------------------------------------------------------
  // repair map, as the interface states it
  // ------------------------------------------------------------------------
  function automatic int place(int lane, int f1, int f2);
    int a;
    int b;
    int q;
    a = (f1 < f2) ? f1 : f2;
    b = (f1 < f2) ? f2 : f1;
    q = (a < 142 && lane >= a) ? lane + 1 : lane;
    return (b < 142 && b != a && q >= b) ? q + 1 : q;
  endfunction

endpackage
