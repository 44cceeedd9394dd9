// Walk-cache clear after reset and on a flush, with the start-up and flush completion flags.
module rmu_walker_sequencer
  import rmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,          // registered flush request
  input  logic [WALKS-1:0]  live,
  input  logic [WALKS-1:0]  retire,
  output logic              clearing,
  output logic [7:0]        clear_index,
  output logic              init_done,
  output logic              flush_done
);

  logic              last;
  logic              flush_busy;
  logic [WALKS-1:0]  flush_wait;        // walks live at the flush, not yet retired
  logic              finish;

  // CLEAR
  assign last = clear_index == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      init_done <= 1'b0;
    end else begin
      clearing <= flush | (clearing & ~last);
      clear_index <= flush ? 8'd0 : clear_index + 8'(clearing);
      init_done <= init_done | (clearing & last & ~flush);
    end
  end

  // FLUSH COMPLETION
  assign finish = flush_busy & ~flush & ~clearing & ~|flush_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      flush_wait <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_busy <= flush | (flush_busy & ~finish);
      flush_wait <= flush ? (live & ~retire) : (flush_wait & ~retire);
      flush_done <= finish;
    end
  end

endmodule
