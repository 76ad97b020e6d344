// ==========================================================================
// wds_sts_xfer.sv : status crossing, core to ring
// ==========================================================================
module wds_sts_xfer #(
  parameter int WIDTH = 1
) (
  // core side
  input  logic             ck_core,
  input  logic [WIDTH-1:0] status,

  // ring side
  input  logic             ck_ring,
  input  logic             rst_ring_n,
  output logic [WIDTH-1:0] status_ring
);

  logic             req;
  logic             ack;
  logic             req_sync;
  logic             ack_sync;
  logic [WIDTH-1:0] snapshot;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  wds_sync2 u_sync_ring (
    .ck(ck_ring),
    .d (ack),
    .q (ack_sync)
  );

  always_ff @(posedge ck_ring) begin
    if (!rst_ring_n) begin
      req <= 1'b0;
    end else begin
      req <= !ack_sync;
    end
  end

  always_ff @(posedge ck_ring) begin
    if (!rst_ring_n) begin
      status_ring <= '0;
    end else if (req && ack_sync) begin
      status_ring <= snapshot;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  wds_sync2 u_sync_core (
    .ck(ck_core),
    .d (req),
    .q (req_sync)
  );

  // The core side has no reset. A core reset must not cut a handshake in
  // which the ring is still copying the snapshot, and the acknowledge
  // settles from any start value within three edges.
  always_ff @(posedge ck_core) begin
    ack <= req_sync;
    if (req_sync && !ack) begin
      snapshot <= status;
    end
  end

endmodule
