// ==========================================================================
// wds_cmd_in.sv : west-edge command registers and command ready
// ==========================================================================
module wds_cmd_in (
  input  logic            ck,
  input  logic            rst_n,

  // top ports, one lane a PC
  input  logic [3:0]      cmd_vld,
  input  logic [3:0]      cmd_op,
  input  logic [3:0][1:0] cmd_sid,
  input  logic [3:0][1:0] rsv,
  output logic            cmd_rdy,

  // partitions
  input  logic [3:0]      pc_rdy,
  output logic [3:0]      pc_vld,
  output logic [3:0]      pc_op,
  output logic [3:0][1:0] pc_sid,
  output logic [3:0][1:0] pc_rsv
);

  // --------------------------------------------------------------------------
  // Command ready
  // --------------------------------------------------------------------------
  // The top's own reset term drops cmd_rdy on the first edge of a core
  // reset, before the partitions have seen it.
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      cmd_rdy <= 1'b0;
    end else begin
      cmd_rdy <= &pc_rdy;
    end
  end

  // --------------------------------------------------------------------------
  // West-edge stage
  // --------------------------------------------------------------------------
  always_ff @(posedge ck) begin
    if (!cmd_rdy) begin
      pc_vld <= '0;
      pc_op  <= '0;
      pc_sid <= '0;
      pc_rsv <= '0;
    end else begin
      pc_vld <= cmd_vld;
      pc_op  <= cmd_op;
      pc_sid <= cmd_sid;
      pc_rsv <= rsv;
    end
  end

endmodule
