// Lane 1 of the top's ingress cut down to its valid register, in ASAP7 cells.
module ingress_cut (clk, rst_n, scan_en, req_valid, req_hdr1, in_valid, in_hdr);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] req_valid;
  input req_hdr1;
  output in_valid;
  output in_hdr;
  wire _11217_;
  wire _25463_;
  wire _12982_;
  wire _00067_;
  wire hdr_clk;
  wire hdr_n;

  // VALID REGISTER
  SDFHx4_ASAP7_75t_L \rst_top_q$_DFF_P_ (.CLK(clk), .D(rst_n), .QN(_11217_), .SE(scan_en), .SI(1'b0));
  INVx4_ASAP7_75t_R _48056_ (.A(_11217_), .Y(_25463_));
  AND2x2_ASAP7_75t_R _56779_ (.A(_25463_), .B(req_valid[1]), .Y(_12982_));
  SDFHx3_ASAP7_75t_L \u_ingress1.in_valid$_SDFF_PN0_ (.CLK(clk), .D(_12982_), .QN(_00067_), .SE(scan_en), .SI(1'b0));
  INVx2_ASAP7_75t_R _53750_ (.A(_00067_), .Y(in_valid));

  // GATED HEADER REGISTER
  // The clock gate takes its enable from the bench's falling-edge output,
  // which puts the bench process into the simulator's 'act' region.
  ICGx4_ASAP7_75t_R hdr_gate (.CLK(clk), .ENA(req_valid[1]), .SE(scan_en), .GCLK(hdr_clk));
  SDFHx1_ASAP7_75t_L \u_ingress1.in_hdr[0]$_DFF_P_ (.CLK(hdr_clk), .D(req_hdr1), .QN(hdr_n), .SE(scan_en), .SI(1'b0));
  INVx2_ASAP7_75t_R hdr_out (.A(hdr_n), .Y(in_hdr));
endmodule
