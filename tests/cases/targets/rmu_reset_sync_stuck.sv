// Reset synchronizer whose output never asserts, so that no register of the design is reset.
module rmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  assign rst_sync_n = 1'b1;

endmodule
