// Completion decode: registers the east completions and sends each entry index to the slice in its handle.
module rmu_cpl_decode
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [1:0]              cpl_valid,
  input  logic [7:0]              cpl_handle0,
  input  logic [7:0]              cpl_handle1,

  output logic [SLICES-1:0][1:0]  slice_valid,
  output logic [ST_IDX_W-1:0]     slice_entry0,
  output logic [ST_IDX_W-1:0]     slice_entry1
);

  logic [1:0] valid_q;
  logic [7:0] handle0_q;
  logic [7:0] handle1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= cpl_valid;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[k] <= '0;
      end else begin
        slice_valid[k] <= {valid_q[1] & (handle1_q[7:6] == k), valid_q[0] & (handle0_q[7:6] == k)};
      end
    end
  end

  always_ff @(posedge clk) begin
    handle0_q <= cpl_handle0;
    handle1_q <= cpl_handle1;
    slice_entry0 <= handle0_q[5:0];
    slice_entry1 <= handle1_q[5:0];
  end

endmodule
