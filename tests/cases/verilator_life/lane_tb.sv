// Sends requests on the falling clock edge, as the west sender of the top's bench does.
package lane_tb_pkg;

  longint cycle;
  int     errors;
  int     sent;

  // Kept as calls, as in the top's bench; an inlined call does not show the fault.
  class bench;

    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    static function void sb_send(int lane);
      sent++;
    endfunction

  endclass

endpackage

module lane_tb;

  import lane_tb_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int FIRST_SEND   = 8;
  localparam int LAST_CYCLE   = 40;

  logic       clk;
  logic       rst_n;
  logic [1:0] req_valid;
  logic       req_hdr1;
  wire        in_valid;
  wire        in_hdr;
  logic       expected_valid;
  logic       expected_hdr;
  int         taken;

  ingress_cut dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .req_valid (req_valid),
    .req_hdr1  (req_hdr1),
    .in_valid  (in_valid),
    .in_hdr    (in_hdr)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      cycle += 1;
      #0.5;
      clk = 1'b0;
    end
  end

  // RESET
  initial begin
    rst_n = 1'b0;
    req_valid = 2'b00;
    req_hdr1 = 1'b0;
    expected_valid = 1'b0;
    expected_hdr = 1'b0;
  end

  always @(negedge clk) begin
    if (cycle == RESET_CYCLES) begin
      rst_n = 1'b1;
    end
  end

  // WEST SENDER
  // Two requests in every three cycles from FIRST_SEND on. The call must
  // follow the assignment to req_valid; in the other order the fault does not show.
  always @(negedge clk) begin
    req_valid = 2'b00;
    if (cycle >= FIRST_SEND && cycle % 3 != 0) begin
      req_valid[1] = 1'b1;
      req_hdr1 = cycle[1];
      bench::sb_send(1);
    end
  end

  // CHECK
  // in_valid, read at a rising edge, holds what the register took at the
  // edge before, which is req_valid[1] as the bench drove it half a cycle
  // earlier still.
  always @(posedge clk) begin
    if (cycle > FIRST_SEND) begin
      if (in_valid !== expected_valid) begin
        bench::fail($sformatf("in_valid %b, expected %b", in_valid, expected_valid));
      end else if (in_valid && in_hdr !== expected_hdr) begin
        bench::fail($sformatf("in_hdr %b, expected %b", in_hdr, expected_hdr));
      end
      if (in_valid === 1'b1) begin
        taken++;
      end
    end
    expected_valid <= req_valid[1];
    if (req_valid[1]) begin
      expected_hdr <= req_hdr1;
    end
    if (cycle == LAST_CYCLE) begin
      if (errors == 0 && taken > 0 && taken == sent - (req_valid[1] ? 1 : 0)) begin
        $display("BENCH PASS: %0d requests sent, %0d taken", sent, taken);
      end else begin
        $display("BENCH FAIL: %0d requests sent, %0d taken, %0d errors", sent, taken, errors);
      end
      $finish;
    end
  end

endmodule
