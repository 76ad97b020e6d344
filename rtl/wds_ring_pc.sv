// ==========================================================================
// wds_ring_pc.sv : register ring node of one partition
// ==========================================================================
module wds_ring_pc #(
  parameter int NODE = 1
) (
  input  logic            ck,
  input  logic            rst_n,

  // ring
  input  logic [7:0]      ring_in,
  output logic [7:0]      ring_out,

  // status
  input  logic [7:0]      par_err,

  // configuration, G0_F1 G0_F2 G1_F1 G1_F2 by address
  output logic [3:0][7:0] repair,
  output logic            cfg_write
);

  // frame bytes
  localparam logic [1:0] HEAD    = 2'd0;
  localparam logic [1:0] ADDR    = 2'd1;
  localparam logic [1:0] DATA    = 2'd2;

  // register map
  localparam logic [5:0] REPAIR  = 6'h00;
  localparam logic [7:0] PAR_ERR = 8'h08;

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
  assign hit       = head && ring_in[5:3] == 3'(NODE) && !ring_in[2];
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
      repair <= '1;
    end else if (write && address[7:2] == REPAIR) begin
      repair[address[1:0]] <= ring_in;
    end
  end

  assign cfg_write = write && address[7:2] == REPAIR;

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    if (address[7:2] == REPAIR) begin
      read_value = repair[address[1:0]];
    end
    if (address == PAR_ERR) begin
      read_value = par_err;
    end
  end

endmodule
