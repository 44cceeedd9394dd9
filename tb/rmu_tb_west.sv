// West sender: spends one credit a header, starts from zero credits after each reset.
module rmu_tb_west (
  input  logic         clk,
  input  logic         rst_n,
  output logic [1:0]   req_valid,
  output logic [127:0] req_hdr0,
  output logic [127:0] req_hdr1,
  input  logic [1:0]   req_credit
);

  import rmu_tb_pkg::*;

  initial begin
    req_valid = 2'b00;
    req_hdr0 = '0;
    req_hdr1 = '0;
  end

  always @(negedge clk) begin
    req_valid = 2'b00;
    if (!rst_n) begin
      if (bench::late_in_reset() && req_credit != 2'b00) begin
        bench::fail("req_credit during reset");
      end
    end else begin

      // CREDITS
      for (int lane = 0; lane < 2; lane++) begin
        if (req_credit[lane]) begin
          west_credits[lane]++;
          if (west_first_credit < 0) begin
            west_first_credit = cycle;
            if (cycle < reset_end + CLEAR_CYCLES) begin
              bench::fail($sformatf("first west credit %0d cycles after reset, before the caches can be clear",
                             cycle - reset_end));
            end
          end
          if (west_credits[lane] > WEST_CREDITS) begin
            bench::fail($sformatf("lane %0d holds %0d west credits", lane, west_credits[lane]));
          end
        end
      end

      // NEXT BEAT
      if (west_queue.size() > 0) begin
        if (west_queue[0].gap > 0) begin
          west_queue[0].gap--;
        end else if ((!west_queue[0].valid[0] || west_credits[0] > 0) &&
                     (!west_queue[0].valid[1] || west_credits[1] > 0)) begin
          beat_t beat;
          beat = west_queue.pop_front();
          if (west_first_send < 0) begin
            west_first_send = cycle;
          end
          // The scoreboard call comes ahead of the link's writes: Verilator
          // 5.046's life optimisation drops a write that a class function call
          // follows in the same branch, and the top's final netlist then never
          // sees req_valid (run gatesim-1).
          if (beat.valid[0]) begin
            bench::sb_send(0, beat.hdr0, beat.probe, beat.measured, beat.has_vector, beat.vector_exp0,
                    beat.vector_care0);
            req_valid[0] = 1'b1;
            req_hdr0 = beat.hdr0;
            west_credits[0]--;
          end
          if (beat.valid[1]) begin
            bench::sb_send(1, beat.hdr1, beat.probe, beat.measured, beat.has_vector, beat.vector_exp1,
                    beat.vector_care1);
            req_valid[1] = 1'b1;
            req_hdr1 = beat.hdr1;
            west_credits[1]--;
          end
        end
      end
    end
  end

endmodule
