// Self-checking top-level testbench of the remote mapping unit.
module rmu_tb;

  import rmu_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         axi_clk_en;
  logic [31:0]  scan_out;
  logic [1:0]   req_valid;
  logic [127:0] req_hdr0;
  logic [127:0] req_hdr1;
  logic [1:0]   req_credit;
  logic [1:0]   xlt_valid;
  logic [127:0] xlt_hdr0;
  logic [127:0] xlt_hdr1;
  logic [1:0]   xlt_credit;
  logic [1:0]   cpl_valid;
  logic [7:0]   cpl_handle0;
  logic [7:0]   cpl_handle1;
  logic         ptw_req_valid;
  logic         ptw_req_ready;
  logic [40:0]  ptw_req_line;
  logic [3:0]   ptw_req_id;
  logic         ptw_rsp_valid;
  logic [3:0]   ptw_rsp_id;
  logic [511:0] ptw_rsp_data;
  logic         ptw_rsp_err;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  // CLOCK AND WATCHDOG
  real    half_period;
  longint watchdog;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", half_period)) begin
      half_period = 1.0;
    end
    half_period = half_period / 2.0;
    if (!$value$plusargs("watchdog=%d", watchdog)) begin
      watchdog = 200000;
    end
    forever begin
      #(half_period);
      clk = 1'b1;
      cycle += 1;
      -> rising;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // DESIGN
  rmu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_hdr0      (req_hdr0),
    .req_hdr1      (req_hdr1),
    .req_credit    (req_credit),
    .xlt_valid     (xlt_valid),
    .xlt_hdr0      (xlt_hdr0),
    .xlt_hdr1      (xlt_hdr1),
    .xlt_credit    (xlt_credit),
    .cpl_valid     (cpl_valid),
    .cpl_handle0   (cpl_handle0),
    .cpl_handle1   (cpl_handle1),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (ptw_req_ready),
    .ptw_req_line  (ptw_req_line),
    .ptw_req_id    (ptw_req_id),
    .ptw_rsp_valid (ptw_rsp_valid),
    .ptw_rsp_id    (ptw_rsp_id),
    .ptw_rsp_data  (ptw_rsp_data),
    .ptw_rsp_err   (ptw_rsp_err),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  // AGENTS
  rmu_tb_tests u_tests (
    .rst_n (rst_n)
  );

  rmu_tb_west u_west (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_hdr0   (req_hdr0),
    .req_hdr1   (req_hdr1),
    .req_credit (req_credit)
  );

  rmu_tb_east u_east (
    .clk         (clk),
    .rst_n       (rst_n),
    .xlt_valid   (xlt_valid),
    .xlt_hdr0    (xlt_hdr0),
    .xlt_hdr1    (xlt_hdr1),
    .xlt_credit  (xlt_credit),
    .cpl_valid   (cpl_valid),
    .cpl_handle0 (cpl_handle0),
    .cpl_handle1 (cpl_handle1)
  );

  rmu_tb_ptw u_ptw (
    .clk           (clk),
    .rst_n         (rst_n),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (ptw_req_ready),
    .ptw_req_line  (ptw_req_line),
    .ptw_req_id    (ptw_req_id),
    .ptw_rsp_valid (ptw_rsp_valid),
    .ptw_rsp_id    (ptw_rsp_id),
    .ptw_rsp_data  (ptw_rsp_data),
    .ptw_rsp_err   (ptw_rsp_err)
  );

  rmu_tb_axi u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

endmodule
