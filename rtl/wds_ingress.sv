// ==========================================================================
// wds_ingress.sv : FIFO pop to SID buffer write, poison
// ==========================================================================
module wds_ingress
  import wds_pkg::*;
(
  input  logic                 ck_core,
  input  logic                 rst_n,

  // host FIFO head
  input  logic                 pop,
  input  logic [1:0]           head_sid,
  input  logic [DATA_BITS-1:0] head_data,
  input  logic                 head_perr,

  // configuration image
  input  logic                 cfg_load,
  input  logic                 cfg_poison_en,

  // write to the SID buffer
  output logic                 mw_en,
  output logic [1:0]           mw_sid,
  output logic [DATA_BITS-1:0] mw_data,
  output logic                 mw_poison,

  // status
  output logic [7:0]           sts_par_err
);

  logic poison_en;
  logic err_popped;

  // poison enable
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      poison_en <= 1'b1;
    end else if (cfg_load) begin
      poison_en <= cfg_poison_en;
    end
  end

  // write issue
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      mw_en     <= 1'b0;
      mw_sid    <= 2'b00;
      mw_poison <= 1'b0;
    end else begin
      mw_en <= pop;
      if (pop) begin
        mw_sid    <= head_sid;
        mw_poison <= head_perr & poison_en;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (pop) begin
      mw_data <= head_data;
    end
  end

  // parity error count, saturating
  // The count steps a cycle after the pop, which keeps the read mux off the
  // adder. The status is read far slower than that.
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      err_popped <= 1'b0;
    end else begin
      err_popped <= pop & head_perr;
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      sts_par_err <= 8'd0;
    end else if (err_popped && !(&sts_par_err)) begin
      sts_par_err <= sts_par_err + 8'd1;
    end
  end

endmodule
