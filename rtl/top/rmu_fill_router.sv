// Fill router: takes one fill at a time from the walker and sends it to the slice that owns its key.
module rmu_fill_router
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // from the walker
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [WALK_W-1:0]       in_walk,
  input  logic [KEY_W-1:0]        in_key,
  input  logic [7:0]              in_domain,
  input  logic [CE_W-1:0]         in_entry,

  // to the slices, data shared
  output logic [SLICES-1:0]       out_valid,
  input  logic [SLICES-1:0]       out_ready,
  output logic [WALK_W-1:0]       out_walk,
  output logic [KEY_W-1:0]        out_key,
  output logic [7:0]              out_domain,
  output logic [CE_W-1:0]         out_entry
);

  logic                    held;
  logic                    accept;
  logic [1:0]              target;
  logic [SLICES-1:0]       ready_q;
  logic [SLICES-1:0]       sent_last;
  logic [SLICES-1:0]       send_ok;
  logic                    send;
  logic                    data_clk;

  assign accept = in_valid & in_ready;

  rmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_walk <= in_walk;
    out_key <= in_key;
    out_domain <= in_domain;
    out_entry <= in_entry;
  end

  // SEND
  // The slice's fill_ready is seen a cycle late. It is high only while the
  // slice's fill buffer is empty, and nothing else fills that buffer, so a
  // fill is sent when it was high and no fill went to that slice in the
  // last two cycles. The one-cycle valid is then always taken.
  assign target = slice_of(out_key);

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      send_ok[k] = ready_q[k] & !out_valid[k] & !sent_last[k];
    end
  end

  assign send = held & send_ok[target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      in_ready <= 1'b0;
      ready_q <= '0;
      out_valid <= '0;
      sent_last <= '0;
    end else begin
      held <= accept | (held & !send);
      in_ready <= !(accept | (held & !send));
      ready_q <= out_ready;
      for (int k = 0; k < SLICES; k++) begin
        out_valid[k] <= send & (target == 2'(k));
      end
      sent_last <= out_valid;
    end
  end

endmodule
