// ==========================================================================
// wds_ring_blk.sv : register ring node 0, block registers
// ==========================================================================
module wds_ring_blk
  import wds_pkg::*;
(
  input  logic                       ck,
  input  logic                       rst_n,

  // ring
  input  logic [7:0]                 ring_in,
  output logic [7:0]                 ring_out,

  // status
  input  logic                       stale,
  input  logic                       busy,
  input  logic                       loaded,

  // configuration
  output logic [3:0]                 sched_last,
  output logic                       poison_en,
  output logic [4*SCHED_ENTRIES-1:0] sched_mask,
  output logic                       commit,
  output logic                       cfg_write
);

  localparam logic [2:0] NODE      = 3'd0;

  // frame bytes
  localparam logic [1:0] HEAD      = 2'd0;
  localparam logic [1:0] ADDR      = 2'd1;
  localparam logic [1:0] DATA      = 2'd2;

  // register map
  localparam logic [7:0] SCHED_LEN = 8'h00;
  localparam logic [7:0] POISON_EN = 8'h01;
  localparam logic [7:0] COMMIT    = 8'h02;
  localparam logic [7:0] STATUS    = 8'h03;
  localparam logic [3:0] MASK_PAGE = 4'h1;

  logic [1:0] position;
  logic       own;
  logic       own_write;
  logic       head;
  logic       hit;
  logic       data_byte;
  logic       write;
  logic [7:0] address;
  logic [7:0] read_value;

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------
  assign head      = position == HEAD && ring_in[7];
  assign hit       = head && ring_in[5:3] == NODE && !ring_in[2];
  assign data_byte = position == DATA;
  assign write     = data_byte && own && own_write;

  // Byte 1 passes unchanged, so it still sits in the output register while
  // byte 2 arrives.
  assign address   = ring_out;

  always_ff @(posedge ck) begin
    if (!rst_n) begin
      position  <= HEAD;
      own       <= 1'b0;
      own_write <= 1'b0;
      ring_out  <= '0;
    end else begin
      case (position)
        HEAD:    position <= ring_in[7] ? ADDR : HEAD;
        ADDR:    position <= DATA;
        default: position <= HEAD;
      endcase

      if (head) begin
        own       <= hit;
        own_write <= ring_in[6];
      end

      if (hit) begin
        ring_out <= ring_in | 8'h04;
      end else if (data_byte && own && !own_write) begin
        ring_out <= read_value;
      end else begin
        ring_out <= ring_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      sched_last <= 4'hf;
      poison_en  <= 1'b1;
      sched_mask <= '1;
    end else if (write) begin
      if (address == SCHED_LEN) begin
        sched_last <= ring_in[3:0];
      end
      if (address == POISON_EN) begin
        poison_en <= ring_in[0];
      end
      // Each entry is written through its own decode. Yosys writes a
      // variable part-select back as a shift with a negative base, which
      // the Verilator model reads as zero above entry 0.
      if (address[7:4] == MASK_PAGE) begin
        for (int e = 0; e < SCHED_ENTRIES; e++) begin
          if (address[3:0] == 4'(e)) begin
            sched_mask[4*e +: 4] <= ring_in[3:0];
          end
        end
      end
    end
  end

  assign commit    = write && address == COMMIT;
  assign cfg_write = write && (address == SCHED_LEN || address == POISON_EN || address[7:4] == MASK_PAGE);

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    if (address == SCHED_LEN) begin
      read_value[3:0] = sched_last;
    end
    if (address == POISON_EN) begin
      read_value[0] = poison_en;
    end
    if (address == STATUS) begin
      read_value[2:0] = {loaded, busy, stale};
    end
    if (address[7:4] == MASK_PAGE) begin
      read_value[3:0] = sched_mask[4*address[3:0] +: 4];
    end
  end

endmodule
