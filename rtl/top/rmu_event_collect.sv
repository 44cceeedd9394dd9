// Fault and completion-error events for the register block.
module rmu_event_collect
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        xlt_valid,
  input  logic [LANES-1:0][119:0] xlt_hdr,
  input  logic [SLICES-1:0][1:0]  cpl_error,

  output logic                    ev_fault,
  output logic [51:0]             ev_fault_addr,
  output logic [2:0]              ev_fault_cause,
  output logic [11:0]             ev_fault_source,
  output logic [11:0]             ev_fault_tag,
  output logic                    ev_cpl_error
);

  logic [LANES-1:0]       fault;
  logic [SLICES-1:0][1:0] cpl_error_q;

  // FAULTS
  // One event a cycle. With a fault on both lanes, lane 0's is reported,
  // which is the one the fault log keeps.
  assign fault[0] = xlt_valid[0] & xlt_hdr[0][XLT_FAULT_BIT];
  assign fault[1] = xlt_valid[1] & xlt_hdr[1][XLT_FAULT_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fault <= 1'b0;
    end else begin
      ev_fault <= fault != '0;
    end
  end

  always_ff @(posedge clk) begin
    ev_fault_addr <= fault[0] ? xlt_hdr[0][XLT_RPA_LSB +: 52] : xlt_hdr[1][XLT_RPA_LSB +: 52];
    ev_fault_cause <= fault[0] ? xlt_hdr[0][XLT_CAUSE_LSB +: 3] : xlt_hdr[1][XLT_CAUSE_LSB +: 3];
    ev_fault_source <= fault[0] ? xlt_hdr[0][REQ_SRC_LSB +: 12] : xlt_hdr[1][REQ_SRC_LSB +: 12];
    ev_fault_tag <= fault[0] ? xlt_hdr[0][REQ_TAG_LSB +: 12] : xlt_hdr[1][REQ_TAG_LSB +: 12];
  end

  // COMPLETION ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_error_q <= '0;
      ev_cpl_error <= 1'b0;
    end else begin
      cpl_error_q <= cpl_error;
      ev_cpl_error <= cpl_error_q != '0;
    end
  end

endmodule
