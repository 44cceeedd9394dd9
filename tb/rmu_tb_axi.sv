// AXI4-Lite master on the AXI phase, which it drives itself on axi_clk_en.
module rmu_tb_axi (
  input  logic        clk,
  input  logic        rst_n,
  output logic        axi_clk_en,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        irq
);

  import rmu_tb_pkg::*;

  // Outputs of the RMU just before the coming AXI edge.
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  bit          busy;
  axi_op_t     op;
  bit          address_done;
  bit          data_done;
  int          address_wait;
  int          data_wait;
  int          ready_wait;
  bit          response_held;     // bvalid or rvalid seen and not yet taken
  logic [31:0] held_rdata;

  initial begin
    axi_clk_en = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    busy = 1'b0;
  end

  function automatic void finish(bit [31:0] data, bit [1:0] resp, bit aborted);
    axi_result_data[op.ticket] = data;
    axi_result_resp[op.ticket] = resp;
    axi_result_aborted[op.ticket] = aborted;
    busy = 1'b0;
  endfunction

  function automatic void idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  function automatic void step();
    if (!rst_n) begin
      if (busy) begin
        finish('0, '0, 1'b1);
      end
      while (axi_queue.size() > 0) begin
        op = axi_queue.pop_front();
        finish('0, '0, 1'b1);
      end
      idle_outputs();
      response_held = 1'b0;
      return;
    end

    // HANDSHAKES AT THE EDGE JUST PASSED
    if (seen_bvalid && !(busy && op.write && address_done && data_done)) begin
      bench::fail("write response without a write");
    end
    if (seen_rvalid && !(busy && !op.write && address_done)) begin
      bench::fail("read data without a read");
    end
    if (response_held && !(seen_bvalid || seen_rvalid)) begin
      bench::fail("response withdrawn before it was taken");
    end
    if (response_held && seen_rvalid && seen_rdata != held_rdata) begin
      bench::fail("read data changed while rvalid was waiting");
    end
    if (busy) begin
      if (s_axi_awvalid && seen_awready) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (s_axi_arvalid && seen_arready) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (s_axi_wvalid && seen_wready) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (s_axi_bready && seen_bvalid) begin
        s_axi_bready = 1'b0;
        response_held = 1'b0;
        finish('0, seen_bresp, 1'b0);
      end else if (s_axi_rready && seen_rvalid) begin
        s_axi_rready = 1'b0;
        response_held = 1'b0;
        finish(seen_rdata, seen_rresp, 1'b0);
      end else if (seen_bvalid || seen_rvalid) begin
        response_held = 1'b1;
        held_rdata = seen_rdata;
      end
    end

    // NEXT TRANSFER
    if (!busy && axi_queue.size() > 0) begin
      op = axi_queue.pop_front();
      busy = 1'b1;
      address_done = 1'b0;
      data_done = !op.write;
      address_wait = op.aw_wait;
      data_wait = op.w_wait;
      ready_wait = $urandom_range(2);
      axi_start_cycle[op.ticket] = cycle;
    end

    // DRIVE
    if (busy) begin
      if (!address_done && !s_axi_awvalid && !s_axi_arvalid) begin
        if (address_wait > 0) begin
          address_wait--;
        end else if (op.write) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = op.addr;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = op.addr;
        end
      end
      if (op.write && !data_done && !s_axi_wvalid) begin
        if (data_wait > 0) begin
          data_wait--;
        end else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = op.data;
          s_axi_wstrb = op.strb;
        end
      end
      if (address_done && data_done) begin
        if (ready_wait > 0) begin
          ready_wait--;
        end else if (op.write) begin
          s_axi_bready = 1'b1;
        end else begin
          s_axi_rready = 1'b1;
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if (axi_en) begin
      step();
    end
    axi_en = !axi_en;
    axi_clk_en = axi_en;

    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;

    if (!rst_n) begin
      if (bench::late_in_reset() && (s_axi_bvalid || s_axi_rvalid)) begin
        bench::fail("bvalid or rvalid during reset");
      end
    end
    if (irq && !irq_level) begin
      irq_rise = cycle;
    end
    irq_level = irq;
  end

endmodule
