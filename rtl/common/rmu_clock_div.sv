// AXI clock, the core clock gated by the chip's one-in-two AXI enable.
module rmu_clock_div (
  input  logic clk,
  input  logic axi_clk_en,
  input  logic test_mode,
  output logic axi_clk
);

  rmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
