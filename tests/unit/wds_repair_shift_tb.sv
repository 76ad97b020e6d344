// ==========================================================================
// wds_repair_shift_tb.sv : lane-to-TSV map against the interface rule
// ==========================================================================
`timescale 1ns/1ps
module wds_repair_shift_tb;
  import wds_tb_pkg::*;

  logic         ck_core = 1'b0;
  logic         rst_n   = 1'b0;
  logic         load    = 1'b0;
  logic [7:0]   fail1   = '0;
  logic [7:0]   fail2   = '0;
  logic [139:0] lanes   = '0;
  logic [141:0] tsvs;

  wds_repair_shift dut (
    .ck_core(ck_core),
    .rst_n  (rst_n),
    .load   (load),
    .fail1  (fail1),
    .fail2  (fail2),
    .lanes  (lanes),
    .tsvs   (tsvs)
  );

  // one clock with load, then one without and other positions on the
  // inputs, which the map in force must ignore
  task automatic take_map(int f1, int f2);
    fail1   = 8'(f1);
    fail2   = 8'(f2);
    load    = 1'b1;
    #1;
    ck_core = 1'b1;
    #1;
    ck_core = 1'b0;
    load    = 1'b0;
    fail1   = 8'(f1 + 37);
    fail2   = 8'(f2 + 91);
    #1;
    ck_core = 1'b1;
    #1;
    ck_core = 1'b0;
  endtask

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

  function automatic logic [141:0] expected(logic [139:0] value, int f1, int f2);
    logic [141:0] result;
    result = '0;
    for (int lane = 0; lane < 140; lane++) begin
      result[place(lane, f1, f2)] = value[lane];
    end
    return result;
  endfunction

  // every lane alone, then two random words
  task automatic check_every_lane(int f1, int f2);
    int target;
    take_map(f1, f2);
    for (int lane = 0; lane < 140; lane++) begin
      target = place(lane, f1, f2);
      expect_true(target < 142 && target != f1 && target != f2,
                  $sformatf("model puts lane %0d on %0d for (%0d,%0d)", lane, target, f1, f2));
      lanes = 140'(1) << lane;
      #1;
      expect_true(tsvs === 142'(1) << target,
                  $sformatf("lane %0d for (%0d,%0d): tsvs %h", lane, f1, f2, tsvs));
    end
    for (int word = 0; word < 2; word++) begin
      lanes = 140'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      #1;
      expect_true(tsvs === expected(lanes, f1, f2), $sformatf("word for (%0d,%0d)", f1, f2));
    end
  endtask

  int named [][2] = '{
    '{10, 11}, '{11, 10}, '{0, 1}, '{140, 141}, '{141, 140}, '{0, 141},
    '{5, 5}, '{0, 0}, '{141, 141}, '{139, 139},
    '{30, 90}, '{90, 30}, '{3, 140}, '{140, 3},
    '{255, 255}, '{142, 142}, '{142, 200}, '{255, 7}, '{7, 142}, '{141, 255}, '{0, 254}
  };

  initial begin
    // reset map: no failure
    #1;
    ck_core = 1'b1;
    #1;
    ck_core = 1'b0;
    rst_n   = 1'b1;
    lanes   = 140'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    #1;
    expect_true(tsvs === expected(lanes, 255, 255), "map after reset");

    for (int i = 0; i < named.size(); i++) begin
      check_every_lane(named[i][0], named[i][1]);
    end

    // all pairs up to 147, and the top values
    for (int f1 = 0; f1 < 150; f1++) begin
      for (int f2 = 0; f2 < 150; f2++) begin
        int value1;
        int value2;
        value1 = (f1 < 148) ? f1 : f1 + 106;
        value2 = (f2 < 148) ? f2 : f2 + 106;
        take_map(value1, value2);
        lanes = 140'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
        #1;
        expect_true(tsvs === expected(lanes, value1, value2), $sformatf("sweep (%0d,%0d)", value1, value2));
      end
    end

    $display("wds_repair_shift_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "wds_repair_shift_tb failed");
    end
    $finish;
  end

endmodule
