// West ingress of one lane: input register, C1 checks, slice hash, FIFO with bypass and credit return.
module rmu_ingress
  import rmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             cfg_enable,
  input  logic             init_done,

  input  logic             req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_W-1:0] req_hdr,     // bits [127:108] are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             req_credit,

  output logic             new_valid,
  output logic [1:0]       new_slice,
  output logic [2:0]       new_cause,
  output logic [107:0]     new_hdr,
  input  logic             new_take
);

  localparam int ENTRY_W = 2 + 3 + 108;

  logic               in_valid;
  logic [107:0]       in_hdr;
  logic [8:0]         extent;
  logic               range_fault;
  logic               size_fault;
  logic [2:0]         in_cause;
  logic [1:0]         in_slice;
  logic [ENTRY_W-1:0] in_entry;

  logic [ENTRY_W-1:0] fifo_data [INGRESS];
  logic [INGRESS-1:0] entry_load;
  logic [INGRESS-1:0] entry_clk;
  logic [2:0]         write_ptr;
  logic [INGRESS-1:0] read_sel;     // one-hot
  logic [ENTRY_W-1:0] head_entry;
  logic [3:0]         count;
  logic               empty;
  logic               push;
  logic               pop;
  logic [ENTRY_W-1:0] new_entry;

  logic               init_seen;
  logic               init_start;
  logic [3:0]         owed;

  // INPUT REGISTER
  // The reserved header bits [127:108] are dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_hdr <= req_hdr[107:0];
  end

  // C1 CHECKS
  assign extent = {3'd0, in_hdr[11:6]} + {1'b0, in_hdr[REQ_LEN_LSB +: 8]};
  assign range_fault = in_hdr[63:57] != 7'd0;
  assign size_fault = (in_hdr[REQ_LEN_LSB +: 8] == 8'd0) | (extent > 9'd64);

  // The lowest cause number wins when several apply.
  always_comb begin
    if (range_fault) begin
      in_cause = CAUSE_RANGE;
    end else if (size_fault) begin
      in_cause = CAUSE_CROSSING;
    end else if (!cfg_enable) begin
      in_cause = CAUSE_DISABLED;
    end else begin
      in_cause = CAUSE_NONE;
    end
  end

  assign in_slice = slice_of(in_hdr[REQ_GA_LSB + 15 +: KEY_W]);
  assign in_entry = {in_slice, in_cause, in_hdr};

  // FIFO WITH BYPASS
  assign empty = count == 4'd0;
  assign push = in_valid & !(empty & new_take);
  assign pop = !empty & new_take;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < INGRESS; i++) begin
      head_entry = head_entry | ({ENTRY_W{read_sel[i]}} & fifo_data[i]);
    end
  end

  assign new_entry = empty ? in_entry : head_entry;
  assign new_valid = !empty | in_valid;
  assign new_slice = new_entry[ENTRY_W-1 -: 2];
  assign new_cause = new_entry[108 +: 3];
  assign new_hdr = new_entry[107:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_sel <= INGRESS'(1);
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 3'(push);
      read_sel <= pop ? {read_sel[INGRESS-2:0], read_sel[INGRESS-1]} : read_sel;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign entry_load = push ? INGRESS'(1) << write_ptr : '0;

  for (genvar i = 0; i < INGRESS; i++) begin : g_entry
    rmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_entry;
    end

    assign fifo_data[i] = data;
  end

  // WEST CREDITS
  // The first eight go out once every partition has finished its start-up
  // clear, then one for each header that leaves the FIFO or bypasses it.
  assign init_start = init_done & !init_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      owed <= '0;
      req_credit <= 1'b0;
    end else begin
      init_seen <= init_seen | init_done;
      owed <= owed - 4'(owed != 4'd0) + 4'(new_take) + (init_start ? 4'(INGRESS) : 4'd0);
      req_credit <= owed != 4'd0;
    end
  end

endmodule
