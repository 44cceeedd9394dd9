// Two-flop reset synchronizer with synchronous assertion and release.
module rmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] sync_q;

  // Assertion is sampled too, because no scan flop of the kit has an
  // asynchronous reset, so rst_n must stay low for two clk cycles.
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n};
  end

  // Held inactive in test mode, so that scan never depends on rst_n or on the
  // values shifted through these two flops.
  assign rst_sync_n = sync_q[1] | test_mode;

endmodule
