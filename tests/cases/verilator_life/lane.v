// Lane 1 of the top's ingress cut down to its valid register, in plain Verilog.
module ingress_cut (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire [1:0] req_valid,
  input  wire       req_hdr1,
  output wire       in_valid,
  output wire       in_hdr
);

  reg  rst_top_q;
  reg  in_valid_q;
  reg  in_valid_copy;
  reg  enable_latch;
  reg  in_hdr_q;
  wire in_valid_d = rst_top_q & req_valid[1];
  wire hdr_clk = clk & enable_latch;

  // VALID REGISTER
  // A second register loads the same D net, as the second flop of the
  // Liberty-made cell model does. With one load Verilator folds the AND into
  // the register and the fault does not show.
  always @(posedge clk) rst_top_q <= rst_n;
  always @(posedge clk) in_valid_q <= in_valid_d;
  always @(posedge clk) in_valid_copy <= in_valid_d;
  assign in_valid = in_valid_q;

  // GATED HEADER REGISTER
  always @(clk or req_valid or scan_en) if (!clk) enable_latch = req_valid[1] | scan_en;
  always @(posedge hdr_clk) in_hdr_q <= req_hdr1;
  assign in_hdr = in_hdr_q;

endmodule
