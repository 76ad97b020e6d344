// ==========================================================================
// replay_pc.sv : partition stand-in replaying recorded SRAM-side outputs
// ==========================================================================
`timescale 1ns/1ps
module wds_pc (
  input  wire         ck_core,
  input  wire         rst_core_n,
  input  wire         ck_wr,
  input  wire         rst_wr_n,
  input  wire         scan_en,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out,
  input  wire         hw_vld,
  output wire         hw_rdy,
  input  wire [1:0]   hw_sid,
  input  wire [255:0] hw_data,
  input  wire [7:0]   hw_par,
  input  wire         cmd_vld,
  input  wire         cmd_op,
  input  wire [1:0]   cmd_sid,
  input  wire [1:0]   rsv,
  output wire         cmd_rdy,
  input  wire         slot_phase,
  input  wire [3:0]   slot_mask,
  input  wire         slot_ok,
  input  wire         cfg_load,
  input  wire         cfg_poison_en,
  input  wire [7:0]   cfg_g0_f1,
  input  wire [7:0]   cfg_g0_f2,
  input  wire [7:0]   cfg_g1_f1,
  input  wire [7:0]   cfg_g1_f2,
  output wire [7:0]   sts_par_err,
  output wire         mw_en,
  output wire [1:0]   mw_sid,
  output wire [255:0] mw_data,
  output wire         mw_poison,
  output wire         mr_en,
  output wire [1:0]   mr_sid,
  input  wire [255:0] mr_data,
  input  wire         mr_poison,
  output wire [141:0] tsv_g0,
  output wire [141:0] tsv_g1
);

  // one recorded cycle: mw_en, mw_sid, mw_poison, mr_en, mr_sid, mw_data
  localparam int WIDTH = 264;
  localparam int DEPTH = 1 << 16;

  logic [WIDTH-1:0] cycles [DEPTH];
  logic [WIDTH-1:0] now;
  int edges = 0;
  int last = -1;

  // The recorded cycle n holds what the partition drives after its nth
  // clock edge. The SDF's clock-to-output paths of this module delay it.
  initial begin
    string folder, name;
    int fd;
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name.getc(i) == ".") begin
        name = name.substr(i + 1, name.len() - 1);
        break;
      end
    if (!$value$plusargs("replay=%s", folder))
      $fatal(1, "REPLAY no +replay=FOLDER");
    fd = $fopen({folder, "/", name, ".hex"}, "r");
    if (fd == 0)
      $fatal(1, "REPLAY no file %s/%s.hex", folder, name);
    $fclose(fd);
    for (int i = 0; i < DEPTH; i++)
      cycles[i] = 'x;
    $readmemh({folder, "/", name, ".hex"}, cycles);
    for (int i = 0; i < DEPTH; i++)
      if (cycles[i] !== {WIDTH{1'bx}}) last = i;
    $display("REPLAY_LOAD %m %0d", last + 1);
    now = cycles[0];
  end

  always @(posedge ck_core) begin
    edges++;
    if (edges > last)
      $fatal(1, "REPLAY %m: edge %0d beyond the %0d recorded cycles", edges, last + 1);
    now = cycles[edges];
  end

  final $display("REPLAY_EDGES %m %0d", edges);

  assign mw_en     = now[263];
  assign mw_sid    = now[262:261];
  assign mw_poison = now[260];
  assign mr_en     = now[259];
  assign mr_sid    = now[258:257];
  assign mw_data   = now[255:0];

  // outputs the SRAM side never reads
  assign scan_out    = '0;
  assign hw_rdy      = 1'b0;
  assign cmd_rdy     = 1'b0;
  assign sts_par_err = '0;
  assign tsv_g0      = '0;
  assign tsv_g1      = '0;

endmodule
