// ==========================================================================
// wds_slot_timer.sv : burst-slot phase and die-schedule mask
// ==========================================================================
module wds_slot_timer
  import wds_pkg::*;
(
  input  logic                       ck,
  input  logic                       rst_n,

  // core image
  input  logic                       loaded,
  input  logic [4*SCHED_ENTRIES-1:0] image_mask,
  input  logic [3:0]                 image_last,

  // to every partition
  output logic                       slot_phase,
  output logic [3:0]                 slot_mask,
  output logic                       slot_ok
);

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------
  // The partition samples slot_* at edge n and launches beat 0 at
  // n + 1 + LATENCY. The output register loads one edge before the partition
  // samples it and the entry register one edge before that, so the entry
  // register loaded at edge j describes the beat launched at j + LEAD.
  // Both stages leave reset at edge R + 2, so their reset values are what
  // edge R + 1 loads in a timer whose entry 0 starts at beat R + 2.
  localparam int LEAD            = LATENCY + 3;
  localparam int RESET_ENTRY     = (LEAD - 1) / 2;
  localparam bit RESET_PHASE     = 1'((LEAD + 1) % 2);
  localparam bit RESET_OUT_PHASE = 1'(LEAD % 2);

  logic                       phase;
  logic [3:0]                 entry;
  logic [3:0]                 last;
  logic                       at_last;
  logic [4*SCHED_ENTRIES-1:0] table_mask;
  logic                       table_ok;

  // --------------------------------------------------------------------------
  // Schedule in force
  // --------------------------------------------------------------------------
  // Entry and length change only on edges where phase is 1, so the wrap
  // compare is taken one edge ahead, off the wide enable of the table.
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      phase      <= RESET_PHASE;
      entry      <= 4'(RESET_ENTRY);
      last       <= 4'(SCHED_ENTRIES - 1);
      at_last    <= 1'(RESET_ENTRY == SCHED_ENTRIES - 1);
      table_mask <= '1;
      table_ok   <= 1'b0;
    end else begin
      phase   <= ~phase;
      at_last <= entry == last;

      // next beat opens a group 0 burst slot
      if (phase) begin
        if (at_last) begin
          entry <= '0;
          if (loaded) begin
            table_mask <= image_mask;
            last       <= image_last;
            table_ok   <= 1'b1;
          end
        end else begin
          entry <= entry + 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  always_ff @(posedge ck) begin
    if (!rst_n) begin
      slot_phase <= RESET_OUT_PHASE;
      slot_mask  <= '1;
      slot_ok    <= 1'b0;
    end else begin
      slot_phase <= phase;
      slot_mask  <= table_mask[4*entry +: 4];
      slot_ok    <= table_ok;
    end
  end

endmodule
