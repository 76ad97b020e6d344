// ==========================================================================
// wds_sync2_late.sv : simulation synchronizer with late first stages
// ==========================================================================
module wds_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             ck,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // A bit whose first stage differs from its input waits 0, 1 or 2 more
  // edges, drawn when the difference is first seen, so a crossing takes
  // 2 to 4 edges. An input that returns to the old value ends the wait.
  // The stage only ever takes the present input, so values keep their order.
  initial begin
    int unsigned seed;
    int unsigned late [WIDTH];
    bit          waiting [WIDTH];
    string       name;

    // seed of the bench, mixed with the instance path
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    foreach (name[i])
      seed = (seed ^ name[i]) * 32'd16777619;
    void'($urandom(seed));

    foreach (waiting[i])
      waiting[i] = 1'b0;

    forever begin
      @(posedge ck);
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] === meta[i]) begin
          waiting[i] = 1'b0;
        end else begin
          if (!waiting[i]) begin
            late[i]    = $urandom_range(2, 0);
            waiting[i] = 1'b1;
          end
          if (late[i] == 0) begin
            meta[i]    <= d[i];
            waiting[i] = 1'b0;
          end else begin
            late[i]--;
          end
        end
      end
      q <= meta;
    end
  end

endmodule
