// ==========================================================================
// wds_cfg_xfer.sv : configuration image crossing, ring to core
// ==========================================================================
module wds_cfg_xfer #(
  parameter int WIDTH = 1
) (
  // ring side
  input  logic             ck_ring,
  input  logic             rst_ring_n,
  input  logic [WIDTH-1:0] image_live,
  input  logic             commit,
  input  logic             cfg_write,
  output logic             stale,
  output logic             busy,

  // core side
  input  logic             ck_core,
  input  logic             rst_core_n,
  input  logic             run,
  output logic [WIDTH-1:0] image,
  output logic             load,
  output logic             loaded
);

  typedef enum logic [1:0] {
    IDLE,
    SNAP,
    REQ,
    DROP
  } state_t;

  state_t           state;
  logic             req;
  logic             ack;
  logic             req_sync;
  logic             ack_sync;
  logic             loaded_sync;
  logic             commit_due;
  logic             dirty;
  logic             start;
  logic             take;
  logic [WIDTH-1:0] snapshot;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  wds_sync2 #(
    .WIDTH(2)
  ) u_sync_ring (
    .ck(ck_ring),
    .d ({ack, loaded}),
    .q ({ack_sync, loaded_sync})
  );

  // The core asks for an image for as long as it holds none.
  assign start = state == IDLE && !ack_sync && (commit_due || !loaded_sync);
  assign busy  = state != IDLE || commit_due;

  // A COMMIT is served from the edge after it was seen, and the snapshot one
  // edge later still. By then every write of a frame that came ahead of the
  // COMMIT has landed, also in node 4.
  always_ff @(posedge ck_ring) begin
    if (!rst_ring_n) begin
      state      <= IDLE;
      req        <= 1'b0;
      commit_due <= 1'b0;
      dirty      <= 1'b1;
      stale      <= 1'b1;
    end else begin
      case (state)
        IDLE:    state <= start ? SNAP : IDLE;
        SNAP:    state <= REQ;
        REQ:     state <= ack_sync ? DROP : REQ;
        default: state <= ack_sync ? DROP : IDLE;
      endcase

      req <= state == REQ && !ack_sync;

      if (commit) begin
        commit_due <= 1'b1;
      end else if (start) begin
        commit_due <= 1'b0;
      end

      if (state == SNAP) begin
        dirty <= cfg_write;
      end else if (cfg_write) begin
        dirty <= 1'b1;
      end

      if (cfg_write) begin
        stale <= 1'b1;
      end else if (state == REQ && ack_sync && !dirty) begin
        stale <= 1'b0;
      end
    end
  end

  // snapshot, stable while req is up
  always_ff @(posedge ck_ring) begin
    if (state == SNAP) begin
      snapshot <= image_live;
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

  // The image is taken only once every partition is out of reset, so that
  // none of them misses the load pulse.
  assign take = run && req_sync && !ack;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      ack    <= 1'b0;
      load   <= 1'b0;
      loaded <= 1'b0;
    end else begin
      load <= take;
      if (take) begin
        ack    <= 1'b1;
        loaded <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (take) begin
      image <= snapshot;
    end
  end

endmodule
