// ==========================================================================
// wds_sid_buf_wdata_check.sv : SRAM write-data gates of the SID buffer
// ==========================================================================
module wds_sid_buf_wdata_check
  import wds_pkg::*;
(
  // Registers on gclk hold the value of the last step. The prover's script
  // turns them into state of its own global clock, so gclk is left unread.
  input  logic                 gclk,
  input  logic                 ck,
  input  logic                 rst_n,
  input  logic                 mw_en,
  input  logic [1:0]           mw_sid,
  input  logic [DATA_BITS-1:0] mw_data,
  input  logic                 mw_poison,
  input  logic                 mr_en,
  input  logic [1:0]           mr_sid
);

  // ------------------------------------------------------------------------
  // buffer under check
  // ------------------------------------------------------------------------
  logic [DATA_BITS-1:0] mr_data;
  logic                 mr_poison;

  wds_sid_buf u_buf (
    .ck       (ck),
    .rst_n    (rst_n),
    .mw_en    (mw_en),
    .mw_sid   (mw_sid),
    .mw_data  (mw_data),
    .mw_poison(mw_poison),
    .mr_en    (mr_en),
    .mr_sid   (mr_sid),
    .mr_data  (mr_data),
    .mr_poison(mr_poison)
  );

  // pins of the four macros
  logic [SIDS-1:0]      sram_we;
  logic [DATA_BITS-1:0] sram_wd [SIDS];

  assign sram_we    = {u_buf.u_sram3.u_ram.we_in, u_buf.u_sram2.u_ram.we_in,
                       u_buf.u_sram1.u_ram.we_in, u_buf.u_sram0.u_ram.we_in};
  assign sram_wd[0] = u_buf.u_sram0.u_ram.wd_in;
  assign sram_wd[1] = u_buf.u_sram1.u_ram.wd_in;
  assign sram_wd[2] = u_buf.u_sram2.u_ram.wd_in;
  assign sram_wd[3] = u_buf.u_sram3.u_ram.wd_in;

  // write and read enables decoded from the ports
  logic [SIDS-1:0] write;
  logic [SIDS-1:0] read;

  always_comb begin
    for (int s = 0; s < SIDS; s++) begin
      write[s] = mw_en && mw_sid == 2'(s);
      read[s]  = mr_en && mr_sid == 2'(s);
    end
  end

  // ------------------------------------------------------------------------
  // clock edges and held inputs
  // ------------------------------------------------------------------------
  localparam int INPUT_BITS = DATA_BITS + 8;

  logic                  first = 1'b1;
  logic                  ck_past;
  logic [INPUT_BITS-1:0] inputs;
  logic [INPUT_BITS-1:0] inputs_past;
  logic                  ck_edge;

  assign inputs  = {rst_n, mw_en, mw_sid, mw_data, mw_poison, mr_en, mr_sid};
  assign ck_edge = !first && !ck_past && ck;

  always_ff @(posedge gclk) begin
    first       <= 1'b0;
    ck_past     <= ck;
    inputs_past <= inputs;
  end

  // Registers on ck launch every input, so each may change only in a step
  // where ck rises.
  always_comb begin
    if (!first && !ck_edge) begin
      assume (inputs == inputs_past);
    end
  end

  // ------------------------------------------------------------------------
  // write data at each edge
  // ------------------------------------------------------------------------
  // A macro samples its pins at an edge as they stood in the step before
  // it, so each edge checks the pins and ports of that step.
  for (genvar s = 0; s < SIDS; s++) begin : sram
    logic                 we_sampled;
    logic                 write_sampled;
    logic                 read_sampled;
    logic [DATA_BITS-1:0] wd_sampled;
    logic [DATA_BITS-1:0] data_sampled;

    always_ff @(posedge gclk) begin
      we_sampled    <= sram_we[s];
      write_sampled <= write[s];
      read_sampled  <= read[s];
      wd_sampled    <= sram_wd[s];
      data_sampled  <= mw_data;
    end

    always_comb begin
      write_pin: assert (sram_we[s] == write[s]);
      if (ck_edge && we_sampled) begin
        data_at_write: assert (wd_sampled == data_sampled);
      end
      if (ck_edge && !write_sampled) begin
        zero_without_write: assert (wd_sampled == '0);
      end
    end

`ifdef COVER
    // a write, an idle edge and a read, each with data on mw_data
    always_comb begin
      if (ck_edge && data_sampled != '0) begin
        written: cover (we_sampled);
        idle: cover (!write_sampled && !read_sampled);
        read_alone: cover (read_sampled && !write_sampled);
      end
    end
`endif
  end

endmodule
