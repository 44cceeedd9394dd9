// Tag clear after reset, one set a cycle.
module rmu_slice_init
  import rmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             active,
  output logic [SET_W-1:0] set,
  output logic             done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set <= '0;
      done <= 1'b0;
    end else if (!done) begin
      set <= set + SET_W'(1);
      if (set == '1) begin
        done <= 1'b1;
      end
    end
  end

  assign active = !done;

endmodule
