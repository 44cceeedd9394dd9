// Four-state run of rmu_top from reset, with no control output allowed to be unknown.
`timescale 1ns/1ps
module x_check_tb;

  localparam int CYCLES = 1200;
  localparam int RESET_CYCLES = 16;

  // CLOCK, AXI PHASE AND RESET
  logic clk = 1'b0;
  logic axi_clk_en = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  // PORTS
  logic [1:0]   req_valid = '0;
  logic [127:0] req_hdr0 = '0;
  logic [127:0] req_hdr1 = '0;
  logic [1:0]   req_credit;
  logic [1:0]   xlt_valid;
  logic [127:0] xlt_hdr0;
  logic [127:0] xlt_hdr1;
  logic [1:0]   xlt_credit = '0;
  logic [1:0]   cpl_valid = '0;
  logic         ptw_req_valid;
  logic [45:0]  ptw_req_line;
  logic [3:0]   ptw_req_id;
  logic         ptw_rsp_valid = 1'b0;
  logic [3:0]   ptw_rsp_id = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [31:0]  scan_out;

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
    .cpl_handle0   (8'd0),
    .cpl_handle1   (8'd0),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (1'b1),
    .ptw_req_line  (ptw_req_line),
    .ptw_req_id    (ptw_req_id),
    .ptw_rsp_valid (ptw_rsp_valid),
    .ptw_rsp_id    (ptw_rsp_id),
    .ptw_rsp_data  (512'd0),
    .ptw_rsp_err   (1'b0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  // CONTROL OUTPUTS
  // Sampled at every falling edge from the release of reset on.
  int cycle = 0;
  int unknown = 0;

  task automatic sample(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("XCHECK %s is %b in cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      sample("req_credit", 32'(req_credit));
      sample("xlt_valid", 32'(xlt_valid));
      sample("ptw_req_valid", 32'(ptw_req_valid));
      sample("s_axi_awready", 32'(s_axi_awready));
      sample("s_axi_wready", 32'(s_axi_wready));
      sample("s_axi_bvalid", 32'(s_axi_bvalid));
      sample("s_axi_arready", 32'(s_axi_arready));
      sample("s_axi_rvalid", 32'(s_axi_rvalid));
      sample("irq", 32'(irq));
      sample("scan_out", 32'(scan_out));
    end
  end

  // EAST SIDE
  // Every translated header gives its credit back a cycle later.
  logic [1:0] xlt_seen = '0;
  int translated = 0;

  always @(negedge clk) begin
    translated += int'(xlt_seen[0]) + int'(xlt_seen[1]);
    xlt_credit = rst_n ? xlt_seen : 2'b00;
    xlt_seen = $isunknown(xlt_valid) ? 2'b00 : xlt_valid;
  end

  // Every line read comes back four cycles later, all entries invalid.
  int due [16];
  int reads = 0;

  initial begin
    foreach (due[id]) due[id] = -1;
  end

  always @(negedge clk) begin
    ptw_rsp_valid = 1'b0;
    for (int id = 0; id < 16; id++) begin
      if (!ptw_rsp_valid && due[id] >= 0 && due[id] <= cycle) begin
        ptw_rsp_valid = 1'b1;
        ptw_rsp_id = 4'(id);
        due[id] = -1;
      end
    end
    if (rst_n && ptw_req_valid === 1'b1 && !$isunknown(ptw_req_id)) begin
      due[ptw_req_id] = cycle + 4;
      reads++;
    end
  end

  // AXI4-LITE
  // At a falling edge with axi_clk_en high, the next rising edge is an AXI edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_open = 1'b1;
    logic data_open = 1'b1;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    while (address_open || data_open) begin
      #0.1;
      if (axi_clk_en && s_axi_awvalid && s_axi_awready === 1'b1) address_open = 1'b0;
      if (axi_clk_en && s_axi_wvalid && s_axi_wready === 1'b1) data_open = 1'b0;
      @(negedge clk);
      if (!address_open) s_axi_awvalid = 1'b0;
      if (!data_open) s_axi_wvalid = 1'b0;
    end
    wait_axi_response(1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      #0.1;
      if (axi_clk_en && s_axi_arready === 1'b1) begin
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end while (1);
    s_axi_arvalid = 1'b0;
    wait_axi_response(1'b0);
  endtask

  task automatic wait_axi_response(input logic write);
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      #0.1;
      if (axi_clk_en && (write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) begin
        @(negedge clk);
        return;
      end
      @(negedge clk);
    end
  endtask

  // WEST SIDE
  int credits [2] = '{0, 0};

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && req_credit[lane] === 1'b1) credits[lane]++;
    end
  end

  function automatic logic [127:0] header(input logic [41:0] key, input logic [2:0] page, input logic [11:0] tag);
    return {20'd0, 8'h5a, tag, 12'h021, 8'd1, 4'd0, 7'd0, key, page, 12'h040};
  endfunction

  task automatic send(input int lane, input logic [127:0] value);
    @(negedge clk);
    if (lane == 0) req_hdr0 = value;
    else req_hdr1 = value;
    req_valid[lane] = 1'b1;
    credits[lane]--;
    @(negedge clk);
    req_valid = '0;
  endtask

  // SEQUENCE
  // Reset, configuration, a few misses that fault at the first table level,
  // and idle cycles.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_write(12'h004, 32'h1);
    axi_write(12'h008, 32'h0001_0000);
    axi_write(12'h024, 32'h3f);
    axi_read(12'h000);
    axi_read(12'h01c);
    while (cycle < 600 && (credits[0] < 4 || credits[1] < 4)) @(negedge clk);
    for (int request = 0; request < 8; request++) begin
      if (credits[request % 2] > 0) send(request % 2, header(42'(request * 37 + 5), 3'(request), 12'(request)));
    end
    axi_read(12'h020);
  end

  // The run ends after a fixed number of cycles, even where a handshake hangs.
  initial begin
    wait (cycle >= CYCLES);
    $display("XCHECK SUMMARY cycles %0d unknown %0d translated %0d reads %0d", cycle, unknown, translated, reads);
    $finish;
  end

endmodule
