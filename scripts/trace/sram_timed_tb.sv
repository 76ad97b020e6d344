// ==========================================================================
// sram_timed_tb.sv : routed top on a replayed workload, SRAM pins counted
// ==========================================================================
`timescale 1ns/1ps
module sram_timed_tb;

  logic ck_core    = 1'b0;
  logic rst_core_n = 1'b0;

  // Inputs that reach no SRAM pin are held low, scan_en among them, so
  // that every scan flop takes its functional input.
  wds_top dut (
    .ck_core   (ck_core),
    .rst_core_n(rst_core_n),
    .ck_wr0    (1'b0), .rst_wr0_n(1'b0), .hw0_vld(1'b0), .hw0_sid('0), .hw0_data('0), .hw0_par('0),
    .ck_wr1    (1'b0), .rst_wr1_n(1'b0), .hw1_vld(1'b0), .hw1_sid('0), .hw1_data('0), .hw1_par('0),
    .ck_wr2    (1'b0), .rst_wr2_n(1'b0), .hw2_vld(1'b0), .hw2_sid('0), .hw2_data('0), .hw2_par('0),
    .ck_wr3    (1'b0), .rst_wr3_n(1'b0), .hw3_vld(1'b0), .hw3_sid('0), .hw3_data('0), .hw3_par('0),
    .cmd0_vld  (1'b0), .cmd0_op(1'b0), .cmd0_sid('0), .rsv0('0),
    .cmd1_vld  (1'b0), .cmd1_op(1'b0), .cmd1_sid('0), .rsv1('0),
    .cmd2_vld  (1'b0), .cmd2_op(1'b0), .cmd2_sid('0), .rsv2('0),
    .cmd3_vld  (1'b0), .cmd3_op(1'b0), .cmd3_sid('0), .rsv3('0),
    .ck_ring   (1'b0), .rst_ring_n(1'b0), .ring_i('0),
    .scan_en   (1'b0), .scan_in('0),
    .hw0_rdy(), .hw1_rdy(), .hw2_rdy(), .hw3_rdy(), .cmd_rdy(), .ring_o(), .scan_out(),
    .tsv0_g0(), .tsv0_g1(), .tsv1_g0(), .tsv1_g1(), .tsv2_g0(), .tsv2_g1(), .tsv3_g0(), .tsv3_g1()
  );

  // ck_core and rst_core_n as the workload drove them, then the end time
  initial begin
    string folder;
    int fd, count;
    longint at_ps, end_ps;
    logic ck, rst;
    if (!$value$plusargs("replay=%s", folder))
      $fatal(1, "REPLAY no +replay=FOLDER");
    fd = $fopen({folder, "/ports.txt"}, "r");
    if (fd == 0)
      $fatal(1, "REPLAY no file %s/ports.txt", folder);
    if ($fscanf(fd, "end %d\n", end_ps) != 1)
      $fatal(1, "REPLAY ports.txt has no end line");
    while ($fscanf(fd, "%d %b %b\n", at_ps, ck, rst) == 3) begin
      if (at_ps * 1.0e-3 > $realtime)
        #(at_ps * 1.0e-3 - $realtime);
      ck_core    = ck;
      rst_core_n = rst;
      count++;
    end
    $fclose(fd);
    #(end_ps * 1.0e-3 - $realtime);
    $display("REPLAY_PORTS %0d changes, end %.4f", count, $realtime);
    $finish;
  end

endmodule

// ==========================================================================
// sram_pin_counter : settled transitions at each wd_in and addr_in bit
// ==========================================================================
// Changes within one time step settle before they count, so a zero-width
// glitch makes no transition. A bit counts only between known values, so
// X to 0 or 1 counts nothing and 0 to X to 1 counts one.
module sram_pin_counter (
  input wire [5:0]   addr_in,
  input wire [255:0] wd_in
);
  localparam int PINS = 262;

  wire [PINS-1:0] pins = {addr_in, wd_in};
  logic    known   [PINS];
  logic    latest  [PINS];
  realtime changed [PINS];
  longint  flips   [PINS];
  longint  unknown [PINS];

  initial
    for (int i = 0; i < PINS; i++) begin
      known[i]   = 1'bx;
      latest[i]  = 1'bx;
      changed[i] = -1.0;
      flips[i]   = 0;
      unknown[i] = 0;
    end

  function automatic void settle(int i);
    if (latest[i] === 1'b0 || latest[i] === 1'b1) begin
      if ((known[i] === 1'b0 || known[i] === 1'b1) && latest[i] !== known[i])
        flips[i]++;
      known[i] = latest[i];
    end else if (known[i] === 1'b0 || known[i] === 1'b1) begin
      unknown[i]++;
    end
  endfunction

  for (genvar i = 0; i < PINS; i++) begin : pin
    always @(pins[i]) begin
      if ($realtime != changed[i])
        settle(i);
      latest[i]  = pins[i];
      changed[i] = $realtime;
    end
  end

  final begin
    static longint wd = 0, addr = 0, wd_unknown = 0, addr_unknown = 0;
    for (int i = 0; i < PINS; i++) begin
      settle(i);
      if (i < 256) begin
        wd += flips[i];
        wd_unknown += unknown[i];
      end else begin
        addr += flips[i];
        addr_unknown += unknown[i];
      end
    end
    $display("SRAM_TIMED %m %0d %0d %0d %0d %0d %.4f", PINS, wd, addr, wd_unknown, addr_unknown, $realtime);
  end
endmodule

bind fakeram7_64x256 sram_pin_counter u_sram_pin_counter (.addr_in(addr_in), .wd_in(wd_in));
