// ==========================================================================
// wds_sid_buf.sv : per-SID burst buffers with poison bits
// ==========================================================================
module wds_sid_buf
  import wds_pkg::*;
(
  input  logic                 ck,
  input  logic                 rst_n,

  // write issue
  input  logic                 mw_en,
  input  logic [1:0]           mw_sid,
  input  logic [DATA_BITS-1:0] mw_data,
  input  logic                 mw_poison,

  // read issue and bank mux
  input  logic                 mr_en,
  input  logic [1:0]           mr_sid,
  output logic [DATA_BITS-1:0] mr_data,
  output logic                 mr_poison
);

  logic [SIDS-1:0]          write;
  logic [SIDS-1:0]          read;
  logic [BUF_ADDR_BITS-1:0] wr_ptr    [SIDS];
  logic [BUF_ADDR_BITS-1:0] rd_ptr    [SIDS];
  logic [BUF_ADDR_BITS-1:0] addr      [SIDS];
  logic [BUF_DEPTH-1:0]     poison    [SIDS];
  logic [SIDS-1:0]          poison_rd;
  logic [DATA_BITS-1:0]     rdata     [SIDS];
  logic [SIDS-1:0]          select;

  // --------------------------------------------------------------------------
  // SRAM control
  // --------------------------------------------------------------------------
  // A write and a read of one SID never fall in one cycle, because the
  // partition does not pop and grant the same SID together.
  always_comb begin
    for (int s = 0; s < SIDS; s++) begin
      write[s] = mw_en && mw_sid == 2'(s);
      read[s]  = mr_en && mr_sid == 2'(s);
      addr[s]  = write[s] ? wr_ptr[s] : rd_ptr[s];
    end
  end

  wds_sram_64x256 u_sram0 (
    .ck   (ck),
    .ce   (write[0] | read[0]),
    .we   (write[0]),
    .addr (addr[0]),
    .wdata(mw_data),
    .rdata(rdata[0])
  );

  wds_sram_64x256 u_sram1 (
    .ck   (ck),
    .ce   (write[1] | read[1]),
    .we   (write[1]),
    .addr (addr[1]),
    .wdata(mw_data),
    .rdata(rdata[1])
  );

  wds_sram_64x256 u_sram2 (
    .ck   (ck),
    .ce   (write[2] | read[2]),
    .we   (write[2]),
    .addr (addr[2]),
    .wdata(mw_data),
    .rdata(rdata[2])
  );

  wds_sram_64x256 u_sram3 (
    .ck   (ck),
    .ce   (write[3] | read[3]),
    .we   (write[3]),
    .addr (addr[3]),
    .wdata(mw_data),
    .rdata(rdata[3])
  );

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge ck) begin
    for (int s = 0; s < SIDS; s++) begin
      if (!rst_n) begin
        wr_ptr[s] <= '0;
        rd_ptr[s] <= '0;
      end else begin
        if (write[s]) begin
          wr_ptr[s] <= wr_ptr[s] + 1'b1;
        end
        if (read[s]) begin
          rd_ptr[s] <= rd_ptr[s] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Poison bits
  // --------------------------------------------------------------------------
  // The bit is taken on the read edge itself, because the read pointer steps
  // on that edge and would otherwise name the next entry.
  always_ff @(posedge ck) begin
    for (int s = 0; s < SIDS; s++) begin
      if (write[s]) begin
        poison[s][wr_ptr[s]] <= mw_poison;
      end
      if (read[s]) begin
        poison_rd[s] <= poison[s][rd_ptr[s]];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank mux
  // --------------------------------------------------------------------------
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      select <= '0;
    end else if (mr_en) begin
      select <= SIDS'(1) << mr_sid;
    end
  end

  always_comb begin
    mr_data   = '0;
    mr_poison = 1'b0;
    for (int s = 0; s < SIDS; s++) begin
      mr_data   = mr_data | ({DATA_BITS{select[s]}} & rdata[s]);
      mr_poison = mr_poison | (select[s] & poison_rd[s]);
    end
  end

endmodule
