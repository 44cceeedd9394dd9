// Integrated clock gate of the kit behind a wrapper.
module rmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x4 cell keeps the output slew under 60 ps up to about 14 fF at SS,
  // against about 7 fF for the x1, so the first buffer of the gated branch
  // may sit a short wire away.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
